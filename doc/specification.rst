Iksan-BSA specification
=======================

Iksan-BSA is a snoop agent that joins one MOESI accelerator cluster, on an
ACE port, to the MESI home agent of the CPU interconnect. It keeps a shadow
tag of every line that the cluster may hold, answers CPU snoops from it,
snoops the cluster over AC when it must, translates line states in both
directions, and forwards dirty lines together with their write-back duty.
An SoC carries four of these agents, one for each accelerator port. The
block is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
specification (Iksan-BSA interface). This document gives the structure,
the budgets, the clocking, the power intent and the floorplan.

Levels and units
----------------

The block has two levels. The top level ``bsa`` holds the logic on the
always-on supply VDD. The hardened partition ``bsa_acc`` holds everything
on the switched supply VDDA and is instantiated once as ``u_acc``.

============================  =============  ========  ==================================================
Unit                          Module         Level     Content
============================  =============  ========  ==================================================
CPU-side port                 bsa_cpu_port   bsa       four channels to the home agent, credit senders
                                                       and receivers toward the partition, the local
                                                       snoop responder
Register port                 bsa_cfg_port   bsa       request/acknowledge handshake on ``cfg_clk``,
                                                       registers and counters in the ``clk`` domain
Power control                 bsa_pwr_ctl    bsa       stop, isolation enable buffering, partition
                                                       reset, run/local state, idle report
Isolation clamps              bsa_iso_clamp  bsa       one clamp gate for every partition output
ACE port                      bsa_ace_port   bsa_acc   AR, AW, W, R, B, AC, CR, CD, RACK and WACK
Shadow tag banks (4)          bsa_tag_bank   bsa_acc   256 sets x 8 ways each in two 256x128 SRAMs,
                                                       read-modify-write pipeline
Transient buffer              bsa_tbuf       bsa_acc   ``TB_ENTRIES`` entries with three address match
                                                       ports
Crossing resolver             bsa_xres       bsa_acc   orders a CPU snoop against accelerator
                                                       transactions on the same line
Data buffer                   bsa_dbuf       bsa_acc   two 64x256 SRAMs, 32 line slots in each direction
Memory BIST                   bsa_mbist      bsa_acc   March C- over all ten SRAMs
============================  =============  ========  ==================================================

``TB_ENTRIES`` is a constant of the package ``bsa_pkg`` (32 planned, 24 to
48 allowed), because the partition is instantiated without a parameter
override. It stays at 32. Synthesis counts about 73,600 cells in
the partition and 5,200 in the top, far above the plan's 50,000, because
of the 256-bit paths, their skid and output registers and the per-ID state
of the ACE port; the transient buffer is a small part of that, so the
smallest allowed value would not bring the count near the plan. A trial
with 24 entries also failed the bench's power run on an assertion of the
ACE port (a RACK with no completed read), which stays to be explained
before the size is changed. As routed at RTL freeze, the partition holds
107,108 standard cells and the ten SRAMs (VDDA) and the top 9,244 cells
(VDD), taps and fill cells aside, which is 2.3 times the planned 50,000.

The internal interfaces of the partition are given in Partition units.

Memories
--------

==================================  ================  ==============  ==================  ==============================
Instances                           Kit macro         Size (um)       Wrapper             Use
==================================  ================  ==============  ==================  ==============================
``u_acc.u_bank[0..3].u_ram[0..1]``  fakeram_256x128   16.72 x 84.0    bsa_sram_256x128    shadow tags, 8 macros
``u_acc.u_dbuf.u_ram_down``,        fakeram7_64x256   33.25 x 46.8    bsa_sram_64x256     line data toward the cluster
``u_acc.u_dbuf.u_ram_up``                                                                 and toward the home agent
==================================  ================  ==============  ==================  ==============================

The macros' total area is 8 x 1,404.5 + 2 x 1,556.1 = 14,348 um2. The kit
ships no simulation model for ``fakeram7_64x256``, and its model of
``fakeram_256x128`` ORs each write into the old word, so the project
carries its own models of both. The wrappers carry the BIST multiplexers and
a local compare. Both macros have typical-corner timing only (218 ps clock
to output, 50 ps setup); sign-off derates them by 10%, and every result
that rests on these views is an estimate.

Throughput
----------

