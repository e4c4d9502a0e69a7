.. ---------------------------------------------------------------------------
.. interface.rst    ports, formats and registers of rdma_retire
.. ---------------------------------------------------------------------------

===========================================
rdma_retire: Interface Specification
===========================================

1 Overview
==========

``rdma_retire`` accepts request descriptors from the transport engine and host
write completions from the DMA engine, retires the operations of every queue pair
(QP) in PSN order, issues flush reads and atomic-write commit writes to the DMA
engine, and returns coalesced ACK descriptors and configuration responses to the
transport engine. This document gives everything that is visible at the ports,
so that the block can be verified from it alone. Sizes are given for the default
of ``BANKS`` = 8 ROB banks. Where a size depends on ``BANKS`` it is stated.

All multi-bit fields are little-endian, bit 0 is the least significant bit, and
every reserved field is written as 0 by the block and ignored on input.

2 Ports
=======

Every interface is valid/ready. A transfer takes place on a rising ``clk`` edge
at which both ``valid`` and ``ready`` are high. A source holds ``valid`` and the
data stable until the transfer. The block's own ``valid`` and ``ready`` outputs
come from registers gated only by the registered reset, and never depend
combinationally on an input. All four wide buses are registered inside the block.

The ports of the block are listed in the table below.

==================  ===  =====  =======  ==============================================
Port                Dir  Width  Clock    Function
==================  ===  =====  =======  ==============================================
``clk``             in   1      --       Main clock, 875 MHz
``rst_n``           in   1      clk      Synchronous reset of the clk domain, active low
``tsclk``           in   1      --       NIC time-base clock, 156.25 MHz
``ts_rst_n``        in   1      tsclk    Synchronous reset of the tsclk domain, active low
``ts_time``         in   48     tsclk    NIC time in ns
``req_valid``       in   1      clk      Request descriptor valid
``req_data``        in   256    clk      Request descriptor (section 3)
``req_ready``       out  1      clk      Request descriptor accepted
``cpl_valid``       in   1      clk      Host write completion valid
``cpl_data``        in   128    clk      Completion (section 4)
``cpl_ready``       out  1      clk      Completion accepted
``dma_valid``       out  1      clk      DMA command valid
``dma_data``        out  256    clk      DMA command (section 5)
``dma_ready``       in   1      clk      DMA command accepted
``ack_valid``       out  1      clk      ACK or response descriptor valid
``ack_data``        out  128    clk      ACK or response descriptor (section 6)
``ack_ready``       in   1      clk      ACK or response descriptor accepted
``scan_en``         in   1      clk      Scan shift enable, 0 in functional mode
``scan_in``         in   16     clk      Scan chain inputs (chain 15 on tsclk)
``scan_out``        out  16     clk      Scan chain outputs (chain 15 on tsclk)
==================  ===  =====  =======  ==============================================

3 Request descriptor
====================

The transport engine sends operations and configuration packets on the request
stream. The fields of an operation descriptor are listed below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
3:0        opcode   0 WRITE, 1 FLUSH, 2 ATOMIC WRITE, 8 CFG_WRITE, 9 CFG_READ
4          fence    The operation waits for every operation accepted before it
19:8       tag      Completion tag, 0 to 256 x BANKS - 1
40:32      qp       Queue pair, 0 to 511
87:64      psn      Packet sequence number
159:96     address  Host address (FLUSH, ATOMIC WRITE); bits 51:3 are used
223:160    operand  ATOMIC WRITE payload (8 bytes); FLUSH operand, passed on
=========  =======  ===========================================================

All other bits are reserved. The address bits 2:0 and 63:52 are not stored and
are 0 in the DMA command. The address and operand of a WRITE are ignored. The
fence bit is honoured on all three operations.

The tag selects the operation's slot in the reorder buffer: bank = tag mod BANKS
and row = tag div BANKS.

A configuration packet has opcode 8 (CFG_WRITE) or 9 (CFG_READ) and the fields
below. Its tag, qp, psn and fence fields are ignored.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
3:0        opcode    8 CFG_WRITE, 9 CFG_READ
47:32      register  Register address (section 7)
127:64     data      Write data (CFG_WRITE)
=========  ========  ==========================================================

3.1 Acceptance rules
--------------------

Descriptors are handled strictly in arrival order, configuration packets
included. A configuration write therefore applies to every descriptor that
arrives after it. Every descriptor ends in exactly one of these outcomes.

