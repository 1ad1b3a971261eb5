# Iksan-BSA

Iksan-BSA is a snoop agent that joins one MOESI accelerator cluster, on an
ACE port, to the MESI home agent of a CPU interconnect. It keeps a shadow
tag of every line that the cluster may hold, answers CPU snoops from it,
snoops the cluster over AC when it must, translates line states in both
directions and forwards dirty lines with their write-back duty. It is built
in ASAP7 for 800 MHz at the SS corner, as a top level `bsa` on VDD and a
hardened partition `bsa_acc` on the switched supply VDDA with ten SRAMs.

![Routed top level bsa](doc/images/bsa_routed.png)

The picture is the routed top (commit 866e540), made by `make
pictures`: the partition `u_acc` fills the die between the south strip of
ACE buffers and clamps and the north band of the CPU port, register port,
power control and clamps, with the M8 and M9 mesh over it and the
process-monitor keep-out at the south-west corner. `doc/images` also holds
the routed partition.

**Status: the current RTL is not yet signed off.** Commit 87def4a changes
the RTL of the tag banks for design review case F2, a fault that a probe
of a failing seed run found after sign-off: a tag bank whose two buffered
words of one SRAM hold other sets took a fast-path snoop one cycle late,
so that snoop was answered after seven cycles instead of six. Reads other
than snoop reads now keep one buffered word free. The twelve bench runs
and the pipeline model pass on it, and both levels route with setup and
hold met in the flow's own reports (run record "A snoop that waited for
the tag write buffer"). `make signoff` on a fresh clone of commit 6a863ba
has not finished yet. The figures below are those of the previous RTL:
`make signoff` on a fresh clone of commit d1945a2 ended SIGNOFF PASS on
both levels and passed every own check (runs 46 to 49), and the bench
checks of commit 6a53fb6 passed at both levels (runs 50 and 51). What
stays open is listed below.

## Targets

