The partition's equivalence proof in the landing checks
=======================================================

The landing checks of commit d02dd35 (RTL and layout of commit 1b73a9b)
failed one step of sixteen in CI, after 4011 s: "partition netlist equal to
the rtl" (``make prove-bsa_acc``). The equivalence checker answered
INCONCLUSIVE: the search for a relation between the registers used up its
share of the 900 s budget at 774 s and found none. Every other step passed. Neither the RTL nor the layout is
changed by what follows; both levels stay signed off (runs 76 and 78).

Cause
-----

The same step was run again on a layout of commit 1b73a9b built in a clean
checkout, with the same answer. The findings that synthesis writes beside
the RTL reference name an unknown value of the RTL: the output of the
upward stage of ``bsa_dbuf`` (``u_dbuf.u_up_stage.out_data``). The stage
``bsa_dbuf_stage`` holds three entries and reads them through a two-bit
pointer; synthesis warns that the read can pass the end of the array,
where simulation gives an unknown and a netlist any value. The pointer
wraps at 2, so the fourth value is never read.

The job treated every unknown of the reference as a free value. Given as
a value that the netlist may fill as it likes, the same job on the same
placed netlist answered EQUIVALENT in 23 s at 3 threads. With free values,
jobs of 3600 s at 8 and at 4 threads had given no answer after 2000 s and
were stopped.

Change
------

Commit 0c086ef has the proof treat an unknown of the reference as free to
the netlist only where the reference's findings name one, and print them.
So that the proof is seen to fail on a bad input, the same job also runs
on the placed netlist with its first output buffer made an inverter, and
passes only when the checker answers NOT EQUIVALENT; commit 3cc47c8 adds
that case (``make prove-fault-bsa_acc``) to the landing checks. A first
try of the case changed the netlist's first AND gate into an OR gate: the
checker named points that differ but answered INCONCLUSIVE after 900 s, so
a fault deep in the logic can end the proof without a counterexample.

Runs
----

=====================================  ======================  ===========
Run                                    Answer                  Time
=====================================  ======================  ===========
proof, unknowns free (CI)              INCONCLUSIVE            774 s of 900
proof, unknowns free, clean checkout   INCONCLUSIVE            900 s budget
proof, unknowns free, 3600 s budget    none, stopped           2000 s
proof, unknowns as don't care          EQUIVALENT              23 s
AND gate made an OR                    INCONCLUSIVE            900 s
output buffer made an inverter         NOT EQUIVALENT          under 60 s
=====================================  ======================  ===========

The landing checks, run in full by ``.ci/run`` with an empty home folder in
a fresh clone of commit 3cc47c8 (run 80), passed 17 of 17 steps in 52
minutes on 15 cores; the sign-off of the sources took 25 minutes of them
in its bench check. The partition's proof answered EQUIVALENT and its
fault case NOT EQUIVALENT.
