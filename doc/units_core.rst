Coherence core
==============

The coherence core of ``bsa_acc`` looks up and updates the shadow tag, keeps
the transient entries of lines in flight, and orders a CPU snoop against the
cluster's own transactions on the same line. It consists of the snoop queue
``bsa_snoop_queue``, four tag banks ``bsa_tag_bank``, the transient buffer
``bsa_tbuf``, the crossing resolver ``bsa_xres`` and the channel engines
``bsa_transfer``. The per-entry state machines are part of the transient
buffer, next to the entry storage. The resolver issues every operation into
the banks and decides what a snoop does.

Tag bank pipeline
-----------------

A bank holds 256 sets of 8 ways in two single-port 256x128 SRAMs, ways 0 to
3 in ``u_ram[0]`` and 4 to 7 in ``u_ram[1]``. A way is 32 bits: the tag
(address bits 43 to 16) in bits 31 to 4, the shadow state in bits 3 to 1
and even parity over both in bit 0. Every operation reads the whole set
from both SRAMs and may write back one way. An update rewrites the word
that contains the changed way, because the SRAMs have no write mask.

=====  ===============================================================  ================
Stage  Work                                                             Registered at
=====  ===============================================================  ================
S1     the resolver picks one operation for the bank; the SRAMs read     edge 2 of a snoop
       the set, or write the buffered words
S2     SRAM data, with a buffered word of the same set in its place;    edge 3
       tag compare, state and parity of every way, pinned ways
S3     the write loaded at the last edge replaces its way; way choice,   edge 4
       decision, new word into the write buffer
=====  ===============================================================  ================

Each SRAM has a write buffer of two words. A decision loads the newer word,
and a buffered word of another set that has not been written moves to the
older word (the spill word). Buffered words are written, the spill word
first, in cycles in which no read takes the port. A snoop read takes the
port unless both words of one SRAM hold other sets than the operation
deciding in that cycle, because that decision could then replace an
unwritten word. Every other read leaves one word free for the decision that
follows it. It waits while an operation is deciding and either SRAM holds
a word of another set, and, with no operation deciding, while either SRAM
holds two words. After a read other than a snoop's, each SRAM therefore
holds at most one unwritten word at the next edge, and a snoop read waits
only within three cycles of another snoop read of its bank. A write that
loses the port waits in the buffer. A bank with an operation waiting
performs an access in every cycle (``TAG_ACCESSES`` equals
``TAG_WAITING``), because a read waits only while a word is buffered.

Two operations on one set never read stale words. An operation in S2 takes
the buffered word of its set (the newer one first) instead of the SRAM
data, and an operation in S3 replaces the way that the operation just ahead
of it wrote at the last edge. Operations of one set can therefore follow
each other in every cycle, and two allocations of one set never take the
same way.

The bank reports, with each decision, whether the operation's line was hit
and in which state, the way chosen, whether a victim was taken with its tag
and state, whether a read found no way, and the number of valid ways with a
parity error. It clears all 256 sets after reset and after BIST (256
cycles), and reports ready only then.

Shadow states
~~~~~~~~~~~~~

=====  ========  ==================================================================
State  Encoding  Meaning
=====  ========  ==================================================================
I      000       not held
S      001       shared copy
R      010       way allocated to a read whose data has not arrived; snoops treat
                 it as I, allocation does not take it
U      011       unique copy
C      101       shared copy with a CleanUnique outstanding; snoops treat it as S,
                 allocation does not take it as a victim
RS     110       line held in S with a read of it outstanding; snoops treat it as
                 S, allocation does not take it
RU     111       line held in U with a read of it outstanding; snoops treat it as
                 U, allocation does not take it
=====  ========  ==================================================================

The cluster may read a line that it still holds (ReadUnique from a shared
copy), so a read that hits keeps the line held until its update, and a
snoop in the meantime gets the AC snoop that the held state calls for.
``VALID_LINES`` counts ways in S, U, C, RS and RU. A way with a parity error is not
hit, not free and not a victim, and is left unchanged; a lookup reports one
parity event for each such way. Parity is checked on every way whose state
is not I, and a write stores inverted parity while ``PARITY_INJECT`` is 1.