One 64-byte line every four cycles on each port is 64 B / 5 ns =
12.8 GB/s. A line is two 256-bit beats, so a port carries one beat in every
other cycle at that rate. The data buffer macros are single-port: a forward
at full rate writes two beats and reads two beats every four cycles, which
books the port completely. A line whose outbound channel is free and has no
line queued ahead of it therefore bypasses the SRAM through a staging
register, and the SRAM only absorbs back-pressure. Each tag bank performs
one SRAM access per cycle, a lookup being a read and an update a write.

Snoop pipeline
--------------

A CPU snoop that misses the transient buffer and needs no AC snoop is
answered at most six cycles after its handshake, with no contention:

====  ========  ==============================================================
Edge  Level     Stage
====  ========  ==============================================================
0     bsa       snoop accepted and registered in the CPU port
1     bsa_acc   snoop registered at the partition boundary
2     bsa_acc   match against all transient entries registered; tag SRAMs
                read the set
3     bsa_acc   way compare, parity and shadow state registered
4     bsa_acc   decision registered in the partition output register
5     bsa       response registered in the ``cpu_rsp`` port register,
                through the clamp
6               the home agent can complete the response handshake
====  ========  ==============================================================

Snoops in flight between edges 1 and 4 take part in the AR and AW address
match like entries, and a snoop matches again at edge 3 against entries
allocated after its first match, so that neither side of a crossing misses
the other.

Level boundary
--------------

Every channel between the CPU port and the partition crosses between
registers on both sides with credit flow control. The credit round trip is
four cycles: the sender's register (cycle 0), the receiver's FIFO entry
(cycle 1), the receiver's registered credit pulse (cycle 2) and the
sender's registered credit count (cycle 3), after which the credit can be
spent in cycle 4. Four credits and a 4-entry FIFO therefore sustain one
beat per cycle, and no transfer is lost or repeated while ready is
registered.

The cycle at the boundary is shared between the levels as follows. Both
sides launch from and capture into registers, so the partition's port
budget is what the top keeps for its own clock to output, wires and clamps.
The ACE ports pass only buffers and clamps in the top, so the partition's
budget is the top's port budget plus those cells and their wires. An ACE
output passes both a clamp and a port buffer, which took 86 ps in the
routed top at SS (run 22), so its share is 110 ps.

================================  ======================================  ====================
Path                              Kept by the top                         Partition budget
================================  ======================================  ====================
top register to partition input   400 ps: clock to output, wire           input delay 400 ps
partition output to top register  400 ps: clamp, wire, setup              output delay 400 ps
ACE pin to partition input        650 ps port budget, 50 ps buffer, wire  input delay 700 ps
partition output to ACE pin       650 ps port budget, 110 ps clamp,       output delay 760 ps
                                  port buffer, wire
scan pins                         625 ps port budget, 35 ps wire, clamp   660 ps
================================  ======================================  ====================

Clocks, resets and modes
------------------------

==========  ==============================  ===============================================
Clock       Period                          Domain
==========  ==============================  ===============================================
clk         1.25 ns (10 ns in scan shift)   everything but the register port's front end
cfg_clk     10 ns, asynchronous to clk      register port handshake
==========  ==============================  ===============================================

Uncertainty is 30 ps for setup and 8 ps for hold, derates are 5% early and
late on cells and nets, and hold closes at the FF corner as well as SS.
ASAP7 scan flip-flops have no asynchronous reset, so every reset is
synchronous. ``rst_n`` resets the ``clk`` logic of both levels, because the
boundary channels' state lives on both sides. ``cfg_rst_n`` resets the
``cfg_clk`` logic. The partition's reset is ``rst_n`` or an accepted
``pwr_acc_rst_n``, registered in the top. ``cfg_req`` crosses into ``clk``
through a two-flop synchroniser, and the address and data that it qualifies
are held stable by the master; the acknowledge crosses back the same way,
and ``cfg_rdata`` is held stable while ``cfg_ack`` is high. ``cfg_clk``
clocks only the two flip-flops of the acknowledge synchroniser and the end
flip-flop of scan chain 7. The tree builder makes no tree for so few
registers, so the flow puts one root buffer on it after the tree.

