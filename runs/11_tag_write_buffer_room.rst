A snoop that waited for the tag write buffer
============================================

After the sign-off from a clean checkout, random seed 11 failed the
six-cycle bound on snoop 0x55 (line 0x58d5 in S, bank 1 set 0x35),
accepted at cycle 6052 and answered at 6059. A probe of the tag banks
showed the cause (design review case F2). At cycle 6054 both buffered words
of bank 1 SRAM 0 held other sets (0x2c and 0x0a) while an update of set
0x51 decided, so the bank closed its port to every read, the snoop's read
included. Reads other than snoop reads had filled the buffer in the cycles
before, because the only rule at the port was the one that keeps a
decision from overwriting an unwritten word.

Fix
---

Commit 87def4a keeps one word of each write buffer free for the decision
that follows a read that is not a snoop's. Such a read waits while an
operation is deciding and either SRAM holds a word of another set, and,
with no operation deciding, while either SRAM holds two words. After it,
each SRAM holds at most one unwritten word, so a snoop read can find both
words full only within three cycles of another snoop read of its bank,
which the interface specification counts as contention. The bank gives the
resolver a second ready, for snoops, beside the ready for other operations.
A stalled read always leaves the port to a buffered write, so the bank
still makes an access in every cycle in which one waits.

Probe of the banks
------------------

A scratch copy of the RTL counted, in the resolver, every cycle in which
the snoop at the head of the queue found its bank not ready, split by
whether that bank had taken a snoop in the three cycles before. The same
runs were made with the fix and with the old rule put back
(``tests/cases/bench_fast_late_full_buffers.patch``):

=====================  ===================  ===================
Run                    Old rule, near/far   Fix, near/far
=====================  ===================  ===================
random seed 1          1 / 1                0 / 0
random seed 2          2 / 0                0 / 0
random seed 4          4 / 4                0 / 0
random seed 8          0 / 1                0 / 0
random seed 10         47 / 19              40 / 0
random seed 11         (a) / 14             (a) / 0
backpressure           2 / 2                2 / 0
=====================  ===================  ===================

(a) The run stops on its error before the totals are printed; the far
count is of the printed cycles. The workload, latency, order, sets and
crossing runs and random seeds 3 and 5 to 7 had no stall either way, and
seeds 9 and 12 stop early on their own bench errors. The power runs of
this probe were started without the fault arguments that the power run
needs and stopped at once, so they show nothing.

With the fix no snoop found its bank closed without a snoop of that bank
in the three cycles before. Random seed 11 still fails, now at cycle 4650
on snoop 0x6e, which arrived one cycle after an AW of its line (0x57a2)
that had not been looked up. The interface specification counts that wait
as contention, and the bench does not exempt it (miss 8 of the testbench
document, power seed 20, fails the same way).

Bench and model
---------------

The twelve bench runs pass on the fix in 33.2 s together, with
``FIGURE cpu_fwd_gbps 17.07``, ``FIGURE ace_fwd_gbps 17.07`` and
``FIGURE tag_ops_per_bank_cycle 1.000``, the figures of the old RTL.
They passed as well with the simulator's assertions on, the new
``a_op_taken`` (a bank takes every operation that the resolver presents)
included.

None of the twelve runs failed with the old rule put back, so commit
fbe2b2b adds rounds to the latency run in which the cluster reads eight
sets of one bank and evicts the eight lines of that bank's last round,
while one fast-path snoop of that bank arrives. With the old rule 12 of the
32 snoops of the rounds are late::

    ERROR 1653.225 ns cycle 1323: fast-path snoop tag 00000006: no SNP_RESP valid within 6 cycles of its handshake

With the fix all 32 are answered within six cycles, none exempt. The
twelve runs took 30.3 s and 29.3 s together with the rounds. ``make -C tb
cases`` then caught 17 of the 20 broken copies of the RTL: besides the
known miss, the regs run no longer meets the fault of
``bench_fast_late_snoop_entry.patch`` and random seed 2 no longer meets
that of ``bench_fast_late_other_write.patch``, because the new port timing
moved their snoops. Random seeds 1 and 2 still catch the first, and the
latency run the second.

The pipeline model carries the rule for AR, AW and entry operations. Its
main run, which has one set, explored the same 831,604 states as before in
133 s on two threads, because with one set the rule never holds a read
back. Two scratch runs with two sets, three lines and three general
entries, without the liveness property and bounded at 20 edges, were made
on two threads. Neither found an assertion error within the bound. Each
ended with one error from the cover "parked snoop behind an AW", which the
bound leaves unreached:

==================  ==========  ===========  ======
Two-set run         States      Rules fired  Time
==================  ==========  ===========  ======
old rule            4,447,978   14,100,009   292 s
with the rule       4,335,644   13,874,452   280 s
==================  ==========  ===========  ======

Layout
------

The partition routed on the first attempt with the fix. The top's first
attempt stopped in its clock balancing script::

    Error: cts.tcl, 90 can't read "clock_driver": no such variable

With the changed partition, the tree builder hung the partition's clock pin
on the clock port's net (path depth 0), where the script found no driver
cell to read the arrival from. Commit 6a863ba reads the arrival at the
partition's clock pin itself and keeps that pin out of the delay buffers'
loads. The top then routed::

    clock balance: partition clock pin at 13.0 to 16.2 ps
    clock balance: 1635 registers around the partition at 374.1 ps, its boundary registers at 362.9 ps, 0 delay buffers

===========================  ==================  ==================
Flow figure                  Runs 46 and 47      Runs 52 and 54
===========================  ==================  ==================
partition setup, SS (ps)     +6.6                +45.7
partition hold, FF (ps)      +9.9                +8.8
partition overflow           4,123               2,978
partition cells, no fill     15,378              15,450
top setup, SS (ps)           +29.4               +76.5
top hold, FF (ps)            +12.4               +11.9
===========================  ==================  ==================

