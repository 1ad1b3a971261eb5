Integration notes
=================

Iksan-BSA is delivered as a hardened block with its GDS, LEF, Liberty
views for the SS, TT and FF corners, the routed netlist, SPEF, the SDC of
each mode and the power intent ``upf/bsa.upf``. One agent serves one
accelerator port; an SoC with four accelerator ports instantiates four
copies.

Home agent
----------

The agent relies on the following behaviour of the home agent. Each rule
is needed for coherence or for freedom from deadlock.

* Requests and snoops are ordered per line. A snoop that reaches the agent
  while a request of the agent to that line is outstanding was ordered
  ahead of it.
* After a data completion, or COMP for a CLEAN_UNIQUE, no snoop to that line
  is sent until the agent's COMP_ACK; after COMP for a WRITEBACK, none until
  the WB_DATA.
* At most one snoop to a line is outstanding at the agent.
* No completion for a line is sent while a snoop of that line to the agent
  is unanswered.
* ``cpu_rsp`` is always accepted in the end, independently of any request.
* RD_SHARED is answered with DATA_S or DATA_E, RD_UNIQUE with DATA_E or
  DATA_M, CLEAN_UNIQUE and WRITEBACK with COMP.
* COMP is answered to a WRITEBACK that the home agent no longer records
  for the agent, and a WB_DATA without data is then accepted.
* A snoop answer of "no copy, no data" from a holder of S or E is accepted
  (silent clean eviction), and so is a request for a line from a holder.
* Line data in a snoop response or in WB_DATA carries the write-back duty.
  A WB_DATA without data means that the duty has already passed with an
  earlier snoop response.

Accelerator cluster
-------------------

The cluster is an ACE master with full-line cacheable transactions
(Supported ACE transactions in the interface specification). It answers AC
snoops without waiting for its own outstanding transactions, except that
for a line whose WriteBack or Evict it has issued and whose B it has not
yet received, it may hold the CR response until that B instead of answering
with the line's data. The agent looks such a write up ahead of a queued
snoop of its line, so the held CR response does not stop the agent
(Resources and flow control in the interface specification). It sends RACK
and WACK as ACE requires. Other transaction forms are answered with SLVERR.

Clocks and resets
-----------------

``clk`` enters at the north edge, centre. The top's clock tree is balanced
to the partition's insertion delay, which its timing views state.
``cfg_clk`` is asynchronous to ``clk``. All resets are synchronous and
must be held for at least two cycles of their clock; ``rst_n`` may only be
asserted while the home agent and the cluster have no transaction with the
agent. At power-on ``rst_n`` is held for at least four cycles with
``cfg_req`` low, because the register port's request synchroniser is not
reset by ``rst_n`` (an access held across ``rst_n`` is kept).

Power
-----

VDD and VDDA are both 0.63 V at the SS corner; no level shifter is needed.
VDDA is switched by header switches outside the block, under the SoC power
controller, in the sequence of the interface specification (Power-down
and power-up). ``pwr_iso_en`` must be high before VDDA falls and stay high
until VDDA is stable again. The power intent is loaded with
``load_upf upf/bsa.upf -scope INSTANCE`` without edits; the integrator
associates its supply sets with the SoC's always-on and switched supplies.

Bumps are on a 40 um pitch, VDDA over the partition and VDD over the north
band and the south strip. The block's static drop stays within 1.9% from
the bumps to the partition's pins and 0.5% inside the partition, at the
measured peak workload.

Physical
--------

The block is a rectangle 1.3 wide to 1 high. A 25 x 25 um area at its
south-west corner is kept free of cells and of routing below M8 for the
SoC's process monitor. Signals use M1 to M7; M8 and M9 carry power only.
The CPU port pins are on the north edge, which abuts the home agent's
neighbour; the ACE pins are on the south edge, across a channel from the
cluster; the register port, power control, reset and scan pins are on the
west edge.