* An operation is accepted and later retired (ACK) or drained (DRAINED).
* An operation is refused with a REJECT descriptor that returns its tag. A refused
  operation changes no state of the block apart from the counter REJECTED.
* A configuration packet is answered with exactly one CFG_WRITE_RSP or CFG_READ_RSP.

An operation is refused, in this order of precedence, when:

1. the block is in the fatal state (syndrome 6),
2. CONTROL.ops_enable is 0 (syndrome 1),
3. the opcode is not one of those listed (syndrome 5),
4. the tag is 256 x BANKS or more (syndrome 4),
5. the tag is busy, that is, accepted and not yet retired or drained (syndrome 3),
6. the QP was never set up or was disabled by QP_SETUP (syndrome 2).

An accepted operation's tag is busy from the cycle after its descriptor transfers
until the operation is retired or drained, which is before the ACK or DRAINED
descriptor that covers its PSN is sent. The transport engine reuses a tag only
after that descriptor has transferred. A descriptor whose tag is still busy is
refused with syndrome 3. A tag reused after the retire but before its ACK breaks
the rule of the transport engine, and is not detected.

The intake holds at most three outstanding fences. A fourth fenced operation
waits at the intake's acceptance stage until the oldest epoch is empty. The
intake queue behind it still takes up to four more descriptors, each of which is
tag-checked and marked busy in the cycle after its transfer, and ``req_ready``
then stays low. A WRITE taken in this way can therefore receive its completion
while it waits, and no descriptor is left untaken after it has transferred.

4 Completion
============

The DMA engine returns one completion for each WRITE's host write, each flush
read and each commit write. Completions arrive in any order. Their fields are
listed below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
1:0        kind     0 host write placed, 1 flush read done, 2 commit write done
15:4       tag      The tag of the operation
=========  =======  ===========================================================

All other bits are reserved. The kind field is not checked: a completion is
matched by its tag alone.

The transport engine starts a WRITE's host write only after the WRITE's
descriptor has transferred, so a WRITE's completion transfers at the earliest in
the cycle after its descriptor. A flush read or commit write completion follows
its DMA command. A completion is taken as follows.

* While CONTROL.ops_enable is 0, every completion is accepted and discarded, and
  counted in CPL_DISCARDED. No other state changes. The same holds in the fatal
  state.
* A tag of 256 x BANKS or more gives CPL_ERROR syndrome 1.
* A tag that is not busy gives CPL_ERROR syndrome 2.
* A completion for a WRITE that already has its completion, or for a FLUSH or
  ATOMIC WRITE whose DMA command has not been issued or whose completion has
  already arrived, gives CPL_ERROR syndrome 3. A command counts as issued from
  the cycle in which the ordering engine requests it, a few cycles before it
  transfers, so a completion that the DMA engine returns before the command has
  transferred is only detected up to that cycle.
* Otherwise the operation is marked done.

A CPL_ERROR descriptor carries the tag and changes nothing else apart from the
counter CPL_ERRORS.

5 DMA command
=============

The block issues one DMA command for each FLUSH and ATOMIC WRITE when the
operation reaches the head of its QP's order. The command's fields are listed
below.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
3:0        kind      1 flush read, 2 commit write
15:4       tag       The operation's tag, to be returned in the completion
24:16      qp        Queue pair
55:32      psn       Full 24-bit PSN
127:64     address   Host address, bits 51:3 from the descriptor, others 0
191:128    operand   Commit payload, or the FLUSH operand
=========  ========  ==========================================================

All other bits are 0. No command is issued for an operation of a disabled QP or
after an uncorrectable error in its atomic-buffer word (section 8).

6 ACK and response descriptor
=============================

The ACK stream carries acknowledgements, errors and configuration responses, each
as one 128-bit descriptor. The common fields are listed below.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
3:0        type        Descriptor type (table below)
7:4        syndrome    Reason, for NAK, REJECT, CPL_ERROR
19:8       tag         REJECT, CPL_ERROR, FATAL
40:32      qp          ACK, NAK, DRAINED, REJECT
87:64      first psn   ACK, DRAINED: first PSN covered; NAK, REJECT: the PSN
111:88     last psn    ACK, DRAINED: last PSN covered
=========  ==========  ========================================================

The descriptor types are listed below.

