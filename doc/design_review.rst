Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is
a failing case that they worked through, with its severity, the fix that
the specification now carries, and the test or run that covers it. Cases
S1 to S5 come from a second review of the plan; each held for the plan as
reviewed and is now answered in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two allocations to one set in consecutive cycles read the same word,
       take the same free way, and the second whole-word write erases the
       first line, so a later snoop to it misses.
     - high
     - An operation whose set is between another's read and write takes the
       new word by bypass into its compare stage, or waits.
     - tag pipeline model; bench runs ``sets`` and ``crossing``
   * - R2
     - On the single-port tag SRAM a waiting write pushes a fast-path snoop's
       read to a later cycle and its answer past six cycles.
     - high
     - Snoop reads have priority; a losing write waits in a one-word write
       buffer per SRAM that later reads of its set are served from.
     - bench run ``latency`` (six-cycle assertion under write traffic);
       ``FIGURE tag_ops_per_bank_cycle`` of run ``workload``; a backlog of
       two writes delayed a snoop until the fix of F2
   * - R3
     - A snoop between pipeline edges 2 and 4 has no entry yet, so an AW
       WriteBack or AR CleanUnique to its line matches nothing and the home
       agent receives the dirty line twice.
     - high
     - Snoops in flight take part in the AR and AW match; a snoop matches
       again at edge 3 against entries allocated after its first match.
     - message and tag pipeline models; bench run ``crossing`` (same cycle
       and one cycle apart)
   * - R4
     - A bypassing R line of one ID overtakes a line of the same ID that
       waits in the data buffer SRAM.
     - medium
     - A line bypasses only when no line of that channel is queued; a
       staging register holds an arriving line while the SRAM reads.
     - bench run ``order`` (R back-pressure, same-ID reads)
   * - R5
     - With ready registered on both sides of the level boundary, transfers
       launched in the two cycles after a stall are dropped or taken twice.
     - medium
     - Credit flow control and 4-entry receive FIFOs on every boundary
       channel.
     - bench run ``backpressure`` (every transfer counted)
   * - R6
     - Isolation rises while a snoop is inside the partition; its answer is
       clamped away and the home agent waits for ever. The same happens
       when ``pwr_acc_rst_n`` is asserted alone.
     - high
     - Power-down handshake: ``pwr_acc_stop``, local answers once the shadow
       tag is empty and no entry is in use, ``pwr_acc_idle`` only when no
       snoop is inside (and, by S5, no partition beat waits in the CPU
       port); ``pwr_acc_rst_n`` is ignored unless idle.
     - bench run ``power``; four-state power-down and power-up simulation
       on the routed netlists (``make power-sim NETLIST=...``): every
       clamp holds its value and all 466 snoops, the 4 in flight at
       ``pwr_acc_stop`` among them, are answered once
   * - R7
     - A snoop that matches an entry waiting for ``cpu_dat`` is ambiguous:
       waiting deadlocks one home order and answering at once breaks the
       other.
     - high
     - COMP_ACK on ``cpu_rsp`` after each completion; the home agent sends
       no snoop to the line between data and acknowledge; a snoop that
       meets an entry without data is ordered ahead of it.
     - message model (both orders); bench run ``crossing``
   * - R8
     - ``pwr_iso_en`` and ``scan_en`` held constant in every mode leave the
       600 ps path through the clamp tree untimed.
     - medium
     - ``pwr_iso_en`` is free in ``func`` and ``scan_en`` in ``scan_shift``.
     - sign-off timing in every mode; ``signoff run --early`` in CI
   * - R9
     - A BIST started during traffic rewrites the tag SRAMs, and the shadow
       tag reads empty while the cluster holds dirty lines.
     - medium
     - BIST starts only while idle, and the tags are cleared after it.
     - bench run ``power`` (start refused while busy); BIST simulation on
       the routed netlists (``make bist-sim NETLIST=...``), all ten SRAMs
       pass and a start while busy is refused
   * - R10
     - ``rst_n`` alone clears the CPU port while the partition keeps a
       request that was handed across.
     - medium
     - ``rst_n`` resets the partition too, and may only be asserted while
       the home agent and the cluster are idle.
     - bench run ``resets``
   * - R11
     - The tag row with the data macros in it was 223.8 um wide in a 224 um
       die, with 10 um channels whose rows get no taps.
     - high
     - Data macros in the band north of the tags; 14 um bank channels; a
       190 um row.
     - floorplan run; floorplan check script in CI
   * - R12
     - An IR split of 0.8% and 1.6% does not fit the top's grid fed from
       single points; sign-off also adds the SRAM figure to the SRAM's own
       internal power.
     - medium
     - 0.5% in the partition and 1.9% in the top, several source points per
       bump, SRAM Liberty copies without internal power for power runs.
     - sign-off ``ir`` at both levels: partition VDDA 0.42%, VSS 0.46%; top
       VDD 0.46%, VDDA 0.89%, VSS 0.58% (runs 43 and 45 of the run table)
   * - S1
     - A snoop crosses a WriteBack whose data the agent already holds: the
       home agent ordered the snoop first, so answering by AC snoop passes
       an old value and the queued WriteBack later overwrites the CPU's
       store, while waiting for the WriteBack deadlocks.
     - high
     - The snoop is answered from the upward data buffer, the entry is
       cancelled, and its COMP is answered by WB_DATA without data.
     - message model; bench run ``crossing`` (memory checked after the
       CPU's later write and eviction)
   * - S2
     - A full shadow set, or clean lines that the cluster dropped silently:
       a read has no way, and after a flush the valid count never reaches
       zero, so ``pwr_acc_idle`` never rises.
     - high
     - Victim eviction by AC CleanInvalid with write-back of dirty data,
       and a sweep of every valid way after ``pwr_acc_stop``.
     - message model; bench runs ``sets`` and ``power``
   * - S3
     - Two agents each hold two reads of one ACE ID to lines A and B in
       opposite orders; same-ID ordering and the completion acknowledge
       deadlock both.
     - high
     - A read goes to the home agent only when every older read of its ID
       has its data.
     - bench run ``order``
   * - S4
     - The ACE outputs had no isolation clamps, so a cluster that is still
       powered sees false valids while VDDA is off, and the floorplan had
       no VDD place for clamps on the south edge.
     - high
     - The south strip is on VDD with its own rails; it holds the ACE port
       buffers and the ACE output clamps, and the power intent gives those
       ports a VDD driver supply.
     - floorplan check script; bench run ``power`` (clamp values)
   * - S5
     - The home agent holds ``cpu_rsp_ready`` low while snoop answers of
       the partition wait in the CPU port, and ``pwr_acc_rst_n`` is
       accepted. The partition's response sender restarts with all its
       credits while the CPU port still owes it credits for the held
       beats, so later answers overrun the CPU port's queue and are lost.
       A power cycle with ``cpu_rsp`` stalled meets the same fault, and the
       request channel's credits the same hazard.
     - high
     - ``pwr_acc_idle`` rises only when no request or response beat of the
       partition is on its way to the CPU port or waits there, so every
       credit is back before ``pwr_acc_rst_n`` can act.
     - bench runs ``resets`` and ``power`` (answers held across a
       partition reset and across a power cycle)

Faults found in simulation
--------------------------

The faults below were found after the review, by random seeds that the
bench does not use. F1 is fixed in the RTL at commit c7c6c39. F2 was found
after the first sign-off and is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The four snoop entries hold snoops whose AC snoops wait for CR
       responses, and the cluster holds the oldest CR response until the B
       of its own WriteBack of that line, as the interface allows. Both
       places of the ACE port's AW FIFO are taken, its head by a WriteBack
       or Evict ordered behind a snoop of its line that waits for a snoop
       entry, so ``ace_awready`` stays low and the cluster's WriteBack
       never reaches the port. Nothing moves again.
     - high
     - A WriteBack or Evict at the head of the AW FIFO is looked up ahead
       of a queued snoop of its line that has sent no AC snoop yet, so that
       the snoop meets the write's entry or finds the line in I, outcomes
       that the interface already states (commit c7c6c39). The pipeline
       model passes with the new rule.
     - ``make -C tb run TEST=power SEED=6``, which timed out in the cluster
       flush before the fix; power seeds 1 to 30 pass
   * - F2
     - The two buffered words of one tag SRAM hold other sets while an
       update of a third set decides, so the bank takes no operation in that
       cycle (Coherence core, section Tag bank pipeline). A fast-path snoop
       of that bank is then taken one cycle late and answered seven cycles
       after its handshake, with no contention as the interface
       specification defines it (section Snoops from the home agent). This
       is the case of R2 with a backlog of two writes.
     - medium
     - Reads other than snoop reads leave one buffered word free for the
       decision that follows them, so each SRAM holds at most one unwritten
       word after such a read, and a snoop read waits only within three
       cycles of another snoop read of its bank, which the interface counts
       as contention. The pipeline model passes with the rule.
     - bench run ``latency`` (rounds of fills and Evicts of one bank
       beside a fast-path snoop), which fails on
       ``tests/cases/bench_fast_late_full_buffers.patch`` (the old rule);
       random seed 11, in which a snoop found its bank not ready 14 times
       with no snoop read of that bank in the three cycles before, and 0
       times with the fix (run record "A snoop that waited for the tag
       write buffer")