===========  ====================================  ========================
Mode         Case analysis                         Clocks
===========  ====================================  ========================
func         ``scan_en`` = 0                       clk 1.25 ns, cfg_clk 10 ns
acc_off      ``scan_en`` = 0, ``pwr_iso_en`` = 1   as func (top only)
scan_shift   ``pwr_iso_en`` = 0                    clk and cfg_clk 10 ns
===========  ====================================  ========================

``pwr_iso_en`` is left free in ``func`` and ``scan_en`` in ``scan_shift``,
so that their paths are timed against their budgets. The clamps take
``pwr_iso_en`` through a buffer tree without a register, so that case
analysis on the port holds them in ``acc_off``.

Power intent
------------

The power intent is ``upf/bsa.upf``, a self-contained UPF with its own top
domain ``PD_TOP`` (VDD) and ``PD_ACC`` (VDDA, the instance ``u_acc``),
supply ports VDD, VDDA and VSS, power states for both domains, and driver
and receiver supplies on every port. Every output of ``u_acc`` passes a
clamp on VDD enabled by ``pwr_iso_en`` (active high); the clamp values are
listed in the interface specification. The ACE outputs' clamps stand in the
VDD strip along the south edge, so every ACE output port is driven from
VDD. Both supplies have the same voltage, so no level shifter is needed.
The file follows the soft-macro form of How UPF 3.1 Reduces the
Complexities of Reusing Power Aware Macros (section II, Low Power
Perspective of Soft Macros): it defines its own top power domain with
``-elements {.}`` and references nothing in its parent's scope, so that the
integrator loads it with ``load_upf -scope`` unedited. The isolation
strategy states its clamp values and its isolation signal, and leaves its
supply to the strategy, in the form that Verification Macros: Maintain the
Integrity of Verifiable IP UPF through Integration (section VII,
Verification Macros) describes for an IP whose isolation an integrator may
refine.

The SoC power controller sequences power-down and power-up as the
interface specification states. ``pwr_acc_rst_n`` alone and a BIST start
are accepted only while the accelerator side is idle.

Floorplan
---------

The die is a rectangle 1.3 wide to 1 high at 54% utilization, where
utilization counts the standard cells of both levels and the macros over
the core. The plan's first estimate, with 14,348 um2 of macros and about
6,500 um2 of standard cells, was a die of about 224 x 172 um. The die is
derived from the counted area of the RTL of commit 3335818 instead: the
synthesized cells of the partition (11,823 um2) and of the top (816 um2)
with the macros make 26,987 um2, which at 54% is 49,976 um2. With the
height on the 0.27 um row pitch and the width on the 0.054 um site pitch,
the die is 255.204 x 196.29 um (1.300 to 1, 53.9%). Scan stitching, the
clock tree and timing repair add about a fifth of the cell area, so routed
utilization is about 65%. The arrangement below keeps its order if the die
grows.

=========================  ==========================================  =======================================
Region                     Extent (um, origin south-west)              Content
=========================  ==========================================  =======================================
Keep-out                   x 0-25, y 0-25                              nothing, and no wire below M8
South strip (top, VDD)     y 0-5.13 (19 rows), x 25 to the east edge   ACE port buffers and ACE output clamps
Partition ``bsa_acc``      y 5.13-176.31, full width, its corner       see below
(VDDA)                     x 0-25, y 5.13-25 blocked for the keep-out
North band (top, VDD)      y 176.31-196.29 (74 rows), full width       CPU port, register port, power
                                                                       control, partition output clamps
=========================  ==========================================  =======================================

Inside the partition the ACE port logic lies along the south edge, east of
the keep-out. The eight tag macros stand in one row above it, banks 0 to 3
from west to east. A bank's two macros face each other, pins inward, across
a 14.47 um channel that holds the bank's compare and write-back logic.
Rows stop 0.22 um short of a macro, because the macros' obstructions and
pins reach their edges and a rail that touches them is a short, so the
channel's rows are 14.04 um long (rows narrower than 14 um beside a macro
get no tap cells). Adjacent banks stand back to back with a 0.54 um gap,
for the same reason. The row is 4 x (2 x 16.72 + 14.47) + 3 x 0.54 =
193.3 um wide. The
data buffer macros stand side by side in the centre of the band north of
the row, with the transient buffer, the resolver and the boundary registers
around them, close to the snoop path. The area west of the row and above
the keep-out holds the BIST controller. The 256-bit data paths run north to
south over the tag macros on M5 and M7, since the macros block M1 to M4.
Address channel pins are spread over the west and centre of both edges, and
data channel pins over the centre. Every port has a buffer, which the flow
moves to its pin after global placement, so that the pin sees one short
wire into a known cell and the wire across the die is driven and repaired
inside the level. The ACE outputs' port buffers stand behind their clamps
in the south strip.

