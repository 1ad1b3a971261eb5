# Iksan-BSA

Iksan-BSA is a snoop agent that joins one MOESI accelerator cluster, on an
ACE port, to the MESI home agent of a CPU interconnect. It keeps a shadow
tag of every line that the cluster may hold, answers CPU snoops from it,
snoops the cluster over AC when it must, translates line states in both
directions and forwards dirty lines with their write-back duty. It is built
in ASAP7 for 800 MHz at the SS corner, as a top level `bsa` on VDD and a
hardened partition `bsa_acc` on the switched supply VDDA with ten SRAMs.

![Routed top level bsa](doc/images/bsa_routed.png)

The picture is the routed top of commit 6225148 (run 83), made by `make
pictures`: the partition `u_acc` fills the die between the south strip of
ACE buffers and clamps and the north band of the CPU port, register port,
power control and clamps, with the M8 and M9 mesh over it and the
process-monitor keep-out at the south-west corner. `doc/images` also holds
the routed partition.

**Status: not signed off. The partition ended SIGNOFF PASS (run 87) and the top SIGNOFF OPEN (run 88) on the RTL of commit 6225148 and its layout; every check of the top passed but its mutants bar over all modules (25 of 30, at least 26), which stands in `signoff/pending`, since its five survivors change nothing that a test can see at the ports.**

The RTL of commit 6225148 mends three faults found after the previous
sign-off (run record "Faults of the RTL after the fourth sign-off"): an AC
snoop of a victim eviction between the R and RACK of a CleanUnique answered
at once, an AC snoop of a line between the B and WACK of a write that
crossed its AC ReadShared, and fast-path snoops after the COMP_ACK of a
CleanUnique that waited for its tag update. Each has a bench test that
fails on the RTL of commit 736d828, and the tag pipeline model carries the
three rules.

Both levels of commit 6225148 were laid out with `make final-bsa
NUM_CORES=8` (runs 82 and 83) and judged by `signoff run -j 5 --record`,
the partition on commit bc5f964 (run 87, SIGNOFF PASS) and the top after
it on commit d1a9aea (run 88, SIGNOFF OPEN). The two commits change only
the testbench's build, the pending row and documents. Commit bc5f964 runs
each bench test in a process of its own, because one process holding
every test compiled into a single C++ function that the sign-off
command's build could not finish within its time-out (run record "Bench
build and the fifth sign-off"). `make own-checks` passed every check on
the routed netlists.

## Targets

