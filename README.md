# Iksan-BSA

Iksan-BSA is a snoop agent that joins one MOESI accelerator cluster, on an
ACE port, to the MESI home agent of a CPU interconnect. It keeps a shadow
tag of every line that the cluster may hold, answers CPU snoops from it,
snoops the cluster over AC when it must, translates line states in both
directions and forwards dirty lines with their write-back duty. It is built
in ASAP7 for 800 MHz at the SS corner, as a top level `bsa` on VDD and a
hardened partition `bsa_acc` on the switched supply VDDA with ten SRAMs.

![Routed top level bsa](doc/images/bsa_routed.png)

The picture is the routed top of the current RTL (runs 55 and 56, commit 6a863ba), made by `make
pictures`: the partition `u_acc` fills the die between the south strip of
ACE buffers and clamps and the north band of the CPU port, register port,
power control and clamps, with the M8 and M9 mesh over it and the
process-monitor keep-out at the south-west corner. `doc/images` also holds
the routed partition.

**Status: the partition is signed off; the top is open on its mutants
bar alone.** Commit 87def4a changes the RTL of the tag banks for design
review case F2, found after the previous sign-off: a tag bank whose two
buffered words of one SRAM held other sets took a fast-path snoop one
cycle late, seven cycles after its handshake instead of six. Reads other
than snoop reads now keep one buffered word free. The change moved the
timing of every bench run and the sign-off command's mutant draws, and
the bench gained three tests for it (commits fbe2b2b, 4a22c02 and
4464b3b). `make signoff` ran in a fresh clone of commit 6a863ba (both
levels built, runs 55 and 56), brought to commit a98ff9a, whose later
changes touch only the testbench, its cases and documents, and ended
with status 0 in 3 hours 30 minutes:

* The partition ended SIGNOFF PASS (run 62).
* The top ended SIGNOFF OPEN (run 63): 28 checks passed, its level check
  among them, and its mutants check caught 25 of 30 over all modules
  against a bar of 26, which stands open in `signoff/pending`. Mutant 10
  (an AR held back one or two cycles) was caught only by the timing of
  the runs before commit 87def4a, and no document bounds that delay.
* Every own check passed on the routed netlists, and the hand-off views
  were written.

The design is therefore not signed off as a whole. The previous RTL was:
`make signoff` on a fresh clone of commit d1945a2 ended SIGNOFF PASS on
both levels (runs 46 to 49). The run record "A snoop that waited for the
tag write buffer" describes this change and its runs. What stays open is
listed below.

## Targets