Layout, sign-off and own-check figures come from the `make signoff` run on
commit d1945a2 (runs 46 to 49 of the run table in `runs/`; `runs/signoff.csv`
holds the recorded figures), whose layout is that of commit 866e540, and
bench figures from the twelve runs of the bench of commit 6a53fb6, which
equal those of the bench of commit 866e540.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk at SS, sign-off, extracted, 5% derates, 30 ps | 800 MHz, slack >= 0 | partition +20.2 ps, top +40.3 ps | `make signoff` |
| hold at SS, TT and FF | >= 0 | partition +9.4 ps, top +11.7 ps (both at FF) | `make signoff` |
| timing across the levels, flat | >= 0 | setup +6.6 ps (SS), hold +4.5 ps (SS) and +4.8 ps (FF), worst of the three modes | `make flat-timing PARASITICS=spef` |
| clock arrival at the boundary | means within 30 ps, pairs within 62.5 ps | means 29.9 ps (SS) and 9.5 ps (FF) apart, worst pair 54.6 ps | `make boundary-skew PARASITICS=spef` |
| cfg_clk, scan shift | 100 MHz each | met in every mode at both levels | `make signoff` |
| fast-path snoop latency | at most 6 cycles | 6 in the bench's twelve runs; 7 in random seed 11 on the previous RTL (case F2, fixed at commit 87def4a) | bench run `latency`; `make -C tb run TEST=random SEED=11` |
| forward toward the home agent | 12.8 GB/s | 17.07 GB/s | bench run `workload` |
| forward toward the cluster | 12.8 GB/s | 17.07 GB/s | bench run `workload` |
| tag accesses per bank and busy cycle | 1.0 | 1.000 | bench run `workload` |
| instances | about 50,000 (12,000 VDD, 38,000 VDDA) | 118,156 cells and 10 SRAMs: 9,130 VDD, 109,026 VDDA | `make targets TARGETS_STAGE=6_final` |
| outline | 1.3 to 1 at 54% | 251.316 x 193.32 um (1.300), 54.4% at synthesis, 63.9% routed | `make targets TARGETS_STAGE=6_final` |
| keep-out 25 x 25 um, south-west | no cells, no wire below M8 | 0 cells, 0 wires, 0 vias at either level | `make targets TARGETS_STAGE=6_final` |
| signal layers | M1 to M7; M8, M9 power | 1,306,484 signal wires and 1,287,178 vias on M1 to M7 | `make targets TARGETS_STAGE=6_final` |
| SLVT share | at most 25% | 0% | `make targets TARGETS_STAGE=6_final` |
| DRC and LVS | clean | DRC, LVS and routing pass at both levels | `make signoff` |
| static IR drop at the peak workload | 0.5% partition, 1.9% top | partition VDDA 0.42%, VSS 0.46%; top VDD 0.46%, VDDA 0.89%, VSS 0.58% | `make signoff` |
| power at the workload, TT | | partition 37.4 mW (16.8 mW of it the SRAMs'); top 39.8 mW with the partition | `make signoff` |
| scan chains | every chain shifts | 8 of 8 chains, 2,854 flops the longest | `make scan-sim` on the routed netlists |
| four-state power-down and power-up | clamps at value, snoops answered | 14 of 14 checks | `make power-sim NETLIST=...` on the routed netlists |
| memory BIST on all ten SRAMs | pass | 9 of 9 checks, start refused while busy | `make bist-sim NETLIST=...` |
| no control output unknown after reset | none | 5 of 5 checks, no output of the top unknown | `make xcheck-sim NETLIST=...` |
| line and branch coverage | 90% each | partition 100% and 99.89%, top 100% and 99.81% | `make signoff` |
| mutants | 85% caught, 70% in control logic | partition 26 of 30 and 14 of 20; top 26 of 30 and 20 of 20; with the current bench partition 27 of 30 and 14 of 20, top unchanged | `make signoff`; runs 50 and 51 |

SRAM figures rest on the macros' abstract and typical-only views and are
estimates, as the sign-off command notes for timing, power and IR drop.

## Closed and open

Closed: the specification, review table and models; the RTL, frozen at
commit 4c9cedc with four later changes for failing tests (commits 73e2913,
a70d12e, c7c6c39 for the deadlock of review case F1, and 87def4a for the
late snoop of case F2); the testbench (all twelve runs pass); constraints
for every mode; on the RTL before commit 87def4a, both levels routed to
GDS and signed off by `make signoff` from a clean checkout, with every
check of the sign-off command passing at each; flat timing, boundary skew, scan shift, power-down, BIST,
reset and layout-target checks on the final netlists (`make own-checks`);
the power intent's load check on the synthesized and the routed netlists.

Open:

* The sign-off of the RTL of commit 87def4a, which `make signoff` on a
  fresh clone of commit 6a863ba is making.

Open, none of which is a sign-off item:

* The partition's control-logic bar (14 of 20) and the top's bar over all
  modules (26 of 30) are met with no margin. The survivors, and why no
  test reaches each, are listed in the testbench document (Iksan-BSA testbench, section Mutants);
  several are reachable by no legal input, and the timing-only ones change
  cycle counts that no document bounds.
* `make -C tb cases` catches 18 of its 19 broken copies of the RTL; the
  one left, a fast-path answer that is late only while every snoop entry
  is busy, passes the order and power runs (Iksan-BSA testbench, section
  Running).
* Global routing of the partition ends with 4,123 overflowed tracks, which
  detailed routing clears with no violation; a move of the line data pins
  made it worse and was dropped (run record "Partition grid and sign-off of
  the F1 change").
* Timing margins are small: partition setup +20.2 ps at sign-off and flat
  setup +6.6 ps; the partition's VSS drop is 0.46% against its 0.5% share;
  the boundary clock means are 29.9 ps apart at SS against 30 ps.
* The design is 2.4 times the planned 50,000 instances; the plan's figures
  are estimates, and the transient buffer is too small a part of the size
  for its range to matter.
* Four seeded runs outside the bench's twelve fail: power with
  `+hold_cr_pct=100` seed 20 and random seeds 9, 11 and 12. Seeds 20 and 9
  are bench errors against the interface, whose corrections were tried and
  let mutants through; 12 fails as 9 does. Seed 11 failed on case F2
  and, with its fix, fails as seed 20 does, on a snoop that waits for an
  AW of its line. They
  and the bench's other known weaknesses are listed in the testbench
  document (section Known weaknesses).
* The twelve bench runs take close to the 40 s that the sign-off command
  asks for: 39.96 s in the top's bench check of the clean-checkout run,
  while other runs shared the machine.

## Using the repository

| Command | Result |
|---|---|
| `make check` | the landing checks that CI runs (`.ci/run` installs what they need and calls it) |
| `make final-bsa` | both levels from synthesis to GDS, the partition's views between them, in `build/` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | one level to that stage, with a timing report in `build/LEVEL/reports` |
| `make views` | the hand-off views in `build/handoff`: GDS, netlists, parasitics, constraints of every mode, power intent, the top's LEF and Liberty at three corners, and the IR reports of the last sign-off run |
| `make sram-power-views` | the SRAM Liberty copies without power that the power run needs |
| `make signoff` | both levels to GDS, then the sign-off command on the partition and the top, the own checks and the hand-off views; it fails if any step fails (3 hours 53 minutes on 8 cores in runs 46 to 49) |
| `signoff run signoff/bsa_acc.toml`, then `signoff run signoff/bsa.toml` | sign-off of each level alone |
| `make own-checks` | every check below that the sign-off command does not make, on the routed netlists |
| `make scan-sim NETLIST_ACC=... NETLIST_TOP=...` | every scan chain traced and shifted on the given netlists |
| `make power-sim`, `bist-sim`, `xcheck-sim` (with `NETLIST=...` for netlists) | the power-down, BIST and reset simulations |
| `make flat-timing PARASITICS=spef CORNER=slow`, `make boundary-skew PARASITICS=spef`, `make targets TARGETS_STAGE=6_final` | flat timing across the levels, boundary clock skew, and the layout targets that sign-off does not measure |
| `make pictures` | the layout pictures in `doc/images` |
| `make -C tb runs` | every testbench run |
| `make model` | the two Murphi models (not in CI; needs the `rumur` package) |

In a fresh clone at commit e6dec3a, `.ci/run` (which installs its packages
and calls `make check`) printed 16 passed, 0 failed, in 16 minutes with
mutants included.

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
