Iksan-BSA interface
===================

Iksan-BSA joins one ACE accelerator cluster (MOESI) to the MESI home agent
of the CPU interconnect. This document specifies everything that is seen at
the block's ports and registers. The block is the top level ``bsa``; its
hardened partition ``bsa_acc`` has its own ports, listed at the end for
integration only.

Every channel is a valid/ready channel. A transfer takes place on a rising
edge of ``clk`` at which both valid and ready are high. A sender never
waits for ready before asserting valid, and keeps valid and the payload
unchanged until the transfer. Addresses on the CPU side are line addresses
(bits 43 to 6 of a byte address). A line is 64 bytes and moves as two
256-bit beats, bytes 0 to 31 first.

Ports
-----

Clocks, resets, power control and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
clk               in   1      main clock, 800 MHz
rst_n             in   1      synchronous reset of the ``clk`` logic, active low
cfg_clk           in   1      register port clock, 100 MHz, asynchronous to ``clk``
cfg_rst_n         in   1      synchronous reset of the ``cfg_clk`` logic, active low
pwr_acc_stop      in   1      request to stop the accelerator side before power-down
pwr_acc_idle      out  1      the accelerator side is stopped and empty (power-down)
pwr_iso_en        in   1      isolation enable, active high, clamps every VDDA output
pwr_acc_rst_n     in   1      synchronous reset of the accelerator side, active low
scan_en           in   1      scan shift enable
scan_in           in   8      scan chain inputs
scan_out          out  8      scan chain outputs
================  ===  =====  =====================================================

In the RTL the scan ports are tied off, and the chains are stitched in the
layout. ``scan_out`` carries the last flip-flop of each chain, a scan
flip-flop whose data input is tied low, so it is 0 from the first clock
edge with ``scan_en`` low and carries the chain while ``scan_en`` is high.
It is to be read only while ``scan_en`` is high.

CPU side (home agent)
~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
cpu_req_valid     out  1      request valid
cpu_req_ready     in   1      request ready
cpu_req_op        out  2      request opcode
cpu_req_addr      out  38     line address
cpu_req_id        out  6      transient entry number
cpu_snp_valid     in   1      snoop valid
cpu_snp_ready     out  1      snoop ready
cpu_snp_op        in   1      0 shared snoop, 1 invalidating snoop
cpu_snp_addr      in   38     line address
cpu_snp_id        in   8      snoop tag, returned in the response
cpu_rsp_valid     out  1      response valid
cpu_rsp_ready     in   1      response ready
cpu_rsp_kind      out  2      response kind
cpu_rsp_id        out  8      snoop tag, or entry number in bits 5 to 0
cpu_rsp_has_data  out  1      the response carries a line
cpu_rsp_shared    out  1      the agent keeps a shared copy
cpu_rsp_data      out  256    data beat
cpu_rsp_last      out  1      last beat of the response
cpu_dat_valid     in   1      completion valid
cpu_dat_ready     out  1      completion ready
cpu_dat_kind      in   2      completion kind
cpu_dat_id        in   6      transient entry number of the request
cpu_dat_data      in   256    data beat
cpu_dat_last      in   1      last beat of the completion
================  ===  =====  =====================================================

ACE port (accelerator cluster)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent is the interconnect side of the cluster's ACE master port.

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
ace_arvalid       in   1      read address valid
ace_arready       out  1      read address ready
ace_arid          in   6      read ID
ace_araddr        in   44     byte address
ace_arlen         in   8      beats minus one
ace_arsize        in   3      beat size
ace_arburst       in   2      burst type
ace_arlock        in   1      exclusive access
ace_arsnoop       in   4      read transaction type
ace_ardomain      in   2      shareability domain
ace_arbar         in   2      barrier
ace_awvalid       in   1      write address valid
ace_awready       out  1      write address ready
ace_awid          in   6      write ID
ace_awaddr        in   44     byte address
ace_awlen         in   8      beats minus one
ace_awsize        in   3      beat size
ace_awburst       in   2      burst type
ace_awlock        in   1      exclusive access
ace_awsnoop       in   3      write transaction type
ace_awdomain      in   2      shareability domain
ace_awbar         in   2      barrier
ace_wvalid        in   1      write data valid
ace_wready        out  1      write data ready
ace_wdata         in   256    write data
ace_wstrb         in   32     byte strobes
ace_wlast         in   1      last write beat
ace_rvalid        out  1      read data valid
ace_rready        in   1      read data ready
ace_rid           out  6      read ID
ace_rdata         out  256    read data
ace_rresp         out  4      read response
ace_rlast         out  1      last read beat
ace_bvalid        out  1      write response valid
ace_bready        in   1      write response ready
ace_bid           out  6      write ID
ace_bresp         out  2      write response
ace_acvalid       out  1      snoop address valid
ace_acready       in   1      snoop address ready
ace_acaddr        out  44     snoop byte address
ace_acsnoop       out  4      snoop type
ace_crvalid       in   1      snoop response valid
ace_crready       out  1      snoop response ready
ace_crresp        in   5      snoop response
ace_cdvalid       in   1      snoop data valid
ace_cdready       out  1      snoop data ready
ace_cddata        in   256    snoop data
ace_cdlast        in   1      last snoop data beat
ace_rack          in   1      read acknowledge
ace_wack          in   1      write acknowledge
================  ===  =====  =====================================================

