Faults of the RTL after the fourth sign-off
===========================================

Three faults were found in the RTL of commit 1b73a9b, as laid out and
signed off (runs 74 to 78). Each is a further case of a rule whose earlier
mend left it open. Commit 6225148 mends all three, and both levels were
laid out and signed off again from it.

Faults and mends
----------------

AC snoop of a victim eviction before RACK. A CleanUnique of a line in U,
which the cluster may hold SharedClean after a silent downgrade, is
answered at once. Its way stayed U while the entry waited for RACK, and
victim choice takes any way in S or U that no snoop pins, so a read of
another line of the full set sent AC CleanInvalid of the line between the
R and the RACK. The lookup of such a CleanUnique now writes RU, which no
victim choice takes, and the entry writes U back by an update after RACK.

AC snoop between B and WACK. After a write crosses an AC ReadShared the
line stays in S. The snoop entry was freed with its SNP_RESP while the
write still waited for WACK, so a later SNP_INVALID of the line, or a victim
eviction, sent an AC snoop of the line before the WACK. A snoop entry that
a write crossed now stays, in a new phase after its answer, until that
write's WACK. It keeps its pin on the way and parks later snoops of the
line.

Fast-path snoop after COMP_ACK. A snoop that arrived after the COMP_ACK of
a CleanUnique parked on the entry until its tag update had decided. Updates
are offered for the lowest ready entry and taken only in cycles without a
cluster lookup, so a SNP_SHARED of a line that a SNP_INVALID had left in I
was answered 15 to 17 cycles after its handshake. The resolver now parks a
snoop on a CleanUnique entry after COMP_ACK (or after the RACK of one
answered at once) only where the tag holds the line. Where the lookup finds
I the snoop is answered at once with shared=0.

Tests
-----

The bench's new tests (Iksan-BSA testbench, runs crossing, sets and
latency) each fail on the RTL of commit 736d828, which is the RTL of commit
1b73a9b::

  crossing  cycle 16710: AC snoop 1001 of line 000007284a presented after the B of its write (ID 1) and before its WACK
            cycle 16835: AC snoop 1001 of line 0000072c4f presented after the B of its write (ID 1) and before its WACK
            cycle 17039: AC snoop 1001 of line 00001771f0 presented after the B of its write (ID 1) and before its WACK
            cycle 17384: AC snoop 1001 of line 00001771f6 presented after the B of its write (ID 1) and before its WACK
  sets      cycle 15071: eviction of line 000015e3d1 after the R of its CleanUnique answered at once (ID 9) and before its RACK
  latency   cycle 19659: fast-path snoop tag 00000039: no SNP_RESP valid within 6 cycles of its handshake
            cycle 19829: fast-path snoop tag 0000003b: no SNP_RESP valid within 6 cycles of its handshake

With those tests left out, the three runs pass on that RTL. On the RTL of
commit 6225148 all twelve runs pass with them (``make -C tb runs``), and so
do random seeds 4 to 18 but 15, whose bench error is unchanged, and power
seed 20 with ``+hold_cr_pct=100``. The reference model's new rule, that no
eviction takes the line of a CleanUnique answered at once between its R
and RACK, has a test that a bad input fails. ``make -C tb cases`` was not
run on this RTL.

Layout
------

Run 81 laid out the partition from the mended RTL with the new snoop entry
phase placed before the leaving phase in the phase encoding, which changed
the codes of the leaving phase. The flow's final report missed setup by
6.8 ps on three endpoints, all from ``ace_acready`` through the AC offer
into the entry phase registers::

  Startpoint: ace_acready (input port clocked by clk)
  Endpoint: u_tbuf.phase[131]$_SDFFE_PP0P_
                              -6.8   slack (VIOLATED)

It also showed max slew misses of up to 18.2 ps on the snoop queue's
address register. Commit 6225148 puts the new phase last, so every earlier
phase keeps its code. Runs 82 and 83 laid out both levels of that commit
(``make final-bsa NUM_CORES=8``):

=========================  ====================  ====================  ====================
Figure                     Partition (run 81)    Partition (run 82)    Top (run 83)
=========================  ====================  ====================  ====================
setup, SS                  -6.8 ps               +46.6 ps              +84.5 ps
hold                       +5.2 ps               +11.3 ps              +10.3 ps
slew and capacitance       18.2 ps over          met                   met
global route overflow      2,224                 434                   0
router violations          0                     0                     0
=========================  ====================  ====================  ====================

``make own-checks`` on the routed netlists of runs 82 and 83 passed every
check: flat timing (setup +56.6 ps at SS, hold +11.3 ps at FF), boundary
clock skew (means 1.9 ps apart at SS and 8.0 ps at FF, worst pair 24.8 ps), the layout targets (53.9% at the start,
62.9% as placed), all eight scan chains, and the power, reset and BIST
simulations.

Sign-off
--------

Runs 84 and 85 judge the layout of runs 82 and 83 with ``signoff run -j 5
--record``, one level each, the top's started 22 minutes after the
partition's. About four and a half hours into each run, every check that
had ended had passed: at the partition lock, size, placement, structure,
design, grid, crossings, LVS, equivalence, RTL, electrical, parasitics,
slack, corners, macros, exceptions, constraint, clocks, SDC and power, and
at the top the same but power, with routing and coverage. The bench,
gate-level, mutants, DRC and IR checks, the partition's routing and
coverage, and the top's power and level checks had not ended when this
record was written.

The top's run then ended SIGNOFF FAIL, with 22 checks passed (setup
+87.9 ps, hold +9.4 ps)::

  ERROR bench        0 of 1 items passed, 10703 s
          error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR gatesim      0 of 2 items passed, 9898 s
  ERROR mutants      1 of 2 items passed, 14542 s
  ERROR power        0 of 1 items passed, 4999 s
  ERROR ir           0 of 1 items passed, 4999 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail bsa_acc: no run of its own has judged this GDS; see 'signoff help levels'
  ERROR goals        0 of 3 items passed, 0 s

Each of the five stopped checks waited for a build of the bench or of a
netlist with the bench, which had not finished in the command's time-out.
The goals check then found no bench figures, and the level check ran while
the partition's run was still going. No check failed on a figure of the
design. The slow build was later traced to the bench itself, whose tests
compiled into one C++ function (run record "Bench build and the fifth
sign-off"). Run 84 was stopped before its verdict.