The top's clock tree is balanced to the partition's insertion delay, which
its timing views give, so that the registers on both sides of the boundary
are clocked together. At every corner the mean clock arrival at the
partition's boundary registers must lie within 30 ps of the top's, and no
two registers that a path across a partition pin joins may be clocked more
than 5% of the period (62.5 ps) apart, the bound that sign-off sets for the
registers on port paths. ``make boundary-skew`` measures both.

Signals route on M1 to M7 at both levels, and M8 and M9 carry only power.
The partition's grid ends in straps that serve as its VDDA and VSS pins,
and the top's M8/M9 mesh reaches them. The M5 straps stand in pairs on a
5.4 um pitch, the first centred at x = 1.5 um, so that no pair lies over an
SRAM's pin edge, where a grid via would come within 40 nm of the pin wires.
Pins on the north and south edges keep 0.12 um from either strap of a pair,
because the grid cuts a strap short of the edge rows wherever a pin is
closer. Bumps lie on a 40 um pitch,
alternating supply and ground, VDDA over the partition and VDD over the
north band and the south strip. Each bump feeds sign-off as several source
points on the straps under its pad. VSS is one net joined in metal.

Power and IR budget
-------------------

The static drop limit is 3% at 1.25 times the peak workload. Static drop
scales with current, so the limit at the measured peak workload is
3% / 1.25 = 2.4%. It is shared as 0.5% inside the partition and 1.9% in the
top's grid (bumps to the partition's pins), because the drops add. The SRAMs
count 1.5 mW per 256x128 macro and 2 mW per 64x256 macro, 16 mW in all;
sign-off adds that figure to what the macro's Liberty states, so the power
runs use a copy of each SRAM Liberty without internal power, made at build
time. The planned size is about 12,000 instances on VDD and 38,000 on
VDDA. Not more than 25% of the cells may be SLVT.

Test
----

Every flip-flop is a scan flip-flop except the first stage of each
synchroniser. Chains never mix ``clk`` and ``cfg_clk`` and never cross from
VDD to VDDA. Chains 0 to 5 run inside ``bsa_acc`` and reach ``scan_out``
through clamps; chain 6 holds the top's ``clk`` flip-flops and chain 7 its
``cfg_clk`` flip-flops. Clock gates are instantiated through
``bsa_clock_gate``, with their test enable on ``scan_en``. Scan shift runs
at 100 MHz. Each chain ends in one more scan flip-flop whose data input is
tied low, so that ``scan_out`` is 0 from the first clock with ``scan_en``
low, even where the chain's last flip-flop holds data without a reset.

The chains are stitched by location after the first global placement. The
figures below were traced on the routed netlists of both levels (``make
scan-sim``, both levels of commit 866e540), which
also shifted patterns through every chain. The partition holds 17,119 scan
flip-flops and the top 1,839, of which two are on ``cfg_clk``; each count
includes the chain end flip-flops.

=====  =======  ======  =====  ========  ==================
Chain  Clock    Supply  Flops  Output    Load at 10 ns (us)
=====  =======  ======  =====  ========  ==================
0-4    clk      VDDA    2,854  true      28.54
5      clk      VDDA    2,849  inverted  28.49
6      clk      VDD     1,837  inverted  18.37
7      cfg_clk  VDD     2      true      0.02
=====  =======  ======  =====  ========  ==================

Every link inverts, so a chain of an odd number of flip-flops returns its
input inverted. The longest chain sets the shift time: a load takes 2,854
cycles of 10 ns (28.5 us), and the unload of one pattern overlaps the load
of the next. The top needs a chain of its own for each clock, and no chain
may cross from VDD to VDDA, so two of the eight scan pin pairs serve the
top and six the partition. Six partition chains hold a load to 28.5 us,
against 34.2 us for five and 171.2 us for one.

The layout flow times ``func`` with ``scan_en`` free, so that the shift
paths and the scan enable's tree are repaired for hold as well; sign-off
holds ``scan_en`` at 0 in ``func`` and times shift in ``scan_shift``.