Register port
~~~~~~~~~~~~~

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
cfg_req           in   1      access request, a level on ``cfg_clk``
cfg_ack           out  1      access acknowledge, a level on ``cfg_clk``
cfg_we            in   1      1 for a write
cfg_addr          in   6      register number (byte offset divided by 4)
cfg_wdata         in   32     write data
cfg_rdata         out  32     read data, valid while ``cfg_ack`` is high, 0 while it is low
================  ===  =====  =====================================================

Encodings
---------

==================  =====  ==============  =================================================
Field               Value  Name            Meaning
==================  =====  ==============  =================================================
cpu_req_op          0      RD_SHARED       read for a shared copy (grant S or E)
cpu_req_op          1      RD_UNIQUE       read for a unique copy (grant E or M)
cpu_req_op          2      CLEAN_UNIQUE    upgrade of a shared copy, no data (grant E)
cpu_req_op          3      WRITEBACK       write-back of a dirty line
cpu_snp_op          0      SNP_SHARED      the requester wants a shared copy
cpu_snp_op          1      SNP_INVALID     the requester wants a unique copy
cpu_rsp_kind        0      SNP_RESP        answer to a snoop
cpu_rsp_kind        1      COMP_ACK        acknowledge of a completion
cpu_rsp_kind        2      WB_DATA         data of a write-back, or its cancellation
cpu_rsp_kind        3                      never sent
cpu_dat_kind        0      DATA_S          line data, shared grant
cpu_dat_kind        1      DATA_E          line data, exclusive clean grant
cpu_dat_kind        2      DATA_M          line data, modified grant with the write-back duty
cpu_dat_kind        3      COMP            completion without data
==================  =====  ==============  =================================================

A response with ``cpu_rsp_has_data`` = 1 has two beats, the second with
``cpu_rsp_last`` = 1, and no beat of another response comes between them.
A response without data is one beat with ``cpu_rsp_last`` = 1 and
``cpu_rsp_data`` = 0. Line data in a snoop response or a write-back always
carries the write-back duty: the home agent writes it to memory or passes
it on. ``cpu_rsp_shared`` is 0 on every response kind other than SNP_RESP.
``cpu_rsp_id`` is the snoop tag for SNP_RESP and the entry number (bits 7
and 6 zero) otherwise. DATA_S, DATA_E and DATA_M have two beats, which the
home agent sends back to back, with no beat of another completion between
them. COMP has one beat with ``cpu_dat_last`` = 1, and its data is
ignored.

ACE encodings used by the agent (ACE names):

==============  ======  ====================================================
Field           Value   Meaning
==============  ======  ====================================================
ace_arsnoop     0001    ReadShared
ace_arsnoop     0010    ReadClean
ace_arsnoop     0011    ReadNotSharedDirty
ace_arsnoop     0111    ReadUnique
ace_arsnoop     1011    CleanUnique
ace_awsnoop     011     WriteBack
ace_awsnoop     100     Evict
ace_rresp[1:0]  00, 10  OKAY, SLVERR
ace_rresp[2]            PassDirty
ace_rresp[3]            IsShared
ace_bresp       00, 10  OKAY, SLVERR
ace_acsnoop     0001    ReadShared
ace_acsnoop     1001    CleanInvalid
ace_crresp[0]           DataTransfer
ace_crresp[1]           Error
ace_crresp[2]           PassDirty
ace_crresp[3]           IsShared
ace_crresp[4]           WasUnique
==============  ======  ====================================================

Supported ACE transactions
--------------------------

The agent serves full-line coherent transactions. An AR transfer is
supported when ``ace_arsnoop`` is one of the five read types above,
``ace_arlen`` = 1, ``ace_arsize`` = 5, ``ace_arburst`` is INCR (01) or WRAP
(10), ``ace_araddr[5:0]`` = 0, ``ace_arlock`` = 0, ``ace_arbar`` = 0 and
``ace_ardomain`` is inner (01) or outer (10) shareable. A CleanUnique moves
no data and is answered with one R transfer. An AW transfer is supported when
``ace_awsnoop`` is WriteBack or Evict, with the same rules on length, size,
burst, alignment, lock, barrier and domain; WriteBack has two W beats and
Evict none (``ace_awlen`` = 1 for both).