====  ==============  ============================================================
Type  Name            Meaning
====  ==============  ============================================================
0     ACK             PSNs first to last of the QP are retired
1     NAK             An error on the QP (syndrome 1 or 2 disable the QP)
2     DRAINED         PSNs first to last of a disabled QP are drained, tags free
                      (PSN bits 23:22 as in section 8)
3     REJECT          A descriptor was refused; its tag is free
4     CPL_ERROR       A completion was refused
5     FATAL           Uncorrectable ROB word at retire; the block stops
8     CFG_WRITE_RSP   Response to CFG_WRITE
9     CFG_READ_RSP    Response to CFG_READ
====  ==============  ============================================================

The syndromes are listed below.

========  ========  ======================================================
Type      Syndrome  Meaning
========  ========  ======================================================
NAK       1         Uncorrectable QP context word; QP disabled
NAK       2         Uncorrectable atomic-buffer word; QP disabled
NAK       3         PSN out of sequence; the operation still retires
REJECT    1         Operations not enabled
REJECT    2         QP not enabled
REJECT    3         Tag busy
REJECT    4         Tag out of range
REJECT    5         Unknown opcode
REJECT    6         Fatal state
CPL_ERR   1         Tag out of range
CPL_ERR   2         Tag not busy
CPL_ERR   3         Completion not expected
========  ========  ======================================================

A configuration response uses these fields instead.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
3:0        type        8 CFG_WRITE_RSP, 9 CFG_READ_RSP
47:32      register    Register address of the packet
49:48      status      0 done, 1 refused (QP busy), 2 no such register
127:64     data        Read data (CFG_READ_RSP), else 0
=========  ==========  ========================================================

6.1 Coalescing
--------------

Retired PSNs that are contiguous on one QP, modulo 2^24, are merged into one ACK
(0xFFFFFF is followed by 0). Pending ACKs are held for up to 32 QPs at once. A
pending ACK is sent when:

1. the number of PSNs it covers reaches COALESCE.limit,
2. the NIC time since its first retire reaches COALESCE.timeout_ns (each entry
   is checked once in 32 cycles, so the ACK may leave up to 40 cycles later),
3. the operation just merged is a FLUSH, an ATOMIC WRITE or fenced,
4. the next retire of its QP is not contiguous, or a NAK follows for its QP,
5. the table is full and another QP retires (the oldest entry is sent),
6. the time base is stale (section 9).

The same rules hold for DRAINED descriptors, which are never merged with ACKs. A
NAK is sent after the pending ACK of its QP. The order of descriptors of one QP
on the ACK stream is the order of retirement. Descriptors of different QPs, and
responses against ACKs, may appear in any order. REJECT descriptors and
configuration responses keep their arrival order.

7 Registers
===========

Registers are 64 bits wide and addressed by word. Every access answers with one
response. A write to a read-only register, a read of QP_SETUP, and any access to
an unlisted address answer with status 2 and data 0 and change nothing. The
registers are listed below.

=========  =================  ====  ===========================================
Address    Name               Type  Contents
=========  =================  ====  ===========================================
0x0000     CONTROL            rw    [0] ops_enable, reset 0, cleared only
                                    while no operation is in flight
0x0001     STATUS             ro    [0] init_done, [1] fatal, [2] time_valid
                                    (set by the first valid snapshot after
                                    ``rst_n``, and kept while the time is
                                    stale), [3] time_stale, [6:4] fences
                                    outstanding
0x0002     COALESCE           rw    [4:0] limit (1 to 16, reset 16),
                                    [63:32] timeout_ns (reset 2000)
0x0003     QP_SETUP           wo    [8:0] qp, [16] enable, [63:40] start PSN
0x0004     INJECT             rw    [3:0] memory, [5:4] mode, [13:8] bit,
                                    [14] codeword
0x0008     RETIRED            ro    Operations acknowledged by ACK (48 bits),
                                    drained operations not counted
0x0009     REJECTED           ro    Descriptors refused (48 bits)
0x000A     CPL_ERRORS         ro    Completions refused (48 bits)
0x000B     CPL_DISCARDED      ro    Completions discarded (48 bits)
0x000C     ECC_CORRECTED      ro    Corrected errors (16 bits, saturating)
0x000D     ECC_UNCORRECTABLE  ro    Uncorrectable errors (16 bits, saturating)
0x000E     ECC_LOST           ro    Records not logged (16 bits, saturating)
0x0010+2i  ECC_RECORD_i       rw    [31:0] information, [63:32] address
0x0011+2i  ECC_TIME_i         ro    [31:0] timestamp, [63:32] 0
=========  =================  ====  ===========================================