Layout and own-check figures come from runs 82 and 83 of commit 6225148,
in the build of the working checkout. Sign-off figures come from runs 87
(partition) and 88 (top) on that layout (`runs/signoff.csv` holds what the
sign-off command recorded). Bench figures come from `make -C tb runs` on
commit bc5f964 and equal those of the sign-off command's bench checks;
the bench's own report of the workload run gives the two phases of the
forward figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk at SS, sign-off, extracted, 5% derates, 30 ps | 800 MHz, slack >= 0 | partition +49.4 ps, top +87.9 ps | `make signoff` |
| hold at SS, TT and FF | >= 0 | partition +10.3 ps, top +9.4 ps | `make signoff` |
| timing across the levels, flat | >= 0 | setup +56.6 ps (SS), hold +25.4 ps (SS) and +11.3 ps (FF), worst of the three modes | `make flat-timing PARASITICS=spef` |
| clock arrival at the boundary | means within 30 ps, pairs within 62.5 ps | means 1.9 ps (SS) and 8.0 ps (FF) apart, worst pair 24.8 ps | `make boundary-skew PARASITICS=spef` |
| cfg_clk, scan shift | 100 MHz each | met in every mode at both levels | `make signoff` |
| fast-path snoop latency | at most 6 cycles | 6 | bench run `latency` |
| forward toward the home agent | 12.8 GB/s | 12.80 GB/s (WriteBack stream; 17.07 GB/s with half of the dirty lines taken by snoop) | bench run `workload` |
| forward toward the cluster | 12.8 GB/s | 12.80 GB/s beside WriteBacks | bench run `workload` |
| tag accesses per bank and busy cycle | 1.0 | 1.000 | bench run `workload` |
| instances | about 50,000 (12,000 VDD, 38,000 VDDA) | 120,641 cells and 10 SRAMs: 9,411 VDD, 111,230 VDDA | `make targets TARGETS_STAGE=6_final` |
| outline | 1.3 to 1 at 54% | 255.204 x 196.29 um (1.300), 53.9% at synthesis, 62.9% routed | `make targets TARGETS_STAGE=6_final` |
| keep-out 25 x 25 um, south-west | no cells, no wire below M8 | 0 cells, 0 wires, 0 vias at either level | `make targets TARGETS_STAGE=6_final` |
| signal layers | M1 to M7; M8, M9 power | 1,380,783 signal wires and 1,351,303 vias on M1 to M7 | `make targets TARGETS_STAGE=6_final` |
| SLVT share | at most 25% | 0% | `make targets TARGETS_STAGE=6_final` |
| DRC and LVS | clean | DRC, LVS and routing pass at both levels | `make signoff` |
| static IR drop at the peak workload | 0.5% partition, 1.9% top | partition VDDA 0.23%, VSS 0.25%; top VDD 0.37%, VDDA 0.67%, VSS 0.76% | `make signoff` |
| power at the workload, TT | | partition 33.6 mW; top 35.4 mW with the partition | `make signoff` |
| scan chains | every chain shifts | 8 of 8 chains, 2,988 flops the longest | `make scan-sim` on the routed netlists |
| four-state power-down and power-up | clamps at value, snoops answered | 14 of 14 checks | `make power-sim NETLIST=...` on the routed netlists |
| memory BIST on all ten SRAMs | pass | 9 of 9 checks, start refused while busy | `make bist-sim NETLIST=...` |
| no control output unknown after reset | none | 5 of 5 checks, no output of the top unknown | `make xcheck-sim NETLIST=...` |
| line and branch coverage | 90% each | partition 100% and 99.80%, top 100% and 99.73% | `make signoff` |
| mutants | 85% caught, 70% in control logic | partition 29 of 30 and 15 of 20; top 25 of 30 (open) and 17 of 20 | `make signoff` |

SRAM figures rest on the macros' abstract and typical-only views and are
estimates, as the sign-off command notes for timing, power and IR drop.

## Closed and open

Closed: the specification, review table and models; the RTL of commit
6225148, with every fault found after the previous sign-off mended and
tested; the testbench (all twelve runs pass); constraints for every mode;
both levels routed to GDS; every sign-off check of the partition and every
check of the top but its mutants bar; flat timing, boundary clock skew, scan shift,
power-down, BIST, reset and layout-target checks on the routed netlists
(`make own-checks`).

Open sign-off item: the top's mutants bar over all modules, 25 of 30
caught against at least 26, in `signoff/pending`. Its survivors 4, 9, 20
and 29 were survivors of earlier RTL too, and the new survivor 26 differs
from the RTL only in a cycle that no snoop's lookup can meet (Iksan-BSA
testbench, section Mutants). No test found so far can catch any of them,
and the design and the draw stay as they are.

Open, none of which is a sign-off item:

* The partition's control-logic mutants bar is met with one to spare
  (15 of 20, bar 14).
* `make -C tb cases` caught 21 of its 23 broken copies of the RTL of
  commit 6225148, with the bench that reads PARITY_WHERE after lookups
  without an error. A fast-path
  answer late only while every snoop entry is busy passes its order and
  power runs, and one late while any snoop entry is in use passes its regs
  run (Iksan-BSA testbench, section Known weaknesses).
* Random seed 15, outside the bench's twelve runs, fails on a bench error:
  the scoreboard takes out of its set a line whose Evict crossed an AC
  ReadShared, which the agent keeps in S as the interface allows. With the
  bench of commit bc5f964, seeds 4 to 18 but 15, and power seed 20 with
  `+hold_cr_pct=100`, pass.
* The latency run's test of a snoop after the COMP_ACK of a CleanUnique
  fills sets of bank 2 at each call, so a long sweep of it stalls on an
  eviction while the home agent model holds its answers, and the run keeps
  two calls (Iksan-BSA testbench, section Known weaknesses).
* The fast-path assertion of the bench does not exempt a snoop behind an
  earlier snoop looked up again ahead of it, nor one that waits only
  because a snoop entry kept until a crossing write's WACK leaves too few
  free, both of which the interface counts as contention; a run that met
  either would fail as a bench error.