Every other AR or AW transfer is answered with SLVERR and has no coherence
effect: ``ace_arlen`` + 1 R beats with ``ace_rresp`` = 0010 and zero data,
or, after ``ace_awlen`` + 1 W beats have been taken and dropped, one B
transfer with ``ace_bresp`` = 10. A refused Evict (``ace_awsnoop`` = 100)
and a refused barrier (``ace_awbar`` other than 00) carry no W beats, so
their B follows at once. Its RACK or WACK is taken as usual.
``ace_wstrb`` of a supported WriteBack must be all ones; a WriteBack with
any strobe low is answered with SLVERR in the same way, and its line stays
as it was in the shadow tag.

Shadow tag
----------

The agent keeps one shadow entry for every line that the cluster may hold,
in four banks selected by address bits 7 and 6, each of 256 sets
(bits 15 to 8) and 8 ways. The shadow state of a line is one of:

========  ======================================================================
State     Meaning
========  ======================================================================
I         the cluster does not hold the line
S         the cluster may hold a clean shared copy (ACE SharedClean); the agent
          is a sharer at the home agent
U         the cluster may hold a unique copy, clean or dirty (ACE UniqueClean or
          UniqueDirty); the agent holds E or M at the home agent
========  ======================================================================

ACE SharedDirty never arises in the cluster except from an AC ReadShared
snoop of a unique line, whose data the agent has already passed to the home
agent with the write-back duty, so the agent treats it as S.

Reads from the cluster
----------------------

A supported read whose line matches no transient entry is looked up in the
shadow tag and takes a transient entry and a downward data slot. It then
sends one request on ``cpu_req``:

==================  ==========  ===========  ==============================================
ACE read            Request     Completion   R response to the cluster, shadow state after
==================  ==========  ===========  ==============================================
ReadShared,         RD_SHARED   DATA_S       2 beats, IsShared=1, PassDirty=0; S
ReadClean,
ReadNotSharedDirty
(same)              RD_SHARED   DATA_E       2 beats, IsShared=0, PassDirty=0; U
ReadUnique          RD_UNIQUE   DATA_E       2 beats, IsShared=0, PassDirty=0; U
ReadUnique          RD_UNIQUE   DATA_M       2 beats, IsShared=0, PassDirty=1; U
CleanUnique         CLEAN_UNI.  COMP         1 beat, OKAY, IsShared=0, PassDirty=0; U, or I
                                             when the entry was invalidated meanwhile
==================  ==========  ===========  ==============================================

A read of a line that the shadow tag holds in S or U (the cluster dropped
its copy silently) is sent to the home agent in the same way and reuses
the line's way, so the home agent must accept a request for a line from a
holder. A CleanUnique is an exception: in state U it is answered at once
with one OKAY beat, and in state I (the line was invalidated before it
arrived) with one OKAY beat and no request, the line staying in I, so that
the cluster reads the line again. A snoop of the line that arrives after
such a CleanUnique has been looked up waits until its RACK, and in state U
also until the tag update that follows RACK, so that any AC snoop of the
line follows RACK.

A completion kind that the table does not list for the request (DATA_M for
RD_SHARED, a data completion for CLEAN_UNIQUE, COMP for a read, any
completion for an entry number that is not waiting for one) is a protocol
error. It is counted in PROTOCOL_ERRORS, its beats are taken and dropped,
and the entry keeps waiting.

The agent sends COMP_ACK with the entry number after the cluster's RACK for
that read. The entry stays until the read's tag update, which follows
COMP_ACK; a snoop of the line that needs an AC snoop and arrives before
then waits for the entry. A snoop that needs none is answered at once
(a SNP_SHARED of a line that ends in S with shared=1, and any snoop of a
line that a SNP_INVALID ordered ahead of a CLEAN_UNIQUE left in I with
shared=0). Lines of one ACE read ID leave on R in
the order of their AR transfers. To keep that order from deadlocking two
agents, a read is sent on ``cpu_req`` only when every older read of the same
ACE ID has received its data. Reads of different IDs overlap freely, and R
beats of different lines are never interleaved.

When the set of a read has no free way, the agent invalidates one way of
that set in the cluster (victim eviction, below) and gives it to the read.

Writes from the cluster
-----------------------

A WriteBack of a line in state U takes a transient entry and an upward data
slot, takes its two W beats, and then sends WRITEBACK on ``cpu_req`` and B
with OKAY. The home agent answers COMP (write-back go), and the agent then
sends WB_DATA with the line (``cpu_rsp_has_data`` = 1). The entry is freed
when WB_DATA has been sent and WACK has been taken. The shadow state is I
from the moment of the lookup. B is sent before COMP so that no B of the
cluster waits for the home agent (a B held for COMP closes a loop through a
snoop that waits for the cluster).

A WriteBack of a line in state S or I (its data has already passed to the
home agent, or the line was invalidated meanwhile) takes its W beats, drops
them, and is answered with B OKAY without any request; the shadow state
becomes I.