Layout, sign-off and own-check figures come from the `make signoff` run of
runs 55, 56, 62 and 63 (the run table in `runs/`; `runs/signoff.csv` holds
the recorded figures), and the top's timing figures also equal those of
run 60. Bench figures come from the twelve runs of the bench of commit
4464b3b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk at SS, sign-off, extracted, 5% derates, 30 ps | 800 MHz, slack >= 0 | partition +42.4 ps, top +86.9 ps | `make signoff` |
| hold at SS, TT and FF | >= 0 | partition +8.3 ps, top +11.5 ps (both at FF) | `make signoff` |
| timing across the levels, flat | >= 0 | setup +63.8 ps (SS), hold +19.6 ps (SS) and +4.7 ps (FF), worst of the three modes | `make flat-timing PARASITICS=spef` |
| clock arrival at the boundary | means within 30 ps, pairs within 62.5 ps | means 11.9 ps (SS) and 14.7 ps (FF) apart, worst pair 34.8 ps | `make boundary-skew PARASITICS=spef` |
| cfg_clk, scan shift | 100 MHz each | met in every mode at both levels | `make signoff` |
| fast-path snoop latency | at most 6 cycles | 6 in the bench's twelve runs, the 32 snoops beside fills and Evicts of the latency run included; 7 in random seed 11 on the RTL before commit 87def4a (case F2) | bench run `latency` |
| forward toward the home agent | 12.8 GB/s | 17.07 GB/s | bench run `workload` |
| forward toward the cluster | 12.8 GB/s | 17.07 GB/s | bench run `workload` |
| tag accesses per bank and busy cycle | 1.0 | 1.000 | bench run `workload` |
| instances | about 50,000 (12,000 VDD, 38,000 VDDA) | 119,476 cells and 10 SRAMs: 9,252 VDD, 110,224 VDDA | `make targets TARGETS_STAGE=6_final` |
| outline | 1.3 to 1 at 54% | 251.316 x 193.32 um (1.300), 54.3% at synthesis, 64.1% routed | `make targets TARGETS_STAGE=6_final` |
| keep-out 25 x 25 um, south-west | no cells, no wire below M8 | 0 cells, 0 wires, 0 vias at either level | `make targets TARGETS_STAGE=6_final` |
| signal layers | M1 to M7; M8, M9 power | 1,373,483 signal wires and 1,337,371 vias on M1 to M7 | `make targets TARGETS_STAGE=6_final` |
| SLVT share | at most 25% | 0% | `make targets TARGETS_STAGE=6_final` |
| DRC and LVS | clean | DRC, LVS and routing pass at both levels | `make signoff` |
| static IR drop at the peak workload | 0.5% partition, 1.9% top | partition VDDA 0.33%, VSS 0.27%; top VDD 0.52%, VDDA 0.90%, VSS 0.58% | `make signoff` |
| power at the workload, TT | | partition 37.5 mW (16.7 mW of it the SRAMs'); top 40.0 mW with the partition | `make signoff` |
| scan chains | every chain shifts | 8 of 8 chains, 2,854 flops the longest | `make scan-sim` on the routed netlists |
| four-state power-down and power-up | clamps at value, snoops answered | 14 of 14 checks | `make power-sim NETLIST=...` on the routed netlists |
| memory BIST on all ten SRAMs | pass | 9 of 9 checks, start refused while busy | `make bist-sim NETLIST=...` |
| no control output unknown after reset | none | 5 of 5 checks, no output of the top unknown | `make xcheck-sim NETLIST=...` |
| line and branch coverage | 90% each | partition 100% and 99.89%, top 100% and 99.81% | `make signoff` |
| mutants | 85% caught, 70% in control logic | partition 27 of 30 and 15 of 20; top 25 of 30 (bar 26, open) and 18 of 20 | `make signoff` |

SRAM figures rest on the macros' abstract and typical-only views and are
estimates, as the sign-off command notes for timing, power and IR drop.

## Closed and open

Closed: the specification, review table and models; the RTL, frozen at
commit 4c9cedc with four later changes for failing tests (commits 73e2913,
a70d12e, c7c6c39 for the deadlock of review case F1, and 87def4a for the
late snoop of case F2); the testbench (all twelve runs pass); constraints
for every mode; both levels of the current RTL routed to GDS; the
partition's sign-off (SIGNOFF PASS); every check of the top's sign-off but
its mutants bar; flat timing, boundary clock skew, scan shift, power-down,
BIST, reset and layout-target checks on the routed netlists (`make
own-checks`); the power intent's load check; the hand-off views.

Open, sign-off items:

* The top's mutants bar over all modules, in `signoff/pending`: 25 of 30
  against 26. Its survivors are 4 and 28 (out of reach of a legal input),
  21 (equal to the RTL in every cycle; its proof did not settle), and 8
  and 10, which change only timing that no document bounds; 10 was
  caught before commit 87def4a by the timing of the runs alone
  (Iksan-BSA testbench, section Mutants). No test was tried for these,
  since no document states a rule that their timing breaks.

Open, none of which is a sign-off item:

* The partition's control-logic bar is met by one (15 of 20, bar 14), and
  one RTL change was enough to move the draw below it before the new
  tests (Iksan-BSA testbench, section Mutants).
* With the bench of commit fbe2b2b, `make -C tb cases` caught 17 of its
  20 broken copies of the RTL. A fast-path answer that is late only while
  every snoop entry is busy passes the order and power runs, and the new
  port timing moved two cases off the runs that they name, though other
  runs still catch both (Iksan-BSA testbench, section Running). The two
  snoop queue cases added later are caught. Of the other twenty, only the
  case of the late answer while every snoop entry is busy was judged again
  with the bench of commit 4464b3b, with the same result.
* Global routing of the partition ends with 2,978 overflowed tracks, which
  detailed routing clears with no violation.
* Hold margins are small: +8.3 ps in the partition's sign-off and
  +4.7 ps in flat timing at FF.
* The design is 2.4 times the planned 50,000 instances; the plan's figures
  are estimates, and the transient buffer is too small a part of the size
  for its range to matter.
* Four seeded runs outside the bench's twelve fail: power with
  `+hold_cr_pct=100` seed 20 and random seeds 9, 11 and 12. Seeds 20 and 9
  are bench errors against the interface, whose corrections were tried and
  let mutants through; 12 fails as 9 does. Seed 11 failed on case F2
  and, with its fix, fails as seed 20 does, on a snoop that waits for an
  AW of its line. They and the bench's other known weaknesses are listed
  in the testbench document (section Known weaknesses).

## Using the repository

| Command | Result |
|---|---|
| `make check` | the landing checks that CI runs (`.ci/run` installs what they need and calls it) |
| `make final-bsa` | both levels from synthesis to GDS, the partition's views between them, in `build/` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level to that stage, with a timing report in `build/LEVEL/reports` |
| `make views` | the hand-off views in `build/handoff`: GDS, netlists, parasitics, constraints of every mode, power intent, the top's LEF and Liberty at three corners, and the IR reports of the last sign-off run |
| `make sram-power-views` | the SRAM Liberty copies without power that the power run needs |
| `make signoff` | both levels to GDS, then the sign-off command on the partition and the top, the own checks and the hand-off views; it fails if any step fails (3 hours 30 minutes on 8 cores in runs 62 and 63, with the layout already built) |
| `signoff run signoff/bsa_acc.toml`, then `signoff run signoff/bsa.toml` | sign-off of each level alone |
| `make own-checks` | every check below that the sign-off command does not make, on the routed netlists |
| `make scan-sim NETLIST_ACC=... NETLIST_TOP=...` | every scan chain traced and shifted on the given netlists |
| `make power-sim`, `bist-sim`, `xcheck-sim` (with `NETLIST=...` for netlists) | the power-down, BIST and reset simulations |
| `make flat-timing PARASITICS=spef CORNER=slow`, `make boundary-skew PARASITICS=spef`, `make targets TARGETS_STAGE=6_final` | flat timing across the levels, boundary clock skew, and the layout targets that sign-off does not measure |
| `make pictures` | the layout pictures in `doc/images` |
| `make -C tb runs` | every testbench run |
| `make model` | the two Murphi models (not in CI; needs the `rumur` package) |

In a fresh clone at commit a98ff9a, `.ci/run` (which installs its packages
and calls `make check`) printed 16 passed, 0 failed, in 18 minutes with
mutants included; the top's mutants check reads OPEN there, under its
pending row.

Sign-off is the installed `signoff` command, which the project needs. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in the document Tools, in `tools/`.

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