The flow's figures come from the stage timing reports
(``build/LEVEL/reports/6_final_timing.txt``), the global route log and the
final report's instance areas less the macros and fill (um2).

Sign-off from a clean checkout, and the mutants
-----------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a fresh
clone of commit 6a863ba with an empty build folder. Both levels were
built in 14 minutes with the figures of runs 52 and 54 (runs 55 and 56).
The partition's sign-off run then passed every check that had finished,
timing, IR drop, DRC, LVS, equivalence, bench and coverage among them,
but failed the mutants check in control logic (run 57)::

    FAIL  mutants      2 of 3 items passed, 3454 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The RTL change moved the timing of every run and the draw. Two survivors
were new: 90 (the snoop queue's age bits reset to 1) and 104 (a new snoop
issued at once while older snoops wait). The bench of commit fbe2b2b gave
the same count (run 58). The run was stopped in its constraint audit,
since its verdict could no longer pass. A trace of the resets run with
mutant 90 showed an AC snoop for a snoop that came three cycles after
another one that waited for a snoop entry, ahead of that one's; the
interface specification says that a waiting snoop holds back the snoops
accepted after it (section Resources and flow control), which the bench
did not check. Commits 4a22c02 and 4464b3b add to the order run two
snoops that park while every snoop entry is held and a snoop accepted 100
cycles after them, which must still be unanswered 60 cycles later. Two
RTL patches in ``tests/cases`` fail the order run with it. The
partition's lock, design, bench, coverage and mutants checks then passed
(run 59)::

    PASS  mutants      3 of 3 items passed, 1094 s

with 27 of 30 over all modules and 15 of 20 in control logic, 90 and 104
caught. A second whole run on commit 4a22c02, started before that result,
was stopped after 43 minutes for the same reason as run 57.

The partition's sign-off
------------------------

``make signoff`` was started again in the clone of runs 55 and 56,
brought to commit a98ff9a, whose changes since commit 6a863ba touch only
the testbench, its cases and documents, so every layout stage was up to
date. The partition's run ended SIGNOFF PASS after 151 minutes, most of
them in the constraint audit (run 62)::

    PASS  mutants      3 of 3 items passed, 3439 s
    PASS  sdc          20 of 20 items passed, 9051 s
    figures: ... cell_area_um2=15267 ... power_mw=37.523 period_ns=1.25 setup_slack_ns=0.042435 hold_slack_ns=0.008343 ...
    SIGNOFF PASS bsa_acc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  =====================  =====================
Figure                              Run 48                 Run 62
==================================  =====================  =====================
setup at SS (ps)                    +20.2                  +42.4
hold at FF (ps)                     +9.4                   +8.3
drop VDDA / VSS                     0.42% / 0.46%          0.33% / 0.27%
power, TT                           37.4 mW                37.5 mW
mutants, all / control              26 of 30 / 14 of 20    27 of 30 / 15 of 20
lines / branches                    100% / 99.89%          100% / 99.89%
cell area (um2)                     15,195                 15,267
==================================  =====================  =====================

The top
-------

A whole run of the top on commit 4a22c02 used a second clone whose flow
rebuilt both levels to the same netlists (run 60). It passed every check
but two::

    FAIL  mutants      2 of 3 items passed, 3260 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    FAIL  levels       0 of 1 items passed, 0 s
            fail bsa_acc: no run of its own has judged this GDS; see 'signoff help levels'

The level check needs the partition's own passing run on that GDS, which
no run had made yet. Over all modules the survivors are 4, 8, 10, 21 and
28. Runs 46 to 49 had caught 10 (``ar_ahead_next`` with its CleanUnique
term stuck at 1, which holds an AR back one or two cycles longer); no
document bounds that delay, so only the timing of the old RTL's runs
caught it. The bench of commit 4464b3b gives the same counts (run 61), so
the bar stands open in the pending list. The top's setup slack was
+86.9 ps at SS and its hold slack +11.5 ps at FF. The layout targets and
the scan shift (8 chains, 2,854 flops the longest), power-down (14 of 14),
BIST (9 of 9) and reset (5 of 5) simulations passed on the netlists of
that build.

Flat timing and the boundary clock skew, with the flow's parasitics of
both levels, passed on the same build::

    func         flat          63.8        0.0           19.6       0.0         74.3             52.1
    mean arrival of u_acc less that of the top: 11.9 ps
    PASS boundary skew 34.8 ps is within the limit of 62.5 ps

==============================  ====================  ====================
Own check                       Runs 46 to 49         This layout
==============================  ====================  ====================
flat setup, SS (ps)             +6.6                  +63.8
flat hold, SS / FF (ps)         +4.5 / +4.8           +19.6 / +4.7
boundary means, SS / FF (ps)    29.9 / 9.5            11.9 / 14.7
boundary worst pair (ps)        54.6                  34.8
==============================  ====================  ====================

The top's sign-off
------------------

The same ``make signoff`` then ran the top's whole sign-off, whose level
check read run 62, and ended SIGNOFF OPEN after 58 minutes (run 63)::

    OPEN  mutants      2 of 3 items passed, 3094 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=1320.7 ... power_mw=39.96 period_ns=1.25 setup_slack_ns=0.086925 hold_slack_ns=0.011465
    SIGNOFF OPEN bsa (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its drops were VDD 0.52%, VDDA 0.90% and VSS 0.58%, and its power with the
partition 40.0 mW. The own checks then passed on the routed netlists with
the figures given above, and the hand-off views were written. The target
ended with status 0 after 3 hours 30 minutes.

Not run
-------

The power runs of the tag bank probe were started without their fault
arguments.
