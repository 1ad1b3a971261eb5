Bench build and the fifth sign-off
==================================

The landing checks of commit d7c7a25 (RTL and layout of commit 6225148)
failed in CI with exit code 2 after 6991 s. The part of the CI log on
record ends with ``16 passed, 1 failed`` and does not name the failing
step. Runs 86 to 89 find the step and judge both levels of that RTL again.
The RTL and the layout of runs 82 and 83 are unchanged.

Bench build
-----------

The sign-off command builds the bench with Verilator at ``-O1``. Run 85
had stopped its bench, gate-level, mutants, power and IR checks on that
build. Each test of the bench is a task, and Verilator inlines every task,
so the one ``initial`` block that called all ten tests became one C++
function of about 350,000 lines in a 26 MB file. Built alone on this
machine by the command's sources run of commit d7c7a25, the compiler had
spent 20 minutes of CPU on that file, without ending, when the run was
stopped.

Commit bc5f964 runs each test in an ``initial`` block of its own, which
starts once the shared reset has ended. The largest function is then the
crossing test's, about 100,000 lines in a 7.5 MB file, and the bench's own
build and its twelve runs take 4.5 minutes. The compiler's largest process
held 2.3 GB during the sign-off runs below. The bench's runs are unchanged
(all twelve pass), and an unknown test name still fails.

Landing checks
--------------

Run 86 is ``.ci/run`` with an empty home folder in a fresh clone of commit
bc5f964, with 4 layout threads and 3 sign-off cores beside run 87. Sixteen
steps of seventeen passed in 52 minutes. The failing step is the sign-off
of the sources, whose bench check now passed in 831 s::

  PASS  bench        16 of 16 items passed, 831 s
  PASS  coverage     6 of 6 items passed, 840 s
  FAIL  mutants      2 of 3 items passed, 1890 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The same failure, behind the slow bench build, is the likely cause of the
CI failure of commit d7c7a25. In control logic the check caught 17 of 20.
Four survivors over all modules are those of earlier RTL, which no input
shows at the ports (Iksan-BSA testbench, section Mutants). Survivor 26 is
new. It reads ``phase[i] == UPDATE_ISSUED`` as ``phase[i] == UPDATE`` in
the unique-update term of a CleanUnique entry, which changes the outcome
only for a snoop whose second stage meets the entry in the first cycle of
UPDATE_ISSUED. The bank serves a snoop of the line before the update, so
no lookup meets that cycle. A scratch copy of the latency run that sent
the snoop after COMP_ACK at every gap from 0 to 16 cycles, with one and
with eight reads ahead, passed on the RTL and on the mutant with logs the
same line for line. The bar stands open in ``signoff/pending``.

Sign-off
--------

Run 87 is ``signoff run -j 5 --record`` of the partition on commit
bc5f964, alone but for run 86, in the build of runs 82 and 83. It ended
SIGNOFF PASS with 27 checks passed in 2 hours 25 minutes::

  PASS  bench        15 of 15 items passed, 2648 s
  PASS  gatesim      24 of 24 items passed, 4997 s
  PASS  drc          3 of 3 items passed, 5737 s
  PASS  mutants      3 of 3 items passed, 6260 s
  SIGNOFF PASS bsa_acc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 88 is the top's ``signoff run -j 5 --record`` on commit d1a9aea,
which adds the pending row and documents to commit bc5f964, started after
run 87's verdict. ``make -C tb -j2 cases JOBS=2`` ran beside it at a lower
priority. It ended SIGNOFF OPEN in 58 minutes, with 28 checks passed and
the mutants check open on its pending row::

  PASS  bench        16 of 16 items passed, 1367 s
  PASS  gatesim      24 of 24 items passed, 2089 s
  PASS  drc          3 of 3 items passed, 3156 s
  OPEN  mutants      2 of 3 items passed, 3457 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN bsa (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both runs took under two and a half hours, against more than four and a
half for runs 84 and 85. The partition's run passed on its own bench, of
commit bc5f964, and the top's bench is the same (commit d1a9aea changes no
bench file). The top's static IR drop is 0.37% on VDD, 0.67% on VDDA and
0.76% on VSS (at most 1.9% each), the partition's 0.23% on VDDA and 0.25%
on VSS (at most 0.5%).

=============================  ==================  ==================  ==================  ==================
Figure                         Partition (run 76)  Partition (run 87)  Top (run 78)        Top (run 88)
=============================  ==================  ==================  ==================  ==================
RTL                            1b73a9b             6225148             1b73a9b             6225148
setup, SS                      +15.8 ps            +49.4 ps            +74.2 ps            +87.9 ps
hold, worst corner             +12.0 ps            +10.3 ps            +10.7 ps            +9.4 ps
mutants, all modules           28 of 30            29 of 30            26 of 30            25 of 30
mutants, control logic         14 of 20            15 of 20            17 of 20            17 of 20
power at the workload, TT      34.0 mW             33.6 mW             35.8 mW             35.4 mW
verdict                        PASS                PASS                PASS                OPEN
=============================  ==================  ==================  ==================  ==================

Broken copies and what was not run
----------------------------------

``make -C tb -j2 cases JOBS=2`` on the RTL of commit 6225148 caught 20 of
its 22 broken copies, the same 20 as on the RTL of commit 1b73a9b, once
``bench_snoop_entry_held.patch`` was remade for the RTL's new phase (it
did not apply as written). The two misses are those of the testbench
document.

The layout and ``make own-checks`` were not run again, since neither the
RTL nor the flow changed after runs 82 and 83. Run 89 is ``.ci/run`` with an empty home
folder in a fresh clone of commit 9e81f6f, which holds the pending row and
the remade patch. All 17 steps passed in 35 minutes, the sign-off of the
sources ending OPEN on the pending mutants row::

  OPEN  mutants      2 of 3 items passed, 1179 s
  17 passed, 0 failed
