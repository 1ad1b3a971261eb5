# Iksan-BSA

Iksan-BSA is a snoop agent that joins one MOESI accelerator cluster, on an
ACE port, to the MESI home agent of a CPU interconnect. It keeps a shadow
tag of every line that the cluster may hold, answers CPU snoops from it,
snoops the cluster over AC when it must, translates line states in both
directions and forwards dirty lines with their write-back duty. It is built
in ASAP7 for 800 MHz at the SS corner, as a top level `bsa` on VDD and a
hardened partition `bsa_acc` on the switched supply VDDA with ten SRAMs.

![Routed top level bsa](doc/images/bsa_routed.png)

The picture is the routed top of commit 1b73a9b (run 75), made by `make
pictures`: the partition `u_acc` fills the die between the south strip of
ACE buffers and clamps and the north band of the CPU port, register port,
power control and clamps, with the M8 and M9 mesh over it and the
process-monitor keep-out at the south-west corner. `doc/images` also holds
the routed partition.

**Status: signed off. Both levels of commit 1b73a9b end SIGNOFF PASS (runs 76 and 78).**

The RTL of commit 1b73a9b mends the faults found after the previous
sign-off (run record "Faults of the RTL after the third sign-off"): a
crossing WriteBack answered by a CR without data, AC snoops between a
response and its RACK or WACK, a deadlock of a read behind a later
SNP_INVALID of its set, CD beats of a CR with Error never taken, snoop
answers lost across a partition reset, CleanUnique with the line's
length refused, a crossing WriteBack not taken while reads held the
entries, fast-path snoops held past six cycles, WriteBacks forwarded at
8.5 GB/s, and smaller faults. The die was derived again from the mended
RTL's synthesized area (255.204 x 196.29 um), and the AC output slice lost
a spare register that could never load (run record "Die derived from the
mended RTL; fourth sign-off").

Both levels were laid out in a clean checkout of commit 1b73a9b and
judged by the sign-off command, one run a level on five cores each:

* The partition ended SIGNOFF PASS (run 76).
* The top's first run (run 77) ended SIGNOFF FAIL on two checks. Its
  level check ran while the partition's run was still going, and its
  mutants check met both bars but failed on its pending row, under which
  nothing failed any more; commit ea5c47f empties `signoff/pending`.
* The top's second whole run (run 78), on the same layout in the same
  checkout brought to commit ea5c47f after the partition's PASS, ended
  SIGNOFF PASS: setup +74.2 ps, hold +10.7 ps, mutants 26 of 30 caught over all
  modules and 17 of 20 caught in control logic.
* Every own check passed on the routed netlists.

The previous RTL was signed off at the partition and stood open at the top
on its mutants bar (runs 62 and 63).

## Targets

Layout, sign-off and own-check figures come from the clean checkout of
commit 1b73a9b (runs 74 to 78 in `runs/`; `runs/signoff.csv` holds the
figures that the sign-off command recorded). Bench figures come from the
sign-off command's bench checks of both levels on that RTL; the bench's
own report of the workload run gives the two phases of the forward
figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk at SS, sign-off, extracted, 5% derates, 30 ps | 800 MHz, slack >= 0 | partition +15.8 ps, top +74.2 ps | `make signoff` |
| hold at SS, TT and FF | >= 0 | partition +12.0 ps, top +10.7 ps (both at FF) | `make signoff` |
| timing across the levels, flat | >= 0 | setup +44.4 ps (SS), hold +29.0 ps (SS) and +2.2 ps (FF), worst of the three modes | `make flat-timing PARASITICS=spef` |
| clock arrival at the boundary | means within 30 ps, pairs within 62.5 ps | means 20.2 ps (SS) and 19.6 ps (FF) apart, worst pair 48.5 ps | `make boundary-skew PARASITICS=spef` |
| cfg_clk, scan shift | 100 MHz each | met in every mode at both levels | `make signoff` |
| fast-path snoop latency | at most 6 cycles | 6 | bench run `latency` |
| forward toward the home agent | 12.8 GB/s | 12.80 GB/s (WriteBack stream; 17.07 GB/s with half of the dirty lines taken by snoop) | bench run `workload` |
| forward toward the cluster | 12.8 GB/s | 12.80 GB/s beside WriteBacks | bench run `workload` |
| tag accesses per bank and busy cycle | 1.0 | 1.000 | bench run `workload` |
| instances | about 50,000 (12,000 VDD, 38,000 VDDA) | 122,934 cells and 10 SRAMs: 9,260 VDD, 113,674 VDDA | `make targets TARGETS_STAGE=6_final` |
| outline | 1.3 to 1 at 54% | 255.204 x 196.29 um (1.300), 53.8% at synthesis, 63.2% routed | `make targets TARGETS_STAGE=6_final` |
| keep-out 25 x 25 um, south-west | no cells, no wire below M8 | 0 cells, 0 wires, 0 vias at either level | `make targets TARGETS_STAGE=6_final` |
| signal layers | M1 to M7; M8, M9 power | 1,361,729 signal wires and 1,337,909 vias on M1 to M7 | `make targets TARGETS_STAGE=6_final` |
| SLVT share | at most 25% | 0% | `make targets TARGETS_STAGE=6_final` |
| DRC and LVS | clean | DRC, LVS and routing pass at both levels | `make signoff` |
| static IR drop at the peak workload | 0.5% partition, 1.9% top | partition VDDA 0.32%, VSS 0.29%; top VDD 0.37%, VSS 0.28% | `make signoff` |
| power at the workload, TT | | partition 34.0 mW (16.3 mW of it the SRAMs'); top 35.8 mW with the partition | `make signoff` |
| scan chains | every chain shifts | 8 of 8 chains, 2,982 flops the longest | `make scan-sim` on the routed netlists |
| four-state power-down and power-up | clamps at value, snoops answered | 14 of 14 checks | `make power-sim NETLIST=...` on the routed netlists |
| memory BIST on all ten SRAMs | pass | 9 of 9 checks, start refused while busy | `make bist-sim NETLIST=...` |
| no control output unknown after reset | none | 5 of 5 checks, no output of the top unknown | `make xcheck-sim NETLIST=...` |
| line and branch coverage | 90% each | partition 100% and 99.80%, top 100% and 99.72% | `make signoff` |
| mutants | 85% caught, 70% in control logic | partition 28 of 30 and 14 of 20; top 26 of 30 and 17 of 20 | `make signoff` |

SRAM figures rest on the macros' abstract and typical-only views and are
estimates, as the sign-off command notes for timing, power and IR drop.

## Closed and open

Closed: the specification, review table and models; the RTL of commit
1b73a9b, with every fault found after the previous sign-off mended and
tested; the testbench (all twelve runs pass); constraints for every mode;
both levels routed to GDS on the die derived from the mended RTL; the
sign-off of both levels (SIGNOFF PASS); flat timing, boundary clock skew, scan shift,
power-down, BIST, reset and layout-target checks on the routed netlists
(`make own-checks`).

No sign-off item is open.

Open, none of which is a sign-off item:

* The partition's control-logic mutants bar is met with no margin (14 of
  20, bar 14).
* `make -C tb cases` catches 20 of its 22 broken copies of the RTL of
  commit 1b73a9b. A fast-path answer late only while every snoop entry is
  busy passes its order and power runs, and one late while any snoop entry
  is in use passes its regs run (Iksan-BSA testbench, section Known
  weaknesses).
* Random seed 15, outside the bench's twelve runs, fails on a bench error:
  the scoreboard takes out of its set a line whose Evict crossed an AC
  ReadShared, which the agent keeps in S as the interface allows. Seeds 4
  to 18 but 15, and power seed 20 with `+hold_cr_pct=100`, pass.
* A SNP_SHARED that follows the COMP_ACK of a read ending in S is answered
  from the read's entry; only the latency run is known to reach that
  answer, and the tag pipeline model carries the rule but does not reach
  it.
* Hold margins are small: +2.2 ps in flat timing at FF (acc_off mode).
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
folder, in a fresh clone of commit 3cc47c8 (17 passed, 0 failed, in 52
minutes; run 80); later commits change only documents. The partition's
equivalence proof takes an unknown value of the RTL as free to the netlist
where synthesis finds one (run record "The partition's equivalence proof
in the landing checks").

Sign-off is the installed `signoff` command, which the project needs. The
sign-off command uses up to 8 GB for each bench that it compiles, so a run
is held to five cores on a machine of 48 GB, and two levels are run side
by side only once the first run's builds are done. The synthesis, layout,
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