Operations
~~~~~~~~~~

================  ===========================================================================
Operation         Decision
================  ===========================================================================
snoop shared      U: S, RU: RS, with an AC ReadShared; otherwise no change
snoop invalid     S, U or C: I, RS or RU: R, with an AC CleanInvalid; otherwise no change
read              hit in S or U: RS or RU; else the lowest free way, else the round-robin
                  victim in S or U that is not pinned: tag and R; no way: the read
                  retries later
CleanUnique       S: C and a CLEAN_UNIQUE request; U, I or a miss: answered without request
write             hit: I
update            the read's way takes its final state S or U
unique update     C: U; any other state leaves the line as it is
sweep             the first valid way that is not pinned: I, as a victim
================  ===========================================================================

A snoop writes only when the resolver commits it.

Pinned ways
~~~~~~~~~~~

A way is pinned while its line must stay in the cluster for a snoop or a
read whose response has not yet left on ``cpu_rsp``. A read takes no victim
and a sweep takes no way that is pinned, but a pinned way is hit as usual.
Every pin is held in registers, and each bank compares its set and way
with the operation in S2 and registers the result with the S3 fields.

=================  =========================================  ==========================================
Pin                From                                       Until
=================  =========================================  ==========================================
snoop entry        its commit with AC ReadShared              the entry is freed by its SNP_RESP, or,
                                                              when a write crossed its ReadShared, by
                                                              that write's WACK
snoop queue slot   a decision that answers shared=1 while     the slot is freed
                   ``home_rsp`` is busy, or that waits for a
                   snoop entry
``home_rsp`` beat  a COMP_ACK, or a SNP_RESP with shared=1,   the credit of that beat
                   passed to the CPU port
snoop in S3        its decision                               the next edge
=================  =========================================  ==========================================

A beat is credited only once it has left on ``cpu_rsp``, so a line keeps
its way from the snoop's decision, or from the read's update, until the
home agent can have its answer. The CPU port may hold a beat for many
cycles, and an eviction chosen meanwhile would reach the cluster ahead of
that answer. Each pin starts before the one that it follows ends. The
pins of a snoop answered in S3 are registered at its decision, so for the
operation one cycle behind it the bank pins every way whose tag the snoop
matched. A snoop's pin takes its way from the S3 registers (the way whose
tag matched and whose state was not I) rather than from the way choice,
which keeps the pins off the decision paths. There are
``TB_SNOOP_RESERVE`` + ``SNOOP_QUEUE_DEPTH`` + ``CREDITS`` (12) pins. A read
that finds every way of a full set pinned or reserved retries.

Transient entries
-----------------

The buffer has ``TB_ENTRIES`` entries. The top ``TB_SNOOP_RESERVE`` (4) of
them are the snoop entries, each with its own upward data slot (slots 28 to
31); the others are general entries. An AR or AW is issued only while at
least ``TB_VICTIM_RESERVE`` + 1 (3) general entries are free, so two stay
for victim evictions. A read or a sweep reserves a victim entry and a data
slot when it is issued and gives them back at its decision if no victim is
taken. A read also reserves a line of the downward FIFO (32 at most).

The ACE port takes a new AR or AW (``ace_arready`` and ``ace_awready``
high) only while the requests that it already holds, with one more on each
channel, would all find room at issue. A read is counted as two general
entries, its own and the victim entry that it reserves, and as one data
slot and one downward line, and a write as one entry and one slot. An AW
that the cluster shows for a line with an AC snoop outstanding is also taken
while only that AW, and no further AR, finds room beyond the requests held,
because the cluster may hold the CR response until the B of that write. An
AR or AW that the port has taken is therefore not held back for room, except
by a retry, and a snoop that arrives after it can wait for it.

