Partition units
===============

The partition ``bsa_acc`` contains the ACE port, four shadow tag banks, the
transient buffer, the crossing resolver, the data buffer and the memory
BIST. This chapter gives the interfaces between the ACE port and the rest
of the partition (the coherence core: tag banks, transient buffer and
resolver). Every interface is a valid/ready channel unless it is called a
pulse.

ACE port and coherence core
---------------------------

``bsa_ace_port`` registers every ACE input at the partition edge and drives
every ACE output from a register. It checks each AR and AW against the
supported forms (Supported ACE transactions in the interface
specification), answers the unsupported ones with SLVERR itself, and passes
the supported ones to the core. It never interleaves the beats of two R
responses, and it keeps ACE order per ID on R and on B.

============  =====  ===================================================================
Channel       Dir    Content
============  =====  ===================================================================
ar_req        to     line address [37:0], read kind (0 shared, 1 unique, 2 clean unique),
              core   ARID; ReadShared, ReadClean and ReadNotSharedDirty are kind 0
aw_req        to     line address [37:0], write kind (0 WriteBack, 1 Evict), AWID
              core
w_data        to     the two W beats of each supported WriteBack, in AW order: data,
              core   last
r_line        from   one line from the data buffer: data, last, ARID, RRESP; two beats
              core
r_single      from   a one-beat R response without data (CleanUnique): ARID, RRESP
              core
r_tag         from   with r_line and r_single, the entry number that the RACK belongs to
              core
rack          to     pulse with the entry number of the R response that the RACK
              core   acknowledges (RACK of SLVERR responses are taken inside the port)
b_rsp         from   BID, BRESP, entry number (or none)
              core
wack          to     pulse with the entry number of the B response that the WACK
              core   acknowledges, when it had one
ac_req        from   byte address [43:0], AC snoop type
              core
cr_rsp        to     CRRESP[4:0], in AC order
              core
cd_data       to     the two CD beats of each CR response with DataTransfer: data, last
              core
stop          from   1 while the port must accept no new AR or AW (stopped, not ready)
              core
============  =====  ===================================================================

An unsupported AR waits (ARREADY low) until no read of its ID is in the core
or on R, and an unsupported AW until no write of its ID is in the core or
on B, so that SLVERR responses keep ID order. The core keeps ID order for
what it sends: a read is issued to the home agent only when every older
read of its ID has received its data, and the data buffer's downward FIFO
gives R lines in arrival order.

The W buffer holds four beats. A WriteBack is passed to the core once both
of its beats are in, also while the beats of WriteBacks already passed wait
ahead of them for the core, so that the W channel does not wait for the
core's lookup of each WriteBack. The port offers an AW head from a
register, from the second cycle in which it is the head.
