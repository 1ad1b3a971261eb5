Faults of the RTL after the third sign-off
==========================================

After the sign-off of the RTL of commit 87def4a (runs 62 and 63), eleven
groups of faults were found in the RTL of commit 84a586a, which equals
that of commit be6aedf. None was caught by a bench run. Each got a test in
the bench that fails on that RTL, and each was mended. This record covers
the mends, the layouts of the mended RTL (runs 64 to 66 and 69) and the
sign-off runs from clean checkouts that failed (runs 67 and 68).

Faults and mends
----------------

=====  =========================================================  ==========  ================
Miss   Fault on the RTL of commit 84a586a                         Mend        Bench run
=====  =========================================================  ==========  ================
11     a WriteBack taken before its snoop or victim entry was      5a2d0f0     crossing, sets
       made, or in the cycle it was made, was not noted as
       crossing; a CR without data then lost the dirty line
12     an AC snoop left between the R and RACK of a CleanUnique    5a2d0f0     crossing
       answered at once
13     a read of a full set waited for a later SNP_INVALID of      8512724     order
       its set that waited behind a snoop of the read's own
       line: deadlock
14     a WriteBack crossing an AC snoop was not taken while reads  5a2d0f0     order
       held the general entries, so the snoop answer waited for
       home-agent completions
15     an AC snoop left between the B and WACK of a write that     5a2d0f0     crossing, sets
       crossed it before it was presented
16     fast-path snoops held past six cycles behind a snoop that   8512724,    latency
       waited for an AR, for W beats, or on a read entry after     3335818
       COMP_ACK
17     CleanUnique with ARLEN 1 refused; CD beats of a CR with     600cbb8,    regs, workload,
       Error and DataTransfer never taken; WriteBacks at           7917886,    resets, power
       8.53 GB/s; snoop answers held at ``cpu_rsp`` lost across a  906a5d1,
       partition reset; a stray completion counted twice;          05fda9f
       ``pwr_acc_idle`` falling for a cycle after a BIST; a
       register read across ``rst_n`` cleared
=====  =========================================================  ==========  ================

Commit 677d4b6 mends a further fault that the merged RTL showed in the
power run: an AR that moved up behind an issued AR head was not counted as
held in the next cycle, so a snoop of its line went ahead of it and a read
left out of ID order. Design review case S5 (the partition reset with
answers held) is added to the review table.

The third input of miss 16 was mended last. A SNP_SHARED of a line whose
read has sent COMP_ACK parked on the read's entry until the entry's tag
update had decided. When the RACKs of eight reads came on consecutive
cycles the update waited for its bank, and the snoop was answered after 14
cycles. Commit 3335818 answers such a snoop at once from the entry when
the line ends in S; the latency run then passes (1588 fast-path snoops,
worst 6 cycles).

Tests on the RTL of commit 84a586a
----------------------------------

With the tests of misses 11 to 16, ``make -C tb runs`` on the RTL of
commit 84a586a passed seven runs and failed five. The first ERROR of each:

=====================  ==================================================================
Run                    First ERROR line
=====================  ==================================================================
latency                cycle 18247: fast-path snoop tag 00000034: no SNP_RESP valid
                       within 6 cycles of its handshake
crossing               cycle 12308: AC snoop 0001 of line 0000065370 presented after the
                       R of its read (ID 2) and before its RACK
sets                   cycle 10865: AC snoop 1001 of line 00000deb60 presented after the
                       B of its write (ID 1) and before its WACK
order                  cycle 17646: 1 of 1 snoops beside 1 WriteBacks unanswered after
                       600 cycles while the home agent holds 24 completions
random seed 1          cycle 25236: AC snoop 1001 of line 0000005843 presented after the
                       B of its write (ID 9) and before its WACK
=====================  ==================================================================

The tests of miss 17 were each run alone on that RTL, in a scratch copy of
the bench that leaves CleanUnique out of the random traffic, since that
RTL refuses every CleanUnique with the line's length:

==================================  ========  ==================================================
Test                                Run       First failure on the RTL of commit 84a586a
==================================  ========  ==================================================
``clean_unique_line_length``        regs      ``R ID 4 line 0000013893 beat 0: RRESP 0010,
                                              expected 0000`` (cycle 25824)
``cr_error_with_data``              regs      ``SNP_RESP tag 0000005e line 000001388f: data is
                                              not the line's`` (cycle 26082), run on a scratch
                                              copy of the RTL that takes CleanUnique with
                                              ARLEN 1
``writeback_phases``                workload  ``WriteBack stream: 8.53 GB/s toward the home
                                              agent, below 12.8 GB/s``
``stray_completions_after_reset``   resets    PROTOCOL_ERRORS reads 2 instead of 1 after the
                                              first cycle after ``rst_n``