A COALESCE.limit of 0 acts as 1 and one above 16 as 16, and the register reads
back as written. A new limit and time-out apply at once, to the ACKs already
pending too.

7.1 QP set-up
-------------

A write to QP_SETUP is a pseudo-operation. It passes through the ordering engine
in order with the operations, and sets the QP's next retire PSN to the start PSN
and its enable bit as written. A write with enable 0 disables the QP. It is
accepted only when the QP has no operation in flight and no ACK pending in the
coalescer's table, and then answers with status 0. Otherwise it answers with
status 1 and changes nothing. An ACK of the QP that has left the table and waits
on ``ack_ready`` does not hold the write back, and is still sent ahead of the
QP's later ACKs. An operation for the QP that arrives after the QP_SETUP packet
is checked against the new state, as arrival order requires. After reset every
QP is disabled, with next PSN 0.

7.2 Error injection
-------------------

INJECT selects one memory (0 to BANKS - 1 ROB bank, 12 and 13 QP context macro,
14 and 15 atomic-buffer word) and a mode (0 off, 1 one bit, 2 two bits). The next codeword
written to that memory is written with bit ``bit`` inverted, and in mode 2 also
bit ``bit + 1`` modulo 64. For a QP context macro, ``codeword`` selects the low
(0) or high (1) codeword of the 128-bit word. The mode returns to 0 after that
write. Codeword bits 56:0 hold the data and bits 63:57 the check bits.

In a ROB bank the error shows only when the word is read from its macro. An
operation whose retire takes its word from the write path, before the word has
reached the macro, sees no error. The atomic buffer writes its macro through a
queue of two words, so the next word written can belong to a FLUSH or ATOMIC
WRITE that was accepted shortly before the INJECT write.

7.3 ECC records
---------------

The log holds 16 records in the compact RERI-Lite layout (RERI-Lite thesis,
section 4.4.3). A new record takes the lowest free index. When all 16 are valid,
the event is counted in ECC_LOST and not logged. A write of any value to
ECC_RECORD_i clears record i. The information word of a record is listed below.

=======  =====  ===============================================================
Bits     Field  Value
=======  =====  ===============================================================
0        v      1 for a valid record
3:1      eat    3'b011: address and timestamp words in use
6:4      pri    1 corrected, 2 uncorrectable
8:7      rif    0: no additional information word
12:9     ait    4: the address word holds a memory row
15:13    tst    2: the timestamp is the NIC time in ns
23:16    ec     0x20 corrected, 0x21 uncorrectable (codes of this block)
31:24    cid    Memory: 0 to 11 ROB bank, 12 and 13 QP context, 14 and 15 buffer
=======  =====  ===============================================================

The address word holds the row in bits 7:0 and, for a QP context macro, the
codeword in bit 8. The row of a ROB word is its tag div BANKS, that of a context
word is QP bits 7:0, and that of a buffer word is the buffer slot. The timestamp is bits 31:0 of the NIC time when the word was
read. An invalid record reads as 0.

8 Error handling
================

Every memory word is a (64,57) SEC-DED codeword. A single-bit error is corrected
and logged, and operation continues. An uncorrectable error is logged and handled
as listed below.

==================  ==============================================================
Where               Outcome
==================  ==============================================================
ROB word at retire  FATAL descriptor with the tag. No DMA command is issued and no
                    atomic-buffer slot is freed. The block enters the fatal state.
ROB word at link    The word is written back poisoned (check bits 57 and 58
update              inverted) and stays uncorrectable, so its retire is fatal.
QP context word     NAK syndrome 1. The QP is disabled and its operations drain.
Atomic-buffer word  NAK syndrome 2. No DMA command. The QP is disabled and drains.
==================  ==============================================================

A disabled QP drains: each of its operations, in PSN order and once its own
completion has arrived, is retired without effect and without a DMA command, its
epoch count and buffer slot are released, and it is reported in a DRAINED
descriptor. The operation whose error disabled the QP is drained too. A FLUSH or
ATOMIC WRITE whose command was never issued drains without waiting for a
completion. Operations for the QP that arrive after the error are accepted and
drained too, because the transport engine may already have started their host
writes. A QP_SETUP write re-enables the QP once it has drained, and is refused
with status 1 while any of its operations is in flight.

