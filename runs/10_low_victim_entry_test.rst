A victim in a low entry, and two bench corrections withdrawn
============================================================

After the sign-off from a clean checkout, the partition's mutants check
still met both bars with no margin (26 of 30 and 14 of 20). One survivor,
mutant 22, had been judged out of reach without a try, and two seed runs
outside the bench's twelve failed on bench errors (misses 8 and 9 of the
testbench document). This record covers the test that catches mutant 22
and the two corrections that were tried for the misses and withdrawn. The
RTL and the layout did not change; the test is commit 6a53fb6.

Mutant 22
---------

In the mutated netlist the CD decode of transient entry 3 compares the
CD's entry number with 1 (``rtl/bsa_tbuf.sv:246: bit 1 of a constant
inverted in 'index == ENTRY_BITS'(i)', in the logic of u_tbuf.cd_hit``), so
only a victim with CD data in entry 1 or 3 shows it. The ACE port takes an
AR only while five general entries are free, which keeps the victims of
reads at entry 4 and above, but a read that retries takes its victim entry
with one entry free. The sets run now holds entries 0 to 3 with four reads
whose completions wait, puts eight reads and a ninth that must retry into
one set, and fills the entries from 27 down with slow victims. Once the
four reads finish, the first of the eight gets its data, the cluster
stores into its line, and the retry evicts that line into entry 3::

    NOTE 13333.175 ns cycle 10666: the retry's victim was written back from entry 3

``tests/cases/bench_victim_cd_low_entry.patch`` puts the fault into the
RTL. The bench of commit 866e540 passed it in the sets run; the new sets
run fails on it, as on the mutant::

    ERROR 25399.375 ns cycle 20319: timeout waiting for a retry's victim in a low entry (cluster 1 home 1 scoreboard 0)

Corrections tried and withdrawn
-------------------------------

For miss 8 (power seed 20 with ``+hold_cr_pct=100``, a fast-path snoop
that waited for an Evict of its line accepted one cycle earlier), the
monitor exempted from the six-cycle bound a snoop that found an AR or AW of
its line not yet looked up. The ports do not show the lookup, so the
exemption took an access as not looked up until its request, an R beat or
its B appeared. For miss 9 (random seed 9, a read looked up ahead of an
Evict of another line of its set), the scoreboard made an eviction optional
where a read may have been looked up ahead of a write or snoop that freed a
way in its set. Each was judged by the lock, design, bench, coverage and
mutants checks:

=============================  ============  ============  ============  ============
Bench                          Partition,    Partition,    Top, all      Top,
                               all           control                     control
=============================  ============  ============  ============  ============
commit 866e540 (runs 48, 49)   26 of 30      14 of 20      26 of 30      20 of 20
new test, both corrections     27 of 30      13 of 20      not run       not run
new test, optional evictions   27 of 30      14 of 20      26 of 30      19 of 20
new test alone (runs 50, 51)   27 of 30      14 of 20      26 of 30      20 of 20
=============================  ============  ============  ============  ============

With the exemption, partition mutant 90 (the snoop queue's ``older`` bit
set instead of cleared) survived: the power run catches it on the bound,
and its late answers met such an access. With the optional evictions, top
mutant 103 (``status_next[i] == SLOT_PARK`` stuck at 0 in the snoop queue)
survived, which random seed 3 catches without them. Both corrections reach
further than the interface specification's words, so both were withdrawn,
and misses 8 and 9 stay open. The new test alone catches mutant 22 and
loses no mutant.

Seed runs
---------

With the bench of commit 6a53fb6, the power run with ``+hold_cr_pct=100``
passes for seeds 1 to 24 except 20, and the random run for seeds 4 to 12
except 9, 11 and 12. Seeds 11 and 12 had not been run before and fail the
same way with the bench of commit 866e540: seed 11 on the six-cycle bound
(snoop 0x55 at cycle 6058) and seed 12 on an eviction from a set with a
free way at cycle 4507, the order of miss 9.

A probe of seed 11, a scratch copy of the bench that printed the RTL's
snoop queue, crossing resolver, transient buffer and tag bank signals in
every cycle, found a fault of the RTL. Snoop 0x55 (bank 1, set 0x35) was
accepted at cycle 6052 with ``cpu_rsp`` free, no other snoop in the three
cycles before and three snoops on the AC path. At 6054 both buffered words
of bank 1's first SRAM held other sets (0x2c and 0x0a) while an update of
set 0x51 decided, so ``bank_ready[1]`` was low and the snoop was taken at
6055, and its SNP_RESP was valid at 6059, seven cycles after the handshake.
The interface specification (section Snoops from the home agent) counts no
tag SRAM access of another operation as contention, so this breaks the
bound; it is design review case F2, open, with a row in
``signoff/pending``. The same run met a bank that was not ready in 17
cycles, for 13 snoops, of which only three were classified.

``make -C tb cases`` catches 18 of its 19 broken copies of the RTL with
the new bench. The first ERROR line of each of the 16 older patches is that
of the bench of commit 866e540, but for the cycles of
``bench_victim_cr_entry.patch``, and ``bench_fast_late_entries_full.patch``
still passes the order and power runs. The two patches written against the
withdrawn corrections stay as cases of the checks as they stand.

The gate-level bench check (``signoff run --only gatesim``) then passed on
the new bench at both levels, with the routed netlists of runs 46 and 47::

    PASS  gatesim      24 of 24 items passed, 1252 s
    PASS  gatesim      24 of 24 items passed, 512 s

Not run: the whole sign-off of either level on the new bench. Of the
checks not run on it, only the power check reads the testbench, and only
its workload run, which did not change.