``bist_after_reset``                resets    ``pwr_acc_idle rose again 1 cycles after it
                                              fell``, with an AR taken in that cycle
``register_read_across_reset``      resets    ``cfg_ack rose while cfg_req is low``, and reads
                                              of 00000000
``answers_held_across_reset``       resets,   the RTL assertion ``a_credit_overflow``; with
                                    power     the error limit raised, 4 of the 8 later snoops
                                              unanswered (resets) and 8 of 8 (power)
==================================  ========  ==================================================

On the RTL of commit 2f9a6f5 with the bench of commit a3044c4, eleven of
the twelve runs passed and the latency run failed on the third input of
miss 16; random seeds 4 to 18 and power seed 20 with ``+hold_cr_pct=100``
passed but random seed 15, a bench error that the testbench document
lists. On the RTL of commit 3335818 all twelve runs pass.

Layouts
-------

The first layout of the mended RTL (runs 64 and 65, commit 677d4b6) met
timing in the partition and missed it at the top by 208 ps on
``pwr_acc_idle``. The new boundary-empty term took the partition's
``home_req_valid`` and ``home_rsp_valid``, which leave the partition about
630 ps after the clock, through the clamps and into the output, against
the port's 600 ps budget::

  pwr_acc_idle (output)                 904.3 1112.4 -208.1 (VIOLATED)

Commit 05fda9f registers that term, with the credit pulses on their way
back counted too, and the top was laid out again (run 66).

=========================  ========================  ========================
Figure                     Runs 64 and 65            Runs 64 and 66
=========================  ========================  ========================
partition setup, SS        +37.9 ps                  +37.9 ps
partition hold             +11.6 ps                  +11.6 ps
top setup, SS              -206.0 ps                 +54.8 ps
top hold                   +13.0 ps                  +8.7 ps
flat setup, SS, func       -208.1 ps                 +57.5 ps
flat hold, FF              not run                   +7.4 ps (scan_shift)
boundary skew, worst pair  not run                   28.9 ps (limit 62.5)
=========================  ========================  ========================

``make targets TARGETS_STAGE=6_final`` on runs 64 and 66 passes five of
its six checks and fails utilization: the synthesized cells with the
macros fill 55.6% of the die, against 54% with a tolerance of one point.
The mends add about 1.3 points (the fourth W buffer beat and the third
upward data stage are most of it). The die was later derived again from
the mended RTL (run record "Die derived from the mended RTL; fourth
sign-off").

Sign-off
--------

Two whole runs were started from fresh clones and stopped on failures.

* Run 67, ``make signoff`` in a clone of commit de8c9e7 brought to commit
  25867c2 (pending rows for the latency run added): both levels rebuilt,
  and the partition's run failed its slack check in the scan_shift mode
  at all three corners, by 318 ps at SS::

    fail output_setup/scan_shift/SS: -0.31772 ns (at least 0), ctl_bist_start to sts_ready

  The BIST start of commit 7917886 reached ``sts_ready`` through ``run``
  without a flop, an input-to-output path that the scan_shift budgets
  leave no room for (flat timing of the partition alone had shown
  -364.3 ps in that mode). The run was stopped. Commit 2f9a6f5 registers
  the start at the partition's input and drops it when the ACE port may
  have taken an AR or AW in its cycle or the one before.

* Run 68, ``make signoff`` in a clone of commit 0755530: the partition was
  laid out again, and its run failed two checks that the partition of run 67
  had passed, then stood open on the latency run in its bench, gate-level
  and coverage checks::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ace_araddr[30]
    fail setup/func/SS: -0.003458 ns (at least 0), ace_acready to u_tbuf.phase[107]$_SDFFE_PP0P_/D; 4 of 37459 endpoints miss

  The slack path runs from ``ace_acready`` (700 ps input budget) through
  the AC offer of commit 5a2d0f0 into the entry phases, 440 ps of LVT
  logic. The input buffer of ``ace_araddr[30]`` was gone after hold
  repair, which had put a hold buffer on the port's net beside a direct
  load. Size, placement, structure, grid, design, crossings, equivalence,
  parasitics, corners, LVS, macros, RTL, DRC, routing, power and IR
  passed. The run was stopped once commit 3335818 had mended miss 16.

* Run 69: the partition of commit 3335818 laid out on 6 threads, then
  ``signoff run signoff/bsa_acc.toml --only slack,electrical``: both
  pass, setup +37.7 ps and hold +10.9 ps, every port buffered.

The mended RTL was signed off at commit 1b73a9b, which also removes a
spare register of the AC output slice, on a die derived again from its
synthesized area (run record "Die derived from the mended RTL; fourth
sign-off").