After a NAK syndrome 1, the NAK takes PSN bits 23:22 from the failed context
word, because the ROB word holds only bits 21:0, and the QP's DRAINED PSNs run
on from the NAK's PSN. The transport engine therefore matches them by QP and PSN
bits 21:0.

In the fatal state, retirement stops and no new DMA command is issued. A command
requested before the fatal state (at most two) is still offered on
``dma_valid`` and held until it transfers. Operation descriptors are refused
with REJECT syndrome 6, completions are discarded, and pending ACKs are still
sent by the rules of section 6.1. Configuration packets are still answered, so
that the log and counters can be read. Only ``rst_n`` leaves the fatal state.

9 Time base
===========

``ts_time`` is sampled on ``tsclk`` into a held register, which is handed to the
clk domain by a toggle handshake. A new snapshot reaches the clk domain every few
``tsclk`` cycles. The NIC time inside the block is therefore up to about 60 ns
late, which is small against the ACK timeout. The time is stale while no valid
snapshot has arrived for more than 875 cycles (1 us). While it is stale, every
pending ACK is sent at once, and new retires are acknowledged without
coalescing.

10 Resets
=========

Both resets are synchronous, active low and registered at the pin.

``rst_n`` resets the clk domain. The four handshake outputs are gated by the
registered reset, so no transfer takes place on the edge after ``rst_n`` is first
sampled low. While ``rst_n`` is low, and during the QP context initialization of
256 cycles that follows its release, ``req_ready`` and ``cpl_ready`` are low and
``dma_valid`` and ``ack_valid`` are low. After that, STATUS.init_done is 1 and
both ready outputs rise. CONTROL.ops_enable is 0, so operations are refused and
completions discarded until a CFG_WRITE sets it. The transport engine sets it
only once the DMA engine has returned every completion that it owed before the
reset, those of refused WRITEs included, so that no old completion can complete
a new operation. It sends the first operation only after the response to that
CFG_WRITE, because a WRITE sent directly behind it could have its completion
discarded. All operations in
flight, pending ACKs, ECC records and counters are lost. The tsclk domain is not
disturbed, and the time base is valid again within a few ``tsclk`` cycles.

``ts_rst_n`` resets only the time base's tsclk side. The held snapshot's valid bit
is cleared, and the clk side ignores a snapshot without it, so the NIC time inside
the block never reads as 0 or runs backwards. The clk domain keeps working, and
the time turns stale after 1 us without a valid snapshot.

11 Ordering
===========

The outcome wherever requests meet on one address or resource is listed below.

=======================================  ======================================================
Case                                     Outcome
=======================================  ======================================================
Operations of one QP                     Retired in arrival order, which the transport engine
                                         keeps equal to PSN order. Placement, then flush, then
                                         commit, as the operations arrived.
Operations of different QPs              Order free. A fence holds only the fenced
                                         operation, not the operations after it.
Fenced operation                         Retired after every operation accepted before it, on
                                         any QP. Its DMA command, if any, is issued only then.
Two fences                               The second is retired after the first.
Completion racing its descriptor         Not possible by rule (section 4). A completion in the
                                         transfer cycle of its descriptor, or earlier, gets
                                         CPL_ERROR syndrome 2.
Append racing the tail's retire          The new operation is linked or made head. It is never
                                         lost, whatever the relative cycle.
QP set-up of a QP in use                 Refused with status 1 (section 7.1).
Config write then read of one register   The read returns the written value (arrival order).
Tag reused after its ACK                 Accepted as a new operation.
Tag reused while still busy              Refused, REJECT syndrome 3.
Duplicate completion                     CPL_ERROR syndrome 3.
Completion after rst_n                   Discarded until ops_enable is set.
Held ``dma_ready`` or ``ack_ready``      Retirement stalls; nothing is lost or reordered.
=======================================  ======================================================

12 Throughput and latency
=========================

At peak the block accepts one request and one completion and retires one
operation per cycle. Retirement of consecutive done operations of one QP runs at
one per cycle. Over a sustained mixed workload with sequential or random tags
(Design Specification, section 9.1), at least 800 operations retire per 1,000
cycles. A completion that makes a FLUSH or ATOMIC WRITE retirable, with nothing
else in flight, gives its DMA command on ``dma_valid`` at most 9 cycles after the
completion's transfer edge.