An Evict sets the shadow state to I and is answered with B OKAY without
any request. B responses of one AWID leave in the order of their AW
transfers. The agent also drops a clean line silently in other cases
below, so the home agent must accept a snoop answer of "no copy, no data"
from a holder of S or E, as a MESI home agent with silent clean eviction
does.

Snoops from the home agent
--------------------------

A snoop whose line matches no transient entry is answered from the shadow
tag:

==========  ===========  ================  =========================================
Shadow      cpu_snp_op   AC snoop          SNP_RESP, shadow state after
==========  ===========  ================  =========================================
I           any          none              no data, shared=0; I
S           SNP_SHARED   none              no data, shared=1; S
S           SNP_INVALID  CleanInvalid      data if the cluster sends it, shared=0; I
U           SNP_SHARED   ReadShared        data if the cluster sends it, shared=1; S
U           SNP_INVALID  CleanInvalid      data if the cluster sends it, shared=0; I
==========  ===========  ================  =========================================

After an AC ReadShared the agent keeps the line in S and answers shared=1
whatever ``ace_crresp`` IsShared says: a cluster that dropped the line has
made a silent clean eviction, which the home agent accepts, and the shadow
state needs no second update after the CR response.

The first two rows are the fast path. With no contention, a fast-path
snoop's SNP_RESP is valid at the ports at most six cycles after the snoop's
handshake (the handshake at edge 0, the response's handshake possible at
edge 6). Contention is any of these:

* ``cpu_rsp_ready`` low, or another response valid on ``cpu_rsp``, in edges
  1 to 6
* another snoop accepted in the three edges before
* an earlier snoop that waited for a transient entry, an AR or an AW of
  its own line and is ready to be looked up again in the cycle after this
  snoop's handshake (edges 0 to 1), since the oldest ready snoop is looked
  up first
