Sign-off from a clean checkout
==============================

The whole sign-off runs of the run record "Partition grid and sign-off of
the F1 change" were made one step at a time on a working tree. This run
makes them with the single command that the README gives, on a fresh clone
of commit d1945a2 with an empty build folder::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"

The target builds both levels from synthesis to GDS, with the partition's
views between them, runs the sign-off command on the partition and then on
the top, and then the own checks and the hand-off views. Other runs shared
the machine for most of the time.

Layout
------

Both levels were built in 10 minutes (11:26 to 11:37). Every figure of the
flow's own reports equals that of runs 41 and 42, which were built from the
same inputs on another machine at the same thread count:

===========================  ==================  ==================
Item                         Runs 41 and 42      This run
===========================  ==================  ==================
partition setup, SS (ps)     +6.6                +6.6
partition hold, FF (ps)      +9.9                +9.9
partition overflow           4,123               4,123
top setup, SS (ps)           +29.4               +29.4
top hold, FF (ps)            +12.4               +12.4
===========================  ==================  ==================

Sign-off runs
-------------

``signoff run --record -j 8 signoff/bsa_acc.toml`` ended SIGNOFF PASS in
146 minutes, of which the constraint audit took most; it is longer than the
119 minutes of run 43 because other runs shared the machine::

    PASS  ir           2 of 2 items passed, 3514 s
    PASS  mutants      3 of 3 items passed, 3886 s
    PASS  sdc          20 of 20 items passed, 8770 s
    figures: ... cell_area_um2=15195 ... power_mw=37.44 period_ns=1.25 setup_slack_ns=0.020162 hold_slack_ns=0.009357 ...
    SIGNOFF PASS bsa_acc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run --record -j 8 signoff/bsa.toml`` then ended SIGNOFF PASS in
70 minutes, its level check reading the partition's result of this run::

    PASS  drc          3 of 3 items passed, 4144 s
    PASS  mutants      3 of 3 items passed, 4172 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=1305.3 ... power_mw=39.78 period_ns=1.25 setup_slack_ns=0.04032 hold_slack_ns=0.011738 ...
    SIGNOFF PASS bsa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  =====================  =====================
Figure                             Runs 43 and 45         This run
=================================  =====================  =====================
partition setup at SS (ps)         +20.2                  +20.2
partition hold at FF (ps)          +9.4                   +9.4
partition drop VDDA / VSS          0.42% / 0.46%          0.42% / 0.46%
partition power, TT                37.4 mW                37.4 mW
partition mutants, all / control   26 of 30 / 14 of 20    26 of 30 / 14 of 20
partition lines / branches         100% / 99.89%          100% / 99.89%
top setup at SS (ps)               +40.3                  +40.3
top hold at FF (ps)                +11.7                  +11.7
top drop VDD / VDDA / VSS          0.46 / 0.89 / 0.58%    0.46 / 0.89 / 0.58%
top power with the partition, TT   39.8 mW                39.8 mW
top mutants, all / control         26 of 30 / 20 of 20    26 of 30 / 20 of 20
top lines / branches               100% / 99.81%          100% / 99.81%
=================================  =====================  =====================

The recorded figures equal those of runs 43 and 45, so ``runs/signoff.csv``
did not change. The top's bench check took 40.0 s of simulation for the
twelve runs (39.96 s), the partition's 37.9 s, with other runs on the
machine; the sign-off command's guide asks for under 40 s together.

Own checks and views
--------------------

``make own-checks`` then passed on the routed netlists with the figures of
run record "Partition grid and sign-off of the F1 change": flat setup
+6.6 ps at SS, hold +4.5 ps at SS (``acc_off``) and +4.8 ps at FF
(``scan_shift``); boundary clock means 29.9 ps (SS) and 9.5 ps (FF) apart,
with a worst pair of 54.6 ps against 62.5; 6 of 6 layout targets; 16 of 16
scan checks, the longest chain 2,854 flops; 14 of 14 power-down checks, 5
of 5 reset checks and 9 of 9 BIST checks. ``make views`` then wrote the
hand-off folder with the IR reports of both levels from this run. The
command ended with status 0 at 15:19, 3 hours and 53 minutes after it
started::

    PASS boundary skew -54.6 ps is within the limit of 62.5 ps
    PASS utilization: 63.9% as placed (16702 um2 of cells, 14348 um2 of macros, core 48584 um2), 54.4% at the start from the synthesized netlists
    PASS  466 snoops answered once each with their tag, SNP_RESP as expected (0 open)
    PASS  BIST after the handshake: BIST_DONE 1 BIST_PASS 1 BIST_BUSY 0 BIST_FAIL 00000000 after 2592 cycles

Also run
--------

On commit d1945a2, ``make model`` checked the message model (778,991 states in 52 s), the
message model with two ways (1,419,972 states in 79 s) and the tag
pipeline model (831,604 states in 112 s), with no error found, and ``make
-C model/murphi faults`` found each of the 11 faults that it names, with
the error that it expects. Not run: ``.ci/run`` on this commit, whose last
landing checks passed at commit b33faf5 with the same design and bench.