======================  ===================================================================
Kind                    Phases
======================  ===================================================================
read                    lookup, (retry), request, wait, delivered, ack, update, leaving
CleanUnique             lookup, request, wait, token, delivered, ack, update, leaving; or
                        lookup, token, delivered when answered without a request, and then
                        update in state U
WriteBack               lookup, W data, request, wait, WB data, WB out, WACK, leaving; B
                        leaves once the W beats are in. S, I, Evict or a crossed AC snoop:
                        B, WACK
victim                  held, AC, CR, CD or keep, request, wait, WB data, WB out, leaving
snoop                   AC, CR, CD or keep, data out; or respond when CR has no data; then
                        cross WACK after a ReadShared that a write crossed
======================  ===================================================================

=============  ===============================================================================
Phase          The entry waits for
=============  ===============================================================================
lookup         its decision in the tag bank
retry          a new lookup, for a read that found every way reserved or pinned
request        ``home_req``; a read also waits until every older read of its ARID has its
               line in the down FIFO
wait           its completion on ``home_dat``
token          its one-beat R answer to be placed in the down FIFO
delivered      RACK
ack            COMP_ACK on ``home_rsp``
update         its final state to be written into the tag bank
W data         its W beats
WB data        WB_DATA to be queued (with data) or sent (without, after a cancel)
WB out         the last beat of WB_DATA
WACK           WACK
leaving        the credit of the last ``home_rsp`` beat that names the entry, because the
               CPU port may still queue that COMP_ACK or WB_DATA while a new request
               with the same entry number overtakes it on ``cpu_req``
held           the decision of the read or sweep that reserved it
AC             AC, then the CR response
CD             the CD beats
keep           W beats of a crossing WriteBack, which stand in for missing CR data
respond        SNP_RESP without data
cross WACK     the WACK of the last write that crossed the entry's AC ReadShared
=============  ===============================================================================

COMP_ACK of a read is sent after RACK, and the update is issued once
COMP_ACK has been passed to the CPU port. Until the update the way stays
in R, RS, RU or C, which no victim choice takes, so no AC snoop of a victim
eviction reaches the cluster between R and RACK. A CleanUnique answered
without a request holds back a snoop of its line from its decision until
RACK, so that the snoop's AC snoop follows RACK. In state U its lookup also
writes RU, and the entry writes U back by an update after RACK, so that no
victim choice takes the way before RACK. After the update the
COMP_ACK beat pins the way until it is credited. A SNP_SHARED that the home
agent sends after COMP_ACK of a read whose line ends in S is answered at
once with shared=1 and writes nothing, although the way may still be in R,
RS or RU. Its answer pins the way whose tag matched, as for any snoop
answered shared. The resolver notes such an entry when the snoop moves into
S3, so a snoop that was in S2 when the COMP_ACK was passed on still parks.
A snoop after COMP_ACK of a CleanUnique, or after RACK of one answered at
once, parks on the entry only when the tag holds the line (C, RU or U); one
that finds the line in I, where a SNP_INVALID ordered ahead of the request
left it, is answered at once with shared=0. Any other snoop that the home
agent sends after COMP_ACK parks on the entry until its update has decided,
and then sees the final state. The entry
leaves with the update if the COMP_ACK beat has been credited by then, and
otherwise waits in the leaving phase. A read's ARID order is kept by a
predecessor pointer: an entry
waits for the youngest older read of its ARID that has not yet placed its
line in the down FIFO, both beats of it. B of a WriteBack leaves once its W
beats are in, and B responses leave in AW order.

