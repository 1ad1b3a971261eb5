Die derived from the mended RTL; fourth sign-off
================================================

The mends after the third sign-off (run record "Faults of the RTL after
the third sign-off") left the synthesized cells with the macros at 55.5%
of the die that had been derived from the frozen RTL, against the
specification's 54% within one point. ``make targets
TARGETS_STAGE=6_final`` failed its utilization check on every layout of
the mended RTL.

Die
---

Commit dd09a06 derives the die again, by the specification's rule, from
the synthesized area of the RTL of commit 3335818. The arrangement is
kept: the partition, whose full width and height follow the die, grows
by 11 rows (2.97 um) in height and 3.888 um in width, the south strip and north band keep their
heights, and the tag row keeps its place from the south-west. The data
buffers stay centred in the band above the tag row. The bump sources of
the top's IR check are written again by ``flow/bumps.py``.

=========================  ==========================  ==========================
Figure                     Old die                     New die
=========================  ==========================  ==========================
derived from               RTL frozen at commit        RTL of commit 3335818
                           4c9cedc, 11,867 um2 of      12,639 um2 of cells
                           cells
die                        251.316 x 193.32 um         255.204 x 196.29 um
partition height           168.21 um (623 rows)        171.18 um (634 rows)
utilization at the start   55.5%                       53.9%
utilization as placed      65.4%                       64.3%
=========================  ==========================  ==========================

The utilization figures are those of ``make targets
TARGETS_STAGE=6_final`` on layouts of the RTL of commit 3335818: for the
old die, the build of commit 2bb0367 in a clean checkout (its sign-off
runs were stopped, below), and for the new die, runs 70 and 71.

Layout
------

``make final-bsa NUM_CORES=8`` laid out both levels of commit dd09a06
(runs 70 and 71). The figures are the flow's own final reports:

=========================  ====================  ====================
Figure                     Partition (run 70)    Top (run 71)
=========================  ====================  ====================
setup, SS                  +11.0 ps              +27.5 ps
hold                       +13.1 ps              +11.6 ps
global route overflow      1,405                 0
router violations          0                     0
=========================  ====================  ====================

The partition's setup margin is smaller than that of run 69 on the old
die (+37.7 ps at sign-off), since placement and repair differ with the
outline.

Sign-off
--------

The first attempts ran ``make signoff`` in clean checkouts of commits
2bb0367 (old die) and dd09a06 (new die) side by side with a broken-copy
run of the bench, on 15 cores and 47 GB. The sign-off command builds
benches in parallel, up to its core count, and one C++ file of the bench
takes about 8 GB to compile; the kernel stopped processes of both
sign-off runs when memory ran out. Since then each level's run is given
its core count (``signoff run -j 5``), the partition's run starts first
and the top's follows once the partition's builds are done, and nothing
else compiles beside them.

Run 72, the partition of commit dd09a06, failed its constraint check in
both modes; lock, size, placement, structure, grid, design, LVS,
crossings, parasitics, electrical, slack, corners, equivalence, clocks,
exceptions and SDC checks passed before it::

  FAIL  constrained  17 of 19 items passed, 5224 s
        fail endpoints/func: 26 endpoints are unconstrained: u_ace.u_ac_slice.out_data[24]$_SDFF_PP0_/SI, ...
        fail endpoints/scan_shift: 26 endpoints are unconstrained: ...

Each of the 26 scan inputs is driven by a flop of the AC output slice's
spare register, whose clock gate had its enable tied low by synthesis
(``TIELOx1`` on the ``ENA`` of ``u_ac_slice.g_gated.u_spare_gate``). Since
the mend of miss 14 (commit 5a2d0f0) the transfer buffer offers an AC
snoop only when the slice can show it in the next cycle, so the spare
never loads. Its flops are clocked by nothing in the func mode, and the
timer propagates no edge through a clock gate whose test enable is held
at 1 in the scan_shift mode. Commit 1b73a9b builds that slice without a
spare register, with an assertion that the source never offers a beat the
slice could not show. All twelve bench runs pass on it. Run 73, the top of
commit dd09a06, was stopped with the partition after its slack check had
passed.

Runs 74 and 75 laid out commit 1b73a9b in a clean checkout (``make
final-bsa sram-power-views NUM_CORES=8``). The flow's final reports:

=========================  ====================  ====================
Figure                     Partition (run 74)    Top (run 75)
=========================  ====================  ====================
setup, SS                  +18.3 ps              +44.4 ps
hold                       +12.4 ps              +12.3 ps
global route overflow      243                   0
router violations          0                     0
=========================  ====================  ====================

The scan chains hold 49 fewer flops (17,888 in the partition).

Runs 76 and 77 judged that layout with ``signoff run -j 5 --record``,
the top's run started eight minutes after the partition's. The partition
ended SIGNOFF PASS (27 checks passed). The top passed 27 checks and
failed two::

  FAIL  mutants      3 of 4 items passed, 7324 s
        fail pending/*: nothing fails under the pending row bsa:mutants: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
        fail bsa_acc: no run of its own has judged this GDS; see 'signoff help levels'

Its mutants bars were met, 26 of 30 over all modules (bar 26) and 17 of
20 in control logic, and commit ea5c47f empties ``signoff/pending``. The
level check ran while the partition's run was still going.

==============================  ====================  ====================
Figure (sign-off command)       Partition (run 76)    Top (run 77)
==============================  ====================  ====================
setup, SS, worst mode           +15.8 ps              +74.2 ps
hold, worst corner and mode     +12.0 ps (FF)         +10.7 ps (FF)
static drop                     VDDA 0.32%,           VDD 0.37%,
                                VSS 0.29%             VSS 0.28%
power, workload, TT             34.0 mW (16.3 mW      1.8 mW, the top's
                                of it the SRAMs')     own cells
lines, branches covered         100%, 99.80%          100%, 99.72%
mutants caught, all / control   28 of 30 / 14 of 20   26 of 30 / 17 of 20
DRC, LVS                        clean                 clean
==============================  ====================  ====================

The partition's control-logic bar (70%) is met with no margin.

Run 78, a second whole run of the top on the same layout, in the same
checkout brought to commit ea5c47f after the partition's PASS, ended
SIGNOFF PASS: setup +74.2 ps at SS, hold +10.7 ps at FF, mutants
26 of 30 caught over all modules and 17 of 20 caught in control logic, and its level check
passed on the partition's run 76. Its power at the workload, with the
partition, is 35.8 mW.

``make own-checks`` on the routed netlists of runs 74 and 75 passed every
check: flat timing (setup +44.4 ps at SS, hold +2.2 ps at FF in the
acc_off mode), boundary clock skew (48.5 ps worst pair at SS, limit
62.5 ps), the layout targets (53.8% at the start, 63.2% as placed), all
eight scan chains, and the power, reset and BIST simulations. The pictures
in ``doc/images`` are drawn from runs 74 and 75 by ``make pictures``.