* The tag pipeline model restricts the cluster to reach the three new rules
  within five minutes (Tag pipeline model, section Left out).
* The partition's equivalence proof answered INCONCLUSIVE, not NOT
  EQUIVALENT, on a netlist with one AND gate deep in the logic made an OR
  gate, so a fault there would fail the proof without a counterexample;
  the landing checks' fault case changes an output buffer instead.
* The design is 2.5 times the planned 50,000 instances; the plan's figures
  are estimates.

## Using the repository

| Command | Result |
|---|---|
| `make check` | the landing checks that CI runs (`.ci/run` installs what they need and calls it) |
| `make final-bsa` | both levels from synthesis to GDS, the partition's views between them, in `build/` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level to that stage, with a timing report in `build/LEVEL/reports` |
| `make views` | the hand-off views in `build/handoff`: GDS, netlists, parasitics, constraints of every mode, power intent, the top's LEF and Liberty at three corners, and the IR reports of the last sign-off run |
| `make sram-power-views` | the SRAM Liberty copies without power that the power run needs |
| `make signoff` | both levels to GDS, then the sign-off command on the partition and the top (five cores each, `SIGNOFF_CORES`), the own checks and the hand-off views; it fails if any step fails |
| `signoff run -j 5 signoff/bsa_acc.toml`, then `signoff run -j 5 signoff/bsa.toml` | sign-off of each level alone |
| `make own-checks` | every check below that the sign-off command does not make, on the routed netlists |
| `make scan-sim NETLIST_ACC=... NETLIST_TOP=...` | every scan chain traced and shifted on the given netlists |
| `make power-sim`, `bist-sim`, `xcheck-sim` (with `NETLIST=...` for netlists) | the power-down, BIST and reset simulations |
| `make flat-timing PARASITICS=spef CORNER=slow`, `make boundary-skew PARASITICS=spef`, `make targets TARGETS_STAGE=6_final` | flat timing across the levels, boundary clock skew, and the layout targets that sign-off does not measure |
| `make prove-LEVEL`, `make prove-fault-LEVEL` | the placed netlist proved equal to the RTL; the same proof on the netlist with an output buffer made an inverter, which must end unequal |
| `make pictures` | the layout pictures in `doc/images` |
| `make -C tb runs` | every testbench run |
| `make -C tb cases` | the broken copies of the RTL in `tests/cases`, each of which the bench must fail |
| `make model` | the two Murphi models (not in CI; needs the `rumur` package) |

The landing checks were last run in full by `.ci/run`, with an empty home
folder, in a fresh clone of commit 05fd837 (run 90): 17 passed and 0
failed, in 21 minutes, with the sign-off of the sources OPEN on the
pending mutants row (25 of 30). The partition's
equivalence proof takes an unknown value of the RTL as free to the netlist
where synthesis finds one (run record "The partition's equivalence proof
in the landing checks").

Sign-off is the installed `signoff` command, which the project needs. A
run is held to five checks at a time (`SIGNOFF_CORES`), and the top's run
follows the partition's verdict, since its level check needs a run of the
partition on the same GDS. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs
are listed in the document Tools, in `tools/`.

## Documents

| Document | Where | Content |
|---|---|---|
| Iksan-BSA specification | `doc/` | structure, budgets, clocking, power intent, floorplan, test |
| Iksan-BSA interface | `doc/` | everything seen at the ports and registers |
| Partition units, Coherence core | `doc/` | the partition's units |
| Power intent and low-power verification | `doc/` | power intent and its simulations |
| Integration notes | `doc/` | what the SoC must provide and may expect |
| Design review | `doc/` | review findings, faults found later, and what covers them |
| Layout flow | `flow/` | the flow, floorplan, pins, grid and scan |
| Iksan-BSA testbench, Testbench questions | `tb/` | runs, scoreboard, coverage, mutants, misses and known weaknesses |
| Message model, Tag pipeline model | `model/murphi/` | the two Murphi models and what they leave out |
| Runs | `runs/` | the run table and a record of each run that decided something |
| Tools | `tools/` | the tools, their versions and the step each runs |