The ACE port issues a WriteBack only once its W beats are in, so a crossing
WriteBack can still be in the port when the CR response arrives. A snoop or
victim entry whose line was in U therefore notes every WriteBack of its line
that the port accepts before the CR response. While the entry waits for AC
or CR it compares its line with the port's head and with the entry behind
it, when either is a WriteBack, since these can have been accepted before
the entry was made, and with the port's register of the last accepted AW in
the cycle after an AW transfer. That last compare also acts on a CR
response taken in that cycle, so an AW and a CR response in the same cycle
are ordered AW first. This order is exact while the port passes each CR
response on in the cycle after its transfer. A CR response held in the port
because the CD order FIFO is full also sees the AWs accepted while it
waits. A CR response without data then moves a noted entry to keep, where
it still counts as an outstanding AC snoop until the WriteBack is issued as
a crossing and its beats are kept for it. A CR response with Error is taken
as one without data, and its CD beats, when it also has DataTransfer, are
taken and dropped.

An AC snoop is passed to the port only in a cycle in which the port shows
no AC snoop or the cluster takes the one shown, so it is shown from the
next cycle and never waits in the port unseen. A write that crosses an
entry whose AC snoop has not yet been passed on gets its B at once, and the
AC snoop then waits for that write's WACK, because the cluster may see no
snoop of the line between B and WACK. A later crossing write of the line
takes the wait over. After an AC ReadShared the line stays in S, so a snoop
entry that a write crossed stays after its SNP_RESP, in cross WACK, until
that write's WACK. Its pin keeps the way from victim choice, and a later
snoop of the line parks on it.

Updates and retries are offered to the resolver from a register, and B
from another, so neither the pick among the entries nor the head of the
AW-order FIFO is on the issue paths. The cycle after one is taken offers
nothing, which gives the taken entry time to change its phase.

An entry that is leaving is matched by AR and AW but does not hold back a
snoop. CD data of a snoop entry goes to ``home_rsp`` directly, beat 0 from
a register once beat 1 is in, and leaves the single port of the up data
buffer to WriteBack, victim and kept data. Completion beats pass a four-beat
FIFO behind the credit receiver, because the CPU port drops a beat that
finds no credit and a CleanUnique answer holds the down FIFO input for two
cycles.

Crossing resolver
-----------------

The resolver drives three issue lanes into the banks: snoops, cluster
operations (AR, AW, sweep) and entry operations (updates and retries). A
bank takes one operation per cycle, a snoop first. The lanes' fields for
stages S2 and S3 are held in the resolver, since a bank never stalls an
operation once read.

=========================================  =====================================================
Rule                                       Action
=========================================  =====================================================
snoop order                                the oldest snoop that is ready is issued. Only a
                                           snoop that waits for a snoop entry, or one ready to
                                           issue, holds back the snoops behind it; one that
                                           waits for an AR or AW of its line or is parked on an
                                           entry does not
snoop of a line of which the port held an  the snoop waits until that AR or AW has left the
AR or AW before the snoop was accepted     port, the head or the entry behind it, unless the
                                           head is stuck behind an entry of its line or for
                                           lack of entries or slots, since those can wait on
                                           the home agent. A read whose COMP_ACK has been
                                           sent and an entry that is leaving do not.
snoop meets an entry that waits (W beats,  the snoop parks on that entry and is looked up again
CR, CD or kept W beats of a victim, a      when the entry has moved on
read with its data before its update, a
CleanUnique answered at once before its
RACK or its update, a snoop entry in
cross WACK)
SNP_SHARED meets a read whose COMP_ACK     SNP_RESP shared 1 at once, without an AC snoop and
has been passed to the CPU port and whose  without a write
line ends in S
snoop meets a WriteBack or victim entry    SNP_RESP with the entry's data, shared 0; the entry
with its data and no COMP                  is cancelled
snoop needs an AC snoop                    a snoop entry is taken and the state written; with no
                                           free snoop entry the snoop parks
AR on a line with an entry or a snoop in   waits at the head of its channel
the queue
AW on a line with an entry, or with a      waits at the head of its channel
snoop in the pipeline or at the issue
register
WriteBack or Evict held for a cycle, with  the snoop waits until the AW has been issued, so the
room, on a line with a snoop that waits    AW is looked up, or crosses, first. The snoop has
or is parked in the queue, and with no     changed nothing yet, and the cluster may hold an
entry other than one with an AC snoop      older CR until this B. A snoop that has parked on an
outstanding                                entry and waits to be issued again is passed only
                                           while a snoop that waits for a snoop entry holds it
                                           back