* more unanswered snoops that need an AC snoop than there are free snoop
  entries (an entry kept until a crossing write's WACK is not free)
* an AR or AW of the snoop's line that the ACE port accepted in an earlier
  cycle and has not yet looked up, since the snoop may be looked up after it
* a victim eviction of the snoop's line started by a read that the ACE port
  accepted in an earlier cycle
* a CleanUnique of the snoop's line answered at once whose RACK has not
  been taken

Tag SRAM accesses of other operations are not contention.

An AC snoop's response data, when ``ace_crresp`` shows
DataTransfer, arrives on CD and is sent as the two data beats of SNP_RESP.
A CR response with Error set is counted in PROTOCOL_ERRORS and treated as
a response without data. When it also has DataTransfer, its two CD beats
are taken and dropped.

The home agent answers COMP to a WRITEBACK that it no longer records for
the agent, and then accepts WB_DATA without data.

The home agent sends at most one snoop to a line at a time and always
accepts ``cpu_rsp`` in the end, independent of any request. Snoop responses
can leave in any order; each carries its snoop tag.

Crossings on one line
---------------------

The home agent orders requests and snoops to a line. After it has sent a
data completion, or COMP for a CLEAN_UNIQUE, it sends no snoop to that
line until it has received the COMP_ACK. After COMP for a WRITEBACK it
sends no snoop to that line until it has received the WB_DATA. A snoop that
arrives while a request of the agent to that line is outstanding was
therefore ordered ahead of that request. The outcome of every meeting on
one line is:

=====================================  ===========================================
Meeting                                Outcome
=====================================  ===========================================
snoop, read entry waiting for its      the snoop is answered from the shadow tag as
completion (sent or not yet sent)      if there were no entry; a CLEAN_UNIQUE entry
                                       whose shared copy the snoop invalidates ends
                                       in I when COMP arrives
snoop, read entry that has its data    does not occur (the home agent waits for
and no COMP_ACK yet                    COMP_ACK); if it does, the snoop waits until
                                       the entry is free
snoop, WriteBack entry whose W beats   the snoop waits until the beats are in
are not all in
snoop, WriteBack entry with its data,  answered from the entry's data: SNP_RESP with
no COMP yet                            data, shared=0; the entry is cancelled, and
                                       its COMP is answered by WB_DATA without data
                                       (``cpu_rsp_has_data`` = 0)
snoop, WriteBack entry after its       answered from the shadow tag as if there
WB_DATA (WACK not yet taken)           were no entry
snoop, victim eviction entry before    the snoop waits for the CR response
its CR response
snoop, victim eviction entry holding   answered from the entry's data as for a
dirty data, no COMP yet                WriteBack entry, which is cancelled
snoop, snoop entry (AC snoop           does not occur (one snoop per line)
outstanding)
snoop, snoop entry whose AC            the snoop waits for that WACK, since the
ReadShared a write crossed, after its  line is still in S and its AC snoop may
SNP_RESP and before that write's WACK  not come between the write's B and WACK
AW while an AC snoop of the same line  the AW is taken at once and, when it
is outstanding (a snoop entry, or a    reaches the head of the ACE port with the
victim eviction entry before its CR    AC snoop still outstanding, answered with B
response)                              OKAY without a request, because the cluster
                                       may hold its CR response until that B; a
                                       WriteBack's W beats are taken and, if the
                                       line was in state U when the AC snoop was
                                       sent, kept by that entry and sent as its
                                       data when the CR response carries none;
                                       otherwise they are dropped. The shadow
                                       state ends I after CleanInvalid, and S
                                       or I after ReadShared
AR, or an AW without an AC snoop       the AR or AW waits, in order on its own
outstanding, on a line with any other  channel, until that entry is free, and is
transient entry                        then looked up again. The request of a read
                                       that waited for a snoop entry and that
                                       snoop's SNP_RESP leave on ``cpu_req`` and
                                       ``cpu_rsp`` in either order
AR, snoop of the same line accepted    ordered after the snoop: it sees the shadow
earlier and not yet answered           state that the snoop leaves
AW, snoop of the same line accepted    ordered after the snoop, as for an AR
earlier and being looked up
AW, snoop of the same line accepted    looked up ahead of the snoop unless another
earlier that waits to be looked up     transient entry holds it back. The snoop
(for an older snoop or for a snoop     then meets the WriteBack entry, or finds
entry)                                 the line in I after an Evict. A snoop that
                                       was looked up and waits for an entry of its
                                       line counts as being looked up, unless a
                                       snoop that waits for a snoop entry holds
                                       it back
SNP_INVALID, then an AR of another     the AR sees the way that the snoop frees, so
line of its set                        no victim is evicted for it instead
AR, then a SNP_INVALID of another      the order is free. The AR does not wait for
line of its set                        the snoop, and may evict a line of the set
                                       although the snoop frees a way
two operations on one set in           the second sees the first's update, so two
consecutive cycles                     allocations never take the same way
snoop and AR or AW of one line in      the snoop counts as accepted earlier (rows
the same cycle                         above)
snoop, AW of the same line accepted    the order is free. The snoop is looked up
in an earlier cycle and not yet        after the AW, and meets the WriteBack entry
looked up                              or finds the line in I after an Evict, or
                                       ahead of it, and the AW then crosses the
                                       snoop's AC snoop (rows above)
AR, AW of another line of its set      the order is free; an AR looked up first
accepted in the same or an earlier     may evict a line of the set although the
cycle                                  AW would have freed a way
=====================================  ===========================================

A WriteBack that waited behind a snoop that invalidated its line finds the
line in I and is answered with B OKAY without a request, since the snoop
has already passed its data to the home agent.

An AW that the ACE port does not hold behind another AW crosses an AC
snoop when its transfer comes before the CR response, or in the same cycle,
also when it was accepted before the snoop or the victim eviction was
looked up. An Evict that the ACE port holds behind another AW crosses no AC
snoop until it reaches the head of the port: an AC snoop of its line, and a
victim eviction of its line, may come before its B; a WriteBack held there
is treated the same way, except that an AC snoop of its line sent in state
U whose CR response comes without data while the WriteBack is held waits
for it to reach the head and cross it, and takes its W beats. When an AW
crosses an AC snoop that has not yet been presented on AC, its B is sent at
once and the AC snoop is presented only after the write's WACK. The W beats
of such a WriteBack may follow the CR response. When that response carries
no data, the SNP_RESP of the CPU snoop, or the WRITEBACK of the victim
eviction, waits for them.

Victim eviction
---------------

When a read needs a way in a full set, the agent picks a victim way (a
round-robin pointer for each bank), sends AC CleanInvalid for the victim's
line, and sets the victim's shadow state to I. This AC snoop and the read's
request on ``cpu_req`` leave in either order. If the victim was in state U
and the CR response carries data, the agent sends WRITEBACK for the victim
line on ``cpu_req`` with its own entry number, and on COMP sends WB_DATA
with the data. Otherwise no request is sent and data from the cluster is
dropped, since data of a line in S has already passed to the home agent. A
way whose line has a transient entry or a snoop in flight is never chosen
as a victim; when every way of the set is so held, the read waits. A
CleanUnique answered at once in state U holds its way until the tag update
after its RACK, and a snoop whose AC ReadShared a write crossed holds its
way until that write's WACK. The read
then takes the freed way. A read's entry and a snoop count as in flight
until their COMP_ACK or SNP_RESP has been transferred on ``cpu_rsp``, a
snoop only for reads that the ACE port accepts in the cycle of its
handshake or later. A victim eviction uses one transient entry and one
upward data slot. The same eviction clears every valid way after
``pwr_acc_stop`` (power-down, below).

Resources and flow control
--------------------------

The transient buffer has ``TB_ENTRIES`` entries (the value is in register
TB_ENTRIES); four of them are kept for snoops that need an AC snoop and two
for victim evictions. The ACE port takes an AR or AW only while five
general entries (those not kept for snoops) stay free beyond what the
requests it holds will take, two for a read (its own and a victim's) and
one for a write. It also takes an AW that the cluster has shown for at
least a cycle for a line with an AC snoop outstanding, while three general
entries and one upward slot stay free beyond what the requests it holds
will take. At most 24 reads and writes of the cluster therefore hold
entries at once, 25 when an AR and an AW are taken in the same cycle, and
26 with writes taken because they cross an AC snoop. The downward data buffer has 32 line slots and the upward one 32
line slots, four of them kept for snoop data. A read takes its downward
slot before it sends its request, so ``cpu_dat_ready`` is high whenever the
agent is out of reset. A cluster request that finds no free entry or slot
waits on its channel (ready low). A snoop that needs an AC snoop and finds
no free snoop entry waits in the agent's snoop queue of four places and
holds back the snoops accepted after it, except one already being looked
up, which may be answered first. No other wait of a snoop, for an AR or AW
of its line or for a transient entry of its line, holds back the snoops
accepted after it. The snoop's wait does not depend on a
completion from the home agent. ``cpu_snp_ready`` is low while all four
places are taken. While the CPU port answers snoops itself,
``cpu_snp_ready`` is high only while no snoop is inside the accelerator
side and no response waits on ``cpu_rsp``.

A WriteBack or Evict is looked up ahead of a snoop of its line that waits
for a snoop entry, or that is queued behind such a snoop (Crossings on one
line), and so never waits for one. The cluster may hold the CR response of
an AC snoop until the B of its own WriteBack of that line, and that
WriteBack reaches the agent only after the AW transfers ahead of it, of
which the ACE port holds two. Were those to wait for the queued snoops, the
snoop entries would never be freed.

Power-down and power-up
-----------------------

Power-down, driven by the SoC power controller:

1. The cluster is flushed, and ``pwr_acc_stop`` is raised. The ACE port
   then accepts no new AR or AW (ready low) and finishes what it holds.
2. The agent evicts every line that the shadow tag still holds (victim
   eviction of each valid way, set by set), since the cluster may have
   dropped clean lines silently.
3. When the shadow tag holds no valid line and no transient entry is in
   use, the CPU port stops passing snoops to the accelerator side and
   answers every new snoop itself with SNP_RESP, no data, shared=0.
4. When no snoop is left inside, and no request or response of the
   accelerator side waits in the CPU port for ``cpu_req_ready`` or
   ``cpu_rsp_ready``, ``pwr_acc_idle`` rises.
5. The SoC raises ``pwr_iso_en``, asserts ``pwr_acc_rst_n`` and switches
   VDDA off.

Lowering ``pwr_acc_stop`` before ``pwr_acc_idle`` rises abandons the
power-down, and the agent returns to normal operation.

``pwr_acc_idle`` is 1 exactly while the CPU port answers snoops itself, no
snoop is inside the accelerator side and none of its requests or responses
waits in the CPU port: after step 4, and after a reset until the
accelerator side is ready. It is 0 in normal operation, also
with an empty shadow tag.

Power-up is the reverse: VDDA on with ``pwr_acc_rst_n`` asserted,
``pwr_iso_en`` low, ``pwr_acc_rst_n`` released, and ``pwr_acc_stop``
lowered. The accelerator side then clears all 256 sets of every bank
(256 cycles) and reports ready. Only then does the CPU port pass snoops to
it again. ``pwr_acc_idle`` falls 258 cycles after the release of the
accelerator side's reset (Resets), or 2 cycles after ``pwr_acc_stop``
falls if that is later, and one cycle later when an ignored BIST start
meets it (Memory BIST). While the accelerator side is stopped, isolated,
in reset or clearing, the ACE port accepts no AR or AW. From step 3 of
power-down, and while the accelerator side is in reset or clearing, every
snoop is answered by the CPU port as a miss until the accelerator side is
ready again. While it is in reset or isolated, the ACE port accepts no
transfer at all.

Isolation clamps
----------------

Every output of the accelerator side passes a clamp on VDD, enabled by
``pwr_iso_en``. Clamped values seen at the ports while ``pwr_iso_en`` is 1:

==============================================  ===========
Ports                                           Clamp value
==============================================  ===========
ace_arready, ace_awready, ace_wready            0
ace_rvalid, ace_rid, ace_rdata, ace_rresp,      0
ace_rlast
ace_bvalid, ace_bid, ace_bresp                  0
ace_acvalid, ace_acaddr, ace_acsnoop            0
ace_crready, ace_cdready                        0
scan_out[5:0]                                   0
==============================================  ===========

Inside the block, the accelerator side's requests, responses, credits and
status clamp to 0, and its idle status clamps to 1. The CPU side is not
clamped: while ``pwr_iso_en`` is 1 the CPU port answers snoops itself.

Resets
------

All resets are synchronous. A reset acts on the first rising edge of its
clock at which it is sampled low and is released at the first at which it
is sampled high.

==============  ============================================================
Reset           Effect
==============  ============================================================
rst_n           resets all ``clk`` logic, including the accelerator side.
                Every ready and valid output on ``cpu_`` and ``ace_`` is 0
                while it is low. Registers return to their reset values.
                An access on the register port that is pending when it is
                released is performed after the release. An access already
                acknowledged keeps ``cfg_ack`` and its ``cfg_rdata`` until
                ``cfg_req`` falls, and is not performed again. It may only be
                asserted while the home agent and the cluster have no
                transaction with the agent.
cfg_rst_n       resets the ``cfg_clk`` logic (the acknowledge synchroniser).
                ``cfg_ack`` is 0 while it is low. Register contents and an
                access already taken by the ``clk`` side are not affected.
pwr_acc_rst_n   resets the accelerator side only, and acts only at an edge
                at which ``pwr_acc_idle`` is 1. Sampled low while
                ``pwr_acc_idle`` is 0, it is ignored and sets
                STATUS.IGNORED_RESET. Held low from before ``pwr_acc_idle``
                rises, it then acts at the first edge at which
                ``pwr_acc_idle`` is 1.
==============  ============================================================

After any reset ends, the port behind it accepts a transfer in the first
cycle: on ``cpu_snp`` (answered as a miss while the accelerator side is not
ready), on ``cpu_dat``, and on the register port. The accelerator side
starts its tag clear when its reset is released, which is the release of
``rst_n`` or of an accepted ``pwr_acc_rst_n``. The ACE port accepts AR and
AW once the accelerator side is ready.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master sets
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``,
holding all four until ``cfg_ack`` is high. The agent performs the access
in the ``clk`` domain (``cfg_req`` passes a two-flop synchroniser) and
raises ``cfg_ack``; for a read, ``cfg_rdata`` is valid while ``cfg_ack``
is high. The master then lowers ``cfg_req``, and the agent lowers
``cfg_ack``. ``cfg_ack`` rises at most 8 ``cfg_clk`` cycles after the
``cfg_clk`` edge that first samples ``cfg_req`` high, or, for an access
that is pending while ``rst_n`` is low, after the release of ``rst_n``.

Registers are 32 bits. Unlisted numbers read 0 and ignore writes. Fields
not listed read 0.

======  ===============  ====  ===========================================================
Number  Name             Type  Fields
======  ===============  ====  ===========================================================
0       ID               RO    0x42534101
1       CONTROL          RW    bit 0 PARITY_CHECK (reset 1): tag parity is checked;
                               bit 1 PARITY_INJECT (reset 0): tag writes store inverted
                               parity; bit 2 BIST_START (write 1, reads 0)
2       STATUS           RO    bit 0 READY (tags cleared, and not in reset, in BIST or
                               isolated), bit 1 STOPPED (``pwr_acc_stop`` as registered),
                               bit 2 IDLE (``pwr_acc_idle``),
                               bit 3 ISOLATED (``pwr_iso_en``), bit 4 BIST_BUSY,
                               bit 5 BIST_DONE, bit 6 BIST_PASS, bit 7 IGNORED_RESET
                               (sticky, cleared by a write of any value to STATUS)
3       VALID_LINES      RO    bits 13 to 0: lines in state S or U in the shadow tag
4       PARITY_ERRORS    RW    bits 15 to 0: count, saturating; a write clears it
5       PARITY_WHERE     RO    bits 9 to 0: bank (bits 9, 8) and set of the last error
6       PROTOCOL_ERRORS  RW    bits 15 to 0: count, saturating; a write clears it
7       BIST_FAIL        RO    bits 9 to 0: one bit for each SRAM that failed
8       TB_ENTRIES       RO    number of transient entries
9       SNOOPS           RO    snoops answered, wrapping
10      AC_SNOOPS        RO    AC snoops sent, wrapping
11      TAG_ACCESSES     RW    tag SRAM accesses (reads and writes) of all banks, wrapping;
                               a write clears it and TAG_WAITING
12      TAG_WAITING      RO    sum over the banks of the cycles in which the bank had an
                               operation waiting for its SRAMs, wrapping
======  ===============  ====  ===========================================================

While the agent evicts its lines in power-down, READY and STOPPED are 1
and IDLE and ISOLATED are 0, so bits 3 to 0 of STATUS read 0x3.

TAG_ACCESSES divided by TAG_WAITING is the tag throughput per bank and
cycle (the target is 1.0: a bank with work does an access in every cycle).

A parity error on a valid way during a lookup is counted, the way is
treated as not matching, and its content is left unchanged. SRAM order in
BIST_FAIL: bits 0 to 7 are bank 0 RAM 0, bank 0 RAM 1, bank 1 RAM 0 and so
on, bit 8 the downward and bit 9 the upward data buffer.

Memory BIST
-----------

A write of 1 to CONTROL.BIST_START while ``pwr_acc_idle`` is 1,
STATUS.BIST_BUSY is 0 and the accelerator side is out of reset starts a
March C- test of all ten SRAMs. STATUS.BIST_BUSY is 1 during the test; at
the end BIST_DONE is 1, BIST_PASS is 1 if no SRAM failed, and BIST_FAIL
shows the failing SRAMs. The tag SRAMs are then cleared (256 cycles) before
READY returns. A start at any other time is ignored, and so is a start
that meets the first cycles in which the ACE port may accept an AR or AW
(at the end of the tag clear, or after ``pwr_acc_stop`` falls); BIST_BUSY
then stays 0.

Partition ports
---------------

The accelerator side is the hardened partition ``bsa_acc``, instantiated as
``u_acc``. Its ports are given here for integration and for the timing
budgets of the two levels; they are not visible outside ``bsa``.

The four channels between the CPU port and the partition use credits, so
that both sides register their outputs. A sender starts with 4 credits,
sends one beat (valid high for one cycle) for each credit, and gets a credit
back for each ``*_credit`` pulse. The receiver has a 4-entry FIFO and pulses
``*_credit`` for one cycle when it frees an entry. Credits are registered
on both sides. While the partition is in reset or isolated, the top holds
its own credit counters for ``home_snp`` and ``home_dat`` at 4.

=====================  ===  =====  =====================================================
Port                   Dir  Width  Function
=====================  ===  =====  =====================================================
clk                    in   1      main clock
rst_n                  in   1      partition reset (``rst_n`` or an accepted ``pwr_acc_rst_n``)
scan_en                in   1      scan shift enable
scan_in                in   6      partition scan chain inputs
scan_out               out  6      partition scan chain outputs
home_snp_valid         in   1      snoop beat
home_snp_op            in   1      as ``cpu_snp_op``
home_snp_addr          in   38     as ``cpu_snp_addr``
home_snp_id            in   8      as ``cpu_snp_id``
home_snp_credit        out  1      snoop FIFO entry freed
home_dat_valid         in   1      completion beat
home_dat_kind          in   2      as ``cpu_dat_kind``
home_dat_id            in   6      as ``cpu_dat_id``
home_dat_data          in   256    as ``cpu_dat_data``
home_dat_last          in   1      as ``cpu_dat_last``
home_dat_credit        out  1      completion FIFO entry freed
home_req_valid         out  1      request beat
home_req_op            out  2      as ``cpu_req_op``
home_req_addr          out  38     as ``cpu_req_addr``
home_req_id            out  6      as ``cpu_req_id``
home_req_credit        in   1      request FIFO entry freed in the top
home_rsp_valid         out  1      response beat
home_rsp_kind          out  2      as ``cpu_rsp_kind``
home_rsp_id            out  8      as ``cpu_rsp_id``
home_rsp_has_data      out  1      as ``cpu_rsp_has_data``
home_rsp_shared        out  1      as ``cpu_rsp_shared``
home_rsp_data          out  256    as ``cpu_rsp_data``
home_rsp_last          out  1      as ``cpu_rsp_last``
home_rsp_credit        in   1      response FIFO entry freed in the top
ctl_stop               in   1      ``pwr_acc_stop``, registered in the top
ctl_parity_check       in   1      CONTROL.PARITY_CHECK
ctl_parity_inject      in   1      CONTROL.PARITY_INJECT
ctl_bist_start         in   1      one-cycle pulse, an accepted BIST start
sts_ready              out  1      cleared, not in BIST, snoops may be passed in
sts_idle               out  1      no valid line, no transient entry in use, nothing
                                   in flight (clamps to 1)
sts_valid_lines        out  14     lines in state S or U
sts_parity_event       out  1      one-cycle pulse for each parity error
sts_parity_where       out  10     bank and set of the last parity error
sts_protocol_event     out  1      one-cycle pulse for each protocol error
sts_snoop_event        out  1      one-cycle pulse for each snoop answered
sts_ac_event           out  1      one-cycle pulse for each AC snoop sent
sts_tag_accesses       out  3      tag SRAM accesses in this cycle (0 to 4)
sts_tag_waiting        out  3      banks with an operation waiting in this cycle (0 to 4)
sts_bist_busy          out  1      BIST running
sts_bist_done          out  1      BIST finished since the last start
sts_bist_pass          out  1      no SRAM failed in the last BIST
sts_bist_fail          out  10     failing SRAMs of the last BIST
ace_*                  any         the top's ACE ports, each through a buffer (inputs)
                                   or a clamp (outputs) in the top
=====================  ===  =====  =====================================================