AR of a set with a SNP_INVALID of another  waits until that snoop has decided, also while it
line in the queue, accepted before the AR  waits for a snoop entry, so that the read sees the
                                           way that the snoop frees. A SNP_INVALID accepted
                                           after the AR does not hold it
AW on a line whose only entry has an AC    taken at once, B without request; W beats kept for
snoop outstanding, or waits in keep for    that entry if the line was in U, else dropped
the W beats of a WriteBack that has not
been issued
AR with an older AW head of its set that   waits until that AW has been issued, so that a
is not held by an entry                    WriteBack frees its way before the read chooses
AR or AW behind an allocation of its set   waits until that allocation has decided
AR or AW in the cycle after a victim       waits one cycle
entry was made
AR and AW of one line issued one cycle     the second waits one cycle
apart
=========================================  =====================================================

Each queue place counts the ARs that the port held when its snoop arrived,
the stuck ones included, and the count falls as they leave the port. A
SNP_INVALID holds back the AR head of its set only once its count is zero,
since the head is then younger than the snoop.

Two of these waits count the AW FIFO as it stood in the previous cycle.
In the cycle after an AW is issued, the AW that moves up to the head is not
yet counted as held, so a snoop of its line accepted in that cycle is
looked up ahead of it. An AR counts an AW as older by the cycle in which
each became a head, not by the cycle in which each was accepted. The
interface specification leaves both orders free (Crossings on one line).

The match of AR and AW against the entries and the snoop queue is
registered, so a head is issued only when its match was taken in the
previous cycle with the same head. The check against allocations in S2 and
S3 is registered in the same way, from the ops taken in the previous cycle
and those then in S2, and the head's line, kind and ID come from registers
of the previous cycle. The port keeps a head valid until it is taken, so a
head that was valid and not taken is still valid. The port offers an AW
head only once it has been the head for a cycle, so the resolver may issue
it in the first cycle of the offer. The sweep after a stop
waits for heads that were not valid in the previous cycle and for an empty
pipeline, in place of a compare with its set. The snoop's own match is registered at
its issue (edge 2). A victim entry made while the snoop is in S2 is found
by a compare with the victim's line, and one made by the decision just
ahead of the snoop by the hit of the way that the victim displaced. A snoop
therefore knows every entry of its line at its decision, and an AR or AW is
never looked up while a snoop of its line is between its issue and its
decision.

Snoop path timing
-----------------

=====  ============================================================
Edge   Register
=====  ============================================================
1      snoop queue entry (boundary register), and the oldest snoop to issue,
       picked from the next state of the queue
2      tag SRAM read; match against the transient entries
3      way compare, parity and state (S3 registers)
4      ``home_rsp`` beat register, through the credit sender
=====  ============================================================

A fast-path answer bypasses the queue's answer store when ``home_rsp`` has a
credit and no data line is half sent; otherwise it waits in the queue
entry, which is freed when the answer leaves.

Resources
---------

======================  ======  =================================================================
Resource                Count   Use
======================  ======  =================================================================
general entries         28      reads, CleanUniques, writes, victim evictions; 2 kept for victims
snoop entries           4       CPU snoops that need an AC snoop
upward slots            28 + 4  WriteBack and victim data; one slot for each snoop entry
downward lines          32      reserved by a read at issue, given back when its R line leaves
snoop queue             4       boundary FIFO of ``home_snp``, credits returned when freed
outstanding AC snoops   8       CR responses are matched to entries in AC order
======================  ======  =================================================================

Counts are for ``TB_ENTRIES`` = 32. Every wait of a snoop for a resource
depends only on the cluster or on the CPU port's credits, never on a
completion from the home agent. A request of the cluster that needs a
general entry waits for one, and reads keep theirs until their completions
arrive.
