.. ---------------------------------------------------------------------------
.. specification.rst    design specification of rdma_retire
.. ---------------------------------------------------------------------------

==========================================
rdma_retire: Design Specification
==========================================

1 Design
========

``rdma_retire`` is the retirement unit of the RDMA responder in a 1.6T SmartNIC,
with one instance for each 800G port. It accepts request descriptors (RDMA WRITE,
FLUSH and ATOMIC WRITE, with QP and PSN) from the transport engine and host write
completions from the DMA engine, retires every QP in PSN order, issues flush reads
and atomic-write commit writes as 256-bit DMA commands, and returns coalesced ACK
descriptors. It is one flat hardened block in ASAP7 at 875 MHz, with 12 SRAM
macros at the planned size of 8 ROB banks.

The ports, formats, registers and rules of operation that are visible outside are
given in the interface specification. This document gives the design behind
them.

1.1 Names
---------

The names below are used unchanged by the constraints, the testbench, the flow
and the sign-off configuration.

=========================  ====================================================
Item                       Name
=========================  ====================================================
Level and top module       ``rdma_retire``
Clocks                     ``clk`` (875 MHz, 1142.8 ps), ``tsclk`` (156.25 MHz)
Resets                     ``rst_n`` (clk), ``ts_rst_n`` (tsclk), synchronous
Modes                      ``func``, ``shift`` (scan shift at 100 MHz)
Port prefixes              ``req_``, ``cpl_``, ``dma_``, ``ack_``, ``ts_``, ``scan_``
Bench figures              ``retire_per_kcycle``, ``peak_retire_per_kcycle``,
                           ``dma_issue_cycles``
=========================  ====================================================

2 Units
=======

The block is built from the units below, one module for each file. SRAMs, clock
gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x128``, ``clock_gate`` and ``sync_cell``.

=====================  ============================================================  =========================
Unit                   Function                                                      Main state
=====================  ============================================================  =========================
``request_intake``     boundary register, tag check and busy marking, in-order        tail table 512 x 13,
                       acceptance, configuration, epochs, buffer slots, tail          QP enable 512, slot
                       table, hold of the newest entry, link update requests          map 256
``completion_intake``  boundary register, tag check, done marking
``rob_status``         busy, done, head and young bit of each slot, ready picker      4 x 256 x BANKS
``rob_banks``          per-bank queue and arbitration, link read-modify-write,       BANKS x ``sram_256x64``
                       forwarding of pending writes, SEC-DED
``ordering_engine``    retire pipeline, raw-link walk, held pick, context register,  8 contexts, 4 epochs
                       cache and prefetch, fences, drain, DMA command requests
``qp_context``         context macros, initialization sweep, SEC-DED                  2 x ``sram_256x128``
``atomic_buffer``      payload and address of FLUSH and ATOMIC WRITE, SEC-DED         2 x ``sram_256x64``
``dma_command``        command format, output register
``ack_coalescer``      pending ACKs of 32 QPs, timeouts, descriptor format,           32 entries
                       output register
``ecc_log``            16 error records, counters                                     16 records
``config_regs``        registers, counters, error injection
``time_base``          tsclk capture of ``ts_time``, toggle handshake to clk
=====================  ============================================================  =========================

3 Memories
==========

Every memory word is a (64,57) SEC-DED codeword of the Hsiao type: each data bit
has an odd-weight column of the 7-bit check matrix (all 35 of weight three, all 21
of weight five and the one of weight seven), and the check bits have the unit
columns. Codeword bits 56:0 hold the data and bits 63:57 the check bits. One
encoder and one decoder design serve all 12 macros. A poisoned word has check
bits 57 and 58 inverted, which every decoder flags as uncorrectable.

The ROB word is laid out as below.

=======  ============  =================================================
Bits     Field         Meaning
=======  ============  =================================================
21:0     psn           PSN bits 21:0 (the context holds all 24)
23:22    epoch         Fence epoch of the operation
32:24    qp            Queue pair
34:33    opcode        0 WRITE, 1 FLUSH, 2 ATOMIC WRITE
35       fence         Fence bit
43:36    slot          Atomic-buffer slot (FLUSH, ATOMIC WRITE)
55:44    link          Tag of the QP's next operation, all ones for none
56       spare         0
=======  ============  =================================================

A slot is the ROB address of a tag: bank = tag mod BANKS, row = tag div BANKS.

The QP context of QP q lies in macro (XOR of the nine bits of q), row q[7:0]. Its
low codeword holds the next retire PSN (bits 23:0), the enable bit (24) and the
error bit (25). Its high codeword is reserved and written as zeros, so that every
macro write covers whole codewords.

The atomic-buffer slot s lies at row s of both macros. Word 0 holds operand bits
56:0, and word 1 holds operand bits 63:57 (bits 6:0) and address bits 51:3 (bits
55:7).

4 Retire pipeline
=================

4.1 Slot state
--------------

Each slot has four status bits in flops.

* ``busy``: the tag is owned by an operation in the block.
* ``done``: for a WRITE, its completion has arrived. For a FLUSH or ATOMIC WRITE it
  is set at acceptance ("ready to issue"), cleared when the DMA command is issued,
  and set again by the command's completion.
* ``head``: the slot is the oldest operation of its QP, not retired, and not owned
  by the ordering engine.
* ``young``: the slot was tagged after the last age tick. An age tick clears the
  bit of every slot once in 512 cycles. The bit only steers the picker.

A slot is ready when busy, done and head are all set. The ordering engine takes
a ready slot through the picker, or directly as the next entry of a walk.

4.2 Intake
----------

The request stream passes through these stages.

1. Boundary register. Every transferred descriptor is taken in the next cycle,
   whatever happens downstream.
2. Tag stage. For an operation with a known opcode and a tag in range whose slot
   is not busy, ``busy`` is set, and ``done`` too for a FLUSH or ATOMIC WRITE. The
   busy bit is thus visible to a completion that transfers in the cycle after
   the descriptor. A descriptor whose tag is busy is marked for REJECT syndrome
   3. The descriptor then enters a queue of four entries. ``req_ready`` is high
   only while the queue can take every descriptor already in the boundary and
   tag stages.
3. Acceptance, in order, one descriptor a cycle, from the queue head. The checks
   of interface section 3.1 are made here, because they depend on configuration
   packets ahead in the queue. A refused operation clears the busy and done bits
   that the tag stage set. An accepted operation takes its fence epoch and, for a
   FLUSH or ATOMIC WRITE, a free atomic-buffer slot (it waits while none is
   free), and looks up and updates the tail table (section 4.3). A fenced
   operation that would open a fourth outstanding epoch waits here.

4.3 Tail table and links
------------------------

The tail table holds, for each QP, a valid bit and the tag of its newest
operation. An accepted operation N of QP q reads tail[q] and writes tail[q] = N.

* tail[q] empty: N becomes head. ``head`` is set in the acceptance cycle.
* tail[q] = T, and T is the entry held by the intake: T's held word takes link N.
* tail[q] = T otherwise: a link update of T is sent to T's bank.

The intake holds the word of its newest accepted operation for one cycle, so
that consecutive operations of one QP write each word once with the link in it.
The held word is sent to its bank's queue when the next operation is accepted or
after one cycle without one.

A link update is a read-modify-write in the bank: the word is read, decoded,
given the new link, encoded and written back. An uncorrectable word is written
back with its raw data bits and poisoned check bits instead, so that its retire
is fatal.

4.4 Banks
---------

Each bank has a queue of four entries, in order, holding initial writes and link
update reads, and a write-back register for the link update in progress. Each
cycle a bank makes one access, with the priority listed below.

1. A retire read of the ordering engine. This is the read of the slot that P0
   issues, the read of L that P1 may not take, or the held pick's read beside
   the walk (section 4.5). The engine never sends two of them to one bank.
2. The link write-back.
3. The rewrite of a corrected word (section 4.11, rule 4).
4. The queue head, an initial write or a link update read.

The engine sends the held pick's read beside the walk only to a bank without a
pending link write-back, and once the pick's QP is known only to a bank whose
queue is empty, so in such a bank the write-back and the queue head go first.
The intake stalls when the queue it needs is full. Because initial writes and
link updates of a slot pass through one queue in order, a link update never
reads a slot before its initial write.

Each bank gives its read word to the engine on two paths, one for the read that
P1 takes and one for the pick's read, so that the QP of a pick read beside a
walk is seen (section 4.5). The pick's path is forwarded from pending words as
the retire read is (below). Only its QP field is used, and its word is neither
decoded, logged nor counted.

A retire read of a slot whose initial write or link write-back is still pending
takes the newest pending word instead of the SRAM word (forwarding). Pending
words are those in the intake's hold register, in the bank queue and in the
write-back register. A held word that takes link N in the cycle of the read is
forwarded with link N, as it is written. A link update whose read has been made
but whose write-back has not yet been formed passes only its link. Both links
reach P1 beside the forwarded codeword, which is left unchanged.

4.5 Ordering engine
-------------------

The engine retires up to one operation a cycle in three stages.

* P0, issue. The slot S comes from the walk (the raw link of the word in P1) or,
  when the walk has ended, from a parked operation whose epoch is free (section
  4.7), from the held pick or else from the picker's offer, in that order. The
  retire read of S is sent to its bank. The picker clears ``head`` of the slot
  that it offers, so that the engine owns a picked slot. A slot that the walk
  reaches has ``head`` clear already, because its predecessor was still in the
  engine when the slot would have been made head.
* Held pick. The picker offers a ready slot in every cycle. The engine takes
  the offer whenever the held pick is empty and the block is not in the fatal
  state. An offer that P1 does not take in its cycle (the walk went on, or P1
  or the event queue held P0) stays in the held pick, owned by the engine, and
  is issued ahead of any later offer. Every offer made while the held pick is
  occupied, including the cycle in which the held pick is issued, is refused,
  and the offered slot's ``head`` is restored in the next cycle, so that the
  slot stays ready (section 4.11, rule 13). ``rst_n`` empties the held pick.
* P1, word. The raw word of S arrives from the SRAM or from forwarding. Its raw
  link L selects the next slot. The read of L is sent in this cycle, and if L is
  busy and done it is taken, which continues the walk at one retire a cycle.
  The context of the word's QP is looked up in the context cache, and in the
  retire register of P2 first, because P2 may be writing that QP's context back
  in the same cycle. The word is decoded.
* P2, retire. The corrected word is used. If its link differs from the raw link
  that P1 used, the read of L is cancelled and the walk restarts from the
  corrected link (replay). An uncorrectable word is fatal. The cancel changes
  no status bit. Because the walk neither reads nor changes ``head``, a slot
  reached through a link in error keeps the ``head`` bit that it had, and a
  held slot reached that way stays in the held pick.

At P2 one of the following happens to S, in this order of precedence.

1. Fatal: uncorrectable word. FATAL with the tag. No command, no slot freed,
   nothing retired, and the block enters the fatal state.
2. Drain: the QP is disabled. S is retired without effect (section 4.8).
3. Park: S is fenced and its epoch is not yet free. S waits in the park register
   of its epoch, and the walk ends.
4. Issue pass: S is a FLUSH or ATOMIC WRITE whose command is not issued (the
   issued bit of its buffer slot is clear). The buffer slot is read, the DMA
   command is requested, ``done`` is cleared, ``head`` is set, and the walk ends.
5. Link wait: S has no link and tail[q] is not S, or an operation of q is
   accepted in the same cycle. A link of S is on its way, so S is not retired.
   When a link update of S is queued or being accepted, S waits in the
   link-wait register until the link of S is written, and is then made head
   again, so that it is picked and read with its link. Otherwise S is made
   head again at once (section 4.11, rule 5).
6. Retire: the context is updated, the epoch count is decremented, the buffer
   slot of a FLUSH or ATOMIC WRITE is freed, the retire is sent to the ACK
   coalescer, and ``busy``, ``done`` and ``head`` of S are cleared. If S has no
   link, tail[q] = S is cleared (compare and clear, in the same cycle as the
   intake's look-up). If S has a link that the walk did not follow, ``head`` of
   the successor is set.

A single link-wait register is provided. While it is occupied, a second link wait
stalls the engine until the first is released. A link update completes within a
few cycles of its request, because the write-back has priority over queued
entries and no other retire read repeats on one slot while it waits. The held
pick's read is the exception. It is repeated in every cycle in which the walk
sends the read of L until the pick's QP is known, and after that only while
its bank's queue is empty (section 4.11, rule 14). The queue head of its bank
therefore waits for at most two reads of one held pick. A held pick whose own
link update is still queued when it is issued reaches P2 without its link and
waits in the link-wait register, or is made head again (section 4.11, rule 5).

4.6 Context register and cache
------------------------------

The context of the QP being retired is held in a register. The update loop, from
the register through the 24-bit increment, the PSN compare, the fence check and
the forwarding mux back to the register, takes one cycle, so back-to-back
operations of one QP retire every cycle. The PSN of S is checked against the low
22 bits of the next retire PSN. A mismatch sends NAK syndrome 3, and the
operation still retires with next PSN = its own PSN plus one.

The full PSN of S is the PSN nearest the next retire PSN E whose bits 21:0 are
those of the word, that is E plus the 22-bit difference of the two, taken as a
signed number. It is exact for every gap below 2^21 in either direction, across
a multiple of 2^22 and across the 2^24 wrap (E = 0x3FFFFD and word bits 0x000000
give 0x400000). The full PSN is carried by the NAK 3, the ACK and the DMA
command, and sets the next retire PSN.

The cache holds the contexts of the last 8 QPs retired. A hit costs nothing. A
miss stalls P1 while the context is read from its macro, and the least recently
used entry is written back if it changed.

An uncorrectable context word disables the QP (NAK syndrome 1) and is rewritten
clean with enable 0 and error 1.

A context leaves the cache only as the victim of an install, and a changed
victim is written back in the install cycle. The entries of P2 and P3, and so
the QP of the retire register, are never victims. A QP that is in no entry
therefore has its newest context in its macro.

The held pick's context is prefetched so that it hits when the walk ends. The
QP in the raw word of its first read beside the walk is registered, and from
the cycle after, while the pick is held, the prefetch works in two steps.

1. Read. The macro is read in a cycle in which the registered QP is in no
   cache entry, P1 makes no context read and nothing is installed.
2. Install. In the next cycle the context is installed in the least recently
   used entry that P2 and P3 do not use, and that entry becomes the most
   recent. Nothing was installed in the read cycle, so the QP is still in no
   entry. The install waits while P1 holds a picked entry or an entry stalled
   on a miss, and in a cycle with a QP set-up, because each of these reads the
   macro or may install a QP of its own. A read with a corrected or
   uncorrectable codeword in either half is not installed. A prefetch that was
   not installed is made again from step 1 in a later cycle. One that was
   installed is not made again while the pick stays held, even where a later
   install takes its entry, and the held pick then misses when the walk ends.

No two of a fill, a set-up and a prefetch install in one cycle. The prefetch's read
is never taken as a fill, so it logs and counts nothing, and a held pick whose
context has an error misses and logs it once with its own read. Issuing the
held pick ends its prefetch: an install still due is dropped and the QP is
forgotten. ``rst_n`` clears the prefetch with the held pick, and the fatal state
is covered in section 4.8.

While no pick is held, the operation parked in the epoch after the free one
(section 4.7) is prefetched in the same two steps, from a registered copy of
the QP that its park register holds. Unlike the held pick's, this prefetch is
made again whenever the context has left the cache, so the parked operation
normally hits when its epoch is freed.

QP set-up (interface section 7.1) enters the engine as a pseudo-operation when
the intake has found the QP idle. It writes the cached entry if there is one, and
otherwise installs one (section 4.11, rule 3). A set-up has the cycle over a
prefetch install, which then waits.

4.7 Fences
----------

Every operation carries a 2-bit epoch. The intake holds the current epoch and a
count of outstanding operations for each of the four epochs. A fenced operation
opens a new epoch and belongs to it, and operations after it belong to it too.
The oldest epoch pointer advances while the oldest epoch's count is 0 and it is
not the current one. Opening a new epoch when all four are in use stalls the
acceptance stage, so at most three fences are outstanding.

A fenced operation is free when its epoch is the engine's free epoch. This is
normally the oldest epoch. The intake also tells the engine when the oldest
epoch is closed (it is not the current one) and holds a single operation, net
of a release in the same cycle. When that operation retires at P2, the next
epoch becomes the free epoch from the following cycle, two cycles before the
pointer reaches it. The early view is dropped once the pointer has moved.

A parked operation never blocks the operations that it waits for, because it is
outside the picker's view. It is read again by P0 from its park register once
its epoch is free. In the cycle in which the last operation of a closed oldest
epoch is at P2, or fills its context at P1 after a miss, the parked operation
of the next epoch is read already. P2 checks its fence again, so it parks again
if that last operation did not retire.

4.8 Drain and fatal state
-------------------------

An operation of a disabled QP retires as drained: no command, no PSN check, its
epoch count and buffer slot are released, and the coalescer sends it in a DRAINED
descriptor. A FLUSH or ATOMIC WRITE whose command was not issued drains at its
issue pass. An uncorrectable atomic-buffer word at the issue pass gives NAK
syndrome 2, disables the QP and drains the operation.

The fatal state stops P0: no retire read is issued, every offer of the picker
is refused, and a held pick stays held until ``rst_n``. An entry that is in P1
in the cycle of the fatal word, or that P0 issues in that cycle, never reaches
P2, so nothing behind the fatal word retires, issues a command or changes a
status bit. A prefetch under way may still read and install, which moves a
context between the cache and its macro and changes nothing else. The intake
refuses operations and the completion intake discards completions, and
configuration packets are still answered.

4.9 Completion intake
---------------------

A completion passes a boundary register and is checked in the next cycle against
the slot's busy and done bits, as interface section 4 states, and the done bit is
set. A CPL_ERROR descriptor waits for the ACK coalescer, and the completion stream
stalls meanwhile.

4.10 Latency of a DMA command
-----------------------------

A completion of WRITE w that makes the FLUSH f behind it retirable reaches the
command output as follows, counted in clock edges after the completion's transfer
edge.

====  ===================================================================
Edge  Step
====  ===================================================================
1     Completion checked, ``done`` of w set
2     Picker's group summary registered
3     Picker selects w (P0), retire read of w sampled by the SRAM
4     Word of w at the output (P1), read of f sampled, context looked up
5     w retired (P2), word of f at the output (P1)
6     Issue pass of f (P2), buffer read sampled
7     Buffer words decoded, command in the output register
8     First edge at which ``dma_valid`` is seen high
====  ===================================================================

This gives 8 against the limit of 9 (interface section 12).

A fenced FLUSH or ATOMIC WRITE f of another QP, parked behind w, where w is the
last operation of the oldest epoch, reaches the command output as follows.

====  ===================================================================
Edge  Step
====  ===================================================================
1     Completion checked, ``done`` of w set
2     Picker's group summary registered
3     Picker selects w (P0), retire read of w sampled by the SRAM
4     Word of w at the output (P1), context looked up
5     w retired (P2), next epoch freed, read of f from its park register
      sampled
6     Word of f at the output (P1), context looked up
7     Issue pass of f (P2), buffer read sampled
8     Buffer words decoded, command in the output register
9     First edge at which ``dma_valid`` is seen high
====  ===================================================================

This gives 9. A fenced f of the same QP is read by the walk as in the first
table and gives 8. A context miss of w adds one cycle to the first table but
not to the second, because f is read while w fills its context. The context of
f hits through the prefetch of section 4.6, unless it was evicted in the last
few cycles before w retired, which adds one cycle.

4.11 Implementation rules
-------------------------

The RTL settles the points below, which sections 4.2 to 4.10 leave open.

1. The status changes that a P2 decision makes take effect one cycle later, in
   a P3 stage: the clearing of busy and done, the head bit of the successor or
   of the entry itself, the epoch release, the freeing of the buffer slot, the
   events to the coalescer and the DMA command with its buffer data. The tail
   compare and clear and the context update stay in P2.
2. A context miss holds P1 for one cycle. A picked entry reads its context
   macro in its first P1 cycle, whether or not the cache hits. A walked entry
   has the QP of the entry before it and so misses only with an error in its
   QP field, and then reads the macro in its second P1 cycle and is filled
   without a second look-up. The context is
   installed in the least recently used entry that P2 and P3 do not use, and a
   changed victim is written back in the same cycle. The prefetch of the held
   pick's context follows section 4.6.
3. QP set-up writes the cached entry, or allocates one and evicts the least
   recent, rather than writing the macro. It takes a cycle in which P1 makes no
   context read and holds no stalled entry.
4. A corrected ROB word is not retired from the corrected data. The slot is
   rewritten through its bank while the entry waits in the link-wait register,
   and the entry is then read again. The error is logged once.
5. An entry without a link at P2 waits in the link-wait register when a link
   update of it is queued or being accepted. It is made head again when the
   update is being read or was read while P1 was held, or when tail[q] is not
   the entry and no update is seen. Otherwise it retires and clears the tail.
   The tail compare reads the row of the entry's QP from registers at the
   start of P2.
6. When the link-wait, command-wait or park register that an entry needs is
   taken, the entry is made head again rather than stalling the engine. The
   command-wait register holds a FLUSH or ATOMIC WRITE whose issue pass found
   the command path busy.
7. The intake's hold register lives exactly one cycle. Acceptance reserves
   room in the bank queues for the held word, a link update and the next held
   word.
8. A completion that arrives between the tag stage and a refusal of its WRITE
   with syndrome 2 is absorbed without a CPL_ERROR.
9. STATUS reports the fences outstanding as the current epoch minus the oldest,
   modulo 4, from the intake's registered pointer. The engine frees an epoch
   two cycles before that pointer moves (section 4.7), so in those cycles
   STATUS still counts a fence that the engine treats as free.
10. NAK 1 carries PSN bits 21:0 from the operation and bits 23:22 from the
    failed context word. An uncorrectable high codeword of a context also
    gives NAK 1.
11. A NAK 3 and the retire that caused it reach the coalescer in one cycle, and
    the coalescer sends the NAK first. An 8-entry event queue sits in front of
    the coalescer, and P0 issues only while it has room.
12. The atomic buffer has a 2-entry write queue. Reads of the issue pass go
    first and take pending data from the queue.
13. The picker searches 64 groups of 32 slots, starting after the group of the
    newest accepted tag, and takes the lowest ready slot within a group. It
    offers a slot in every cycle and clears its ``head`` in that cycle. The
    offer is taken whenever the held pick is empty and the block is not in the
    fatal state. Otherwise it is refused, and ``head`` is restored in the next
    cycle, so that the slot stays ready and may be offered again. While
    a ready slot that is not young existed in the cycle before, only groups
    holding such a slot are searched. A slot restored after a refused offer
    counts as not young. With tags handed out in ring order the picker takes
    the oldest ready head, as the throughput model does. With random tags it
    takes a ready head tagged before the last age tick while there is one,
    because a younger head has few done successors and gives a short walk.
    The walk has priority over the picker.
14. The read of L is sent before the busy and done look-up of L completes,
    whenever the word in P1 has a link, its context is at hand and it does not
    stop the walk. The look-up only decides whether P1 takes that read. The
    pick (a free parked operation first, then the held pick) is read in
    another bank in the same cycle, and if the walk goes a held pick's word is
    used only for the QP of its prefetch. It waits a cycle when it needs the
    bank of L, or a bank holding a link write-back, because a run of such
    reads would otherwise hold the write-back off. From the second cycle after
    the held pick's first read beside the walk, when its QP is registered, the
    pick also waits while its bank's queue holds an entry. Repeated reads
    would otherwise keep that queue, and so the intake, waiting for the whole
    walk. A read of L that is not taken costs its bank one cycle. The held
    pick is therefore read in every cycle in which the read of L is sent, its
    bank allows and no parked operation is ready, and in no other cycle of the
    walk. A pick that waits when the walk ends is read in the next cycle. No
    read is made while P1 is stalled on a miss or the event queue holds P0.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their domains are listed
below.

=========  ==========  =========  ==================================================
Clock      Frequency   Period     Registers and macros
=========  ==========  =========  ==================================================
``clk``    875 MHz     1142.8 ps  All macros, and every register outside the tsclk
                                  side of the time base
``tsclk``  156.25 MHz  6400 ps    The tsclk side of the time base: held snapshot,
                                  request toggle, acknowledge synchronizer and the
                                  ``ts_rst_n`` register
=========  ==========  =========  ==================================================

``clk`` enters on the west edge and ``tsclk`` on the east edge beside the time
base, and each drives one tree. The clock pins of the macros are balanced with
the registers on the clk tree rather than on a tree of their own, because the
walk and the SEC-DED paths of section 6.3 run between SRAMs and registers. Clock
gates are the kit's integrated clock gate behind ``clock_gate``, with its test
enable (SE) on ``scan_en``, so that gated registers shift in scan mode.

The clk tree is built of the kit's fast buffers (BUFx24, BUFx16f and BUFx12f).
Its root buffer stands at the port, and the nets of its first three levels,
which cross to the middle of the core, are routed on M6 and M7. Ahead of the
clock gates, every buffer that drives no register is an SLVT cell. The leaf
buffers, the clock gates and the buffers behind them are LVT but on late
branches. Every clock gate is an ICGx8DC, which drives 11.5 fF in 24 ps at SS
where the ICGx5 takes 36 ps.
A gate whose registers are spread wide is hung on an earlier net of the tree
where its branch would otherwise come more than 15 ps off the mean of the
registers. Where a register still comes more than 10 ps (late arrival at SS)
after that mean, the LVT cells above it are made SLVT, one level at a time
from its leaf buffer up and for three levels at most. A cell stays LVT when a
register behind it comes before the mean.

5.2 Time snapshot
-----------------

The time snapshot is the only path between the two domains. It is a toggle
handshake that works as follows.

1. The tsclk side is idle while its synchronized copy of the acknowledge toggle
   equals its request toggle. When idle, it samples ``ts_time`` into the held
   register (48 bits), sets the held valid bit and inverts the request toggle.
2. The request toggle passes a two-flop synchronizer (``sync_cell``) on clk.
   When the synchronized request differs from the acknowledge toggle, the clk
   side copies the held register and its valid bit, and the acknowledge toggle
   takes the synchronized value.
3. The acknowledge toggle passes a two-flop synchronizer on tsclk, which makes
   the tsclk side idle again.

A round trip takes three or four tsclk cycles. The clk side takes a copied
snapshot as the NIC time only if its valid bit is set and it lies 0 to
2^47 - 1 ns ahead of the current time, modulo 2^48. The wrap of ``ts_time``
from 2^48 - 1 to 0 is therefore time going on, and a forward step of any size
below 2^47 ns is taken. The time inside the block never runs backwards, and a
time source that restarts from a lower value is refused. The time then turns
stale until the source has passed the old value again or ``rst_n`` clears it.
Note that a restart is recognized only where it lands less than 2^47 ns (about
39 hours) behind the current time. One that lands further behind is taken as a
forward step.

The ACK coalescer keeps bits 39:0 of the NIC time at the first retire of each
pending entry and checks each entry once in 32 cycles. The elapsed time is the
40-bit difference to the current time, and a value of 2^32 ns or more counts as
past any time-out. An accepted step of 2^32 ns or more marks every pending entry
for sending at once, as a stale time base does. Smaller steps move the time by
less than 2^38 ns between two checks of an entry, so the elapsed time never
wraps before it is judged, and a time-out near 2^32 ns cannot be passed unseen.

Because the held register does not change between a request and its
acknowledgement, its paths into the clk domain need only a bound on their delay.
Each path from the held register and valid bit to clk registers, and from each
toggle to the first stage of its synchronizer, has a maximum delay of 1.1 ns
without clock latency and no hold check. The bound is shorter than one clk
period, so the snapshot has settled at the clk side before the synchronized
request, which arrives at least one clk edge after the toggle, enables its
capture.

5.3 Resets
----------

Both resets are synchronous and active low. Each is registered at its pin by its
own clock and reaches the registers of its domain through a buffer tree within
one cycle. What the ports do during and after each reset is given in the
Interface Specification, section 10. The effect inside the block is described
here.

A reset of ``rst_n`` alone clears the clk domain: the busy, done and head bits
of every slot, the valid bits of the tail table, the fence epochs and their
counts, the context cache, the pending ACKs, the ECC log, the counters and
registers, and the time and stale state of the time base. The QP context macros
are then initialized in 256 cycles. The ROB and atomic-buffer macros keep their
contents, which are harmless because no slot is busy. The request synchronizer
and the acknowledge toggle on the clk side have no reset, so a clk reset never
fakes a handshake step while the tsclk side may be writing its held register.
The handshake keeps running through the reset, the snapshots that arrive during
it are dropped, and the first snapshot after the release is current.

A reset of ``ts_rst_n`` alone clears the held valid bit, the request toggle and
the acknowledge synchronizer of the tsclk side. The held time itself is not
reset and is not written while ``ts_rst_n`` is low. A request toggle that the
reset turns back is answered by the clk side within four clk cycles, and the
copy it takes is invalid and dropped. After the release the tsclk side is idle,
and a valid snapshot reaches the clk side within four tsclk cycles. Meanwhile
the clk domain keeps its last time and works on.

Because the clk side of the handshake takes its state from the tsclk side,
``ts_rst_n`` must be asserted at power-up with both clocks running, even where
only the clk domain is to be reset afterwards.

5.4 Scan
--------

All registers are scan flops on 16 chains, and no chain crosses a clock domain.
The chains are listed below.

=========  ==========  ===========================  =============================
Chains     Clock       Registers                    Length
=========  ==========  ===========================  =============================
0 to 14    ``clk``     the clk domain, by location  about 1,270 each, balanced
                                                    within one flop
15         ``tsclk``   the tsclk side of the time   about 50
                       base
=========  ==========  ===========================  =============================

The RTL carries the scan ports, with the outputs tied low. The layout flow
replaces the flops with scan flops after the floorplan and stitches the chains
by location after the first global placement. The kit's scan flop has an
inverting output, so a chain of odd length returns its pattern inverted. No
chain ends on the first stage of a synchronizer, to avoid driving ``scan_out``
from a flop that may be metastable.

The block is timed in the two modes below.

=========  ========  ========  ============================  ======================
Mode       clk       tsclk     ``scan_en``                   Port budgets
=========  ========  ========  ============================  ======================
func       875 MHz   156.25    0 by case analysis            section 6.2
                     MHz
shift      100 MHz   100 MHz   timed as an input on both     50% of 10 ns on every
                               clocks                        port
=========  ========  ========  ============================  ======================

Capture runs with ``scan_en`` at 0 and is covered by func. A load of a clk chain
takes about 1,270 cycles, which is 12.7 us at 100 MHz.

6 Timing budgets
================

6.1 Period and derates
----------------------

Setup is timed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics. The terms that every path carries are listed below.

============================  ==================================================
Term                          Value
============================  ==================================================
clk period                    1142.8 ps
Uncertainty                   35 ps setup, 8 ps hold, on both clocks and modes
Derate, cells and nets        0.95 early, 1.05 late
Derate, SRAM macros           0.90 early, 1.10 late, on delays and checks
Time for a register path      1107.8 ps (period less setup uncertainty)
============================  ==================================================

The SRAM macros have a typical Liberty view only. They carry 10% in place of the
5% of the cells, and every figure that rests on them is an estimate.

The estimates in this section use the kit's SS Liberty in LVT. A gate stage is
taken as 40 ps with its derate (two-input gates and AO22 give 33 to 43 ps, XOR2
50 ps, at a 20 ps input slew and 2.9 fF). The scan flop has 72 ps from clock to
output and 24 ps of setup, and a buffer driving 5 fF takes 34 ps. The SRAM has
218 ps from clock to output and 50 ps of setup, which become 240 ps and 55 ps
with the derate.

6.2 Port budgets
----------------

Every port is registered inside the block. Port budgets count from the mean
clock arrival at the registers once the tree is built, so only the spread of the
port registers about that mean is taken from the port, not the insertion delay.
The tree keeps every port register within 30 ps of that mean. The budgets and
what they leave inside are listed below (period less external delay less setup
uncertainty).

======================================  ========  ======  ======
Ports                                   Outside   Inside  Needed
======================================  ========  ======  ======
``req_valid``, ``req_data``             400       708     70
``req_ready``                           400       708     120
``dma_valid``, ``dma_data``             515       593     120
``dma_ready``                           515       593     280
``cpl_valid``, ``cpl_data``             460       648     70
``cpl_ready``                           460       648     120
``ack_valid``, ``ack_data``             460       648     120
``ack_ready``                           460       648     280
``rst_n``, ``scan_en``, chains 0 to 14  571.4     536     120
``ts_time``, ``ts_rst_n``, chain 15     3200      3165    120
======================================  ========  ======  ======

All figures are in ps. A registered input needs about 70 ps (input buffer, a
short wire and setup), and a registered output about 120 ps (clock to output, a
short wire and the output buffer). The ready inputs set the enables of their
output registers (257 flops for the DMA command, 129 for the ACK stream) through
a buffer tree of about four stages, which needs about 280 ps. Each port
therefore keeps at least 300 ps, and no port path limits the floorplan beyond
keeping its registers under their pins (section 7.3).

6.3 Critical paths
------------------

The paths that the design holds to one cycle are estimated below against the
1107.8 ps of a register path. The wire terms assume the floorplan of section 7,
with the ordering engine and the slot status in the middle of the block, up to
about 170 um from the farthest ROB bank.

=============================  ========================================================  ========  =====
Path                           Terms (ps)                                                Estimate  Slack
=============================  ========================================================  ========  =====
QP context loop                clock to output 76, 24-bit increment in 7 stages 280,     491       617
                               forwarding mux 80, wire 31, setup 24
Raw-link walk                  SRAM 240, bank select and forwarding 160, busy and done   807       301
                               look-up of the link slot in 6 stages 240, walk decision
                               80, wire to the P1 registers 63, setup 24
Read of the next slot          SRAM 240, bank select and forwarding 160, link, context   964       144
                               and stop checks 200, retire read request and bank
                               arbitration 120, wire to and from the farthest bank
                               189, SRAM setup 55
SRAM read and SEC-DED decode   SRAM 240, wire 11, syndrome in 5 XOR levels 250, match    686       422
                               and correction 130, wire 31, setup 24
Decoded slot to atomic buffer  SRAM 240, wire 11, decode 380, wire 63, address mux 80,   829       279
                               SRAM setup 55
Reset tree                     clock to output 76, 6 buffer stages 240, wire 116, setup  455       653
                               24
=============================  ========================================================  ========  =====

In the context loop the PSN compare, fence check and select (about 360 ps) run
beside the increment and are not longer. Bits 23:22 of the next PSN are
selected from E[23:22] and E[23:22] plus and minus one (section 4.6) by a 21-bit
compare of the low bits (about 240 ps), and the candidates are formed beside
the compare. The busy and done look-up is kept off
the macro pins: the read of the next slot is sent without it, and the look-up
only selects the read that P1 takes (section 4.11). The read of the next slot is
the tightest path to the macros, and its slack holds only with the ordering
engine and the slot status placed over the middle of the macro row. SLVT cells,
at most 32% of all cells, are spent first on the walk and the context loop.

The time snapshot needs about 110 ps (clock to output, a short wire and setup)
of its 1.1 ns bound, provided that the clk-side copy of the snapshot is placed
beside the held register in the time base.

6.4 Stage setup margins
-----------------------

Each stage of the flow repairs setup to the margin below, which covers what the
later stages are expected to take. The margins are written into the flow's
settings, and the worst setup slack (WNS) of each stage, in func at SS, is
recorded with the run.

==========================  ======  ===============================================
Stage                       Margin  Left to come
==========================  ======  ===============================================
Synthesis                   none    maps for the full period; placed wires, their
                                    buffers, scan muxes and the clock tree are
                                    left to placement
Floorplan and placement     80 ps   the clock tree: skew up to 50 ps, and OCV on
                                    an insertion delay of up to 300 ps (30 ps)
Clock tree synthesis        50 ps   routing detours and coupling, the error of the
                                    pre-route parasitics, hold buffers
Global route                30 ps   detailed routing and extraction
Detailed route, extracted   0 ps    nothing
Sign-off                    0 ps    nothing
==========================  ======  ===============================================

The margins shrink as the wires and the tree become real. Synthesis sees no
placed wire, and the scan flop adds 12 ps of setup over the plain flop.
Placement sees wires but an ideal clock. From the clock tree on, only routing
remains. The pre-route R and C of each layer are fitted to extraction, so that
on the 1,000 worst setup paths of the routed block the estimated and extracted
delays agree within 5% on average and 10% at worst. With wire about a quarter of
those paths, the error is worth about 25 ps, half of the margin at the tree.

The rules below follow from the table.

* The clock tree keeps skew within 50 ps and insertion delay within 300 ps.
* The WNS after clock tree synthesis is at least 50 ps.
* The extracted WNS after detailed routing is at least 0 ps and no more than
  50 ps below the WNS after clock tree synthesis.
* Hold is repaired from the clock tree on with 10 ps of margin at SS and FF,
  because flat timing at the NIC top reads hold a few ps worse than the block
  alone. At the tree, hold repair keeps the stage's 50 ps of setup, and the
  ends that it leaves are mended on the global routes.
* A setup ECO on the routed block repairs to 10 ps over the detailed-route
  margin, timed on an extraction that gives the vias their resistance, as
  sign-off's does. On that extraction the router read the final layout of run
  r16 17.5 ps below sign-off (+21.2 against +38.7 ps).
* The last stage, a hold ECO on the same extraction, mends every end under
  14 ps of hold. Sign-off read the worst end of run r16 2.8 ps below the hold
  ECO's own session (+9.1 against +11.9 ps), which the 4 ps over the margin
  cover. Both apply the 5% derate. A delay cell goes only where the end's
  setup slack covers its slow-corner delay.

A path that misses the margin of its stage by more than the next stage can
recover is fixed in the RTL, by pipelining or restructuring, and not by relaxing
a constraint.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of about 2:1 with the long side north, fixed at RTL
freeze at a starting utilization of 53% (cells, taps and macros over the core).
It is derived in these steps.

1. Cell area after the scan swap: A\ :sub:`cells` = synthesized area + 0.0729 um2
   for each flop (a scan flop of 0.3645 um2 replaces a flop of 0.2916 um2).
2. Macro area: A\ :sub:`macros` = (BANKS + 2) x 702.24 + 2 x 1,404.48 um2, which
   is 9,831.36 um2 at 8 banks (ten 16.72 x 42.0 um macros and two of
   16.72 x 84.0 um).
3. Taps: A\ :sub:`taps` is about 150 um2 (about 5,100 taps of 0.029 um2 at a
   tap distance of 25 um, end caps beside the macros included).
4. Core area: A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`taps` +
   A\ :sub:`macros`) / 0.53.
5. Core height: H = sqrt(A\ :sub:`core` / 2), rounded up to whole rows of
   0.27 um. Core width: W = A\ :sub:`core` / H, rounded up to whole sites of
   0.054 um.
6. The macro row must fit with channels of at least 11 um:
   W >= (BANKS + 4) x 16.72 + (BANKS / 2 + 3) x 11 um, which is 277.64 um at
   8 banks. Where the width of step 5 is smaller, W takes this value and
   H = A\ :sub:`core` / W, rounded up to whole rows.
7. The die extends the core by 2.16 um (eight rows) on every side, which keeps
   the pins off the first rows and is a multiple of the M4 pitch, so that the
   macros' M4 pins, flush with the core's south edge, lie on M4 tracks.

The estimate counts about 19,000 flops, mostly the tail table and the slot
status, and 45,000 other cells at 0.09 um2 each (about one AO21). The trial
synthesis at 8 banks replaced it, and the frozen netlist replaced that. All three
are listed below, areas in um2 and lengths in um.

===============  =======  =======  =======  =======  =======  =======  =======  =======
Source           Flops    Cells    A cells  A core   H        W        Channel  Util.
===============  =======  =======  =======  =======  =======  =======  =======  =======
Estimate         19,000   64,000   10,976   39,541   140.67   281.124  11.50    53.0%
Trial synthesis  25,529   104,459  17,920   52,643   162.27   324.432  17.68    53.0%
RTL freeze       27,694   118,065  19,856   56,322   167.94   335.394  19.25    53.0%
===============  =======  =======  =======  =======  =======  =======  =======  =======

The trial synthesis is run r02 (commit ``7b4a76a``). The RTL was frozen at
commit ``d322ab1``, whose synthesis has 118,065 cells (27,694 flops, 661 clock
gates and 12 macros) and 19,856 um2 of cells with their scan twins. With 5,598
taps (163 um2) the sum is 29,851 um2, so the core is 622 rows of 6,211 sites,
335.394 x 167.940 um (56,326 um2), and the die is 339.714 x 172.260 um
(58,519 um2). The frozen outline starts at 53.0%.

7.1.1 RTL freeze
~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``d322ab1``. A later change to it needs a reason
from a timing, crossing, structure, equivalence or gate-level simulation report,
a review item or a failing test, and is recorded in the run that shows it.

7.2 Macro row
-------------

The macros stand in one row along the south edge of the core, flush with it, as
back-to-back pairs. The signal pins of a macro lie on one long edge on M4 (139
on a 256x64 macro, 267 on a 256x128 macro). The west macro of each pair is
placed R0 with its pins facing west, and the east macro MY with its pins facing
east, so that every channel faces the pins of the macros beside it. At 8 banks
the six pairs leave seven channels, one at each end of the row and one between
each two pairs. With c = (W - 12 x 16.72) / 7 as the channel width, pair k
starts at c + k x (33.44 + c) from the west edge of the core. Each macro has a
halo of 1 um.

The pairs are listed below from west to east.

====  ===========================  =============================================
Pair  Macros                       Logic above
====  ===========================  =============================================
0     ROB banks 0 and 1            request intake and tail table
1     ROB banks 2 and 3            request intake, ordering engine
2     atomic-buffer words 0 and 1  ordering engine, slot status, DMA command
3     ROB banks 4 and 5            slot status, completion intake
4     ROB banks 6 and 7            completion intake, ACK coalescer
5     QP context macros 0 and 1    ACK coalescer, time base
====  ===========================  =============================================

The order follows the data flow. The request intake sits in the west under the
request pins and writes into every bank. The atomic buffer is written by the
intake and read for the DMA command, so it sits in the middle under the command
builder, with four ROB banks on each side. The ordering engine and the slot
status above it then reach the farthest bank within about 170 um (section 6.3).
The QP context macros are twice as tall as the others, and are read only through
the context cache, whose misses stall anyway. They take the south-east corner,
under the ACK coalescer, which is small.

Each channel holds the SEC-DED slice, arbitration and hold buffers of its two
macros, about 110 um2 for each macro. The macros need 50 ps of hold (55 ps with
the derate) at every corner, which takes about five delay cells on each of the
74 inputs of a 256x64 macro. With 11.5 um channels and the halos, each channel
has about 400 um2 of rows for about 220 um2 of cells, which is 55%, close to the
utilization of the block.

7.3 Bands
---------

Above the macro row the logic lies in two bands.

* The north band holds the boundary registers and skid buffers of the four buses,
  each under its own pins: about 1,550 flops (565 um2), so about 4 um (15 rows)
  at 60% density.
* The middle band, about 94 um tall and 52 um over the QP context macros, holds
  the units in the order of the table in section 7.2. The configuration
  registers and the ECC log go wherever their connections pull them.

No fence is set. The bands are where the timing-driven placer is expected to put
the logic, given the pins and macros, and the first placement is checked against
them.

7.4 Pins
--------

The pins are placed by edge as listed below.

=====  =========================================  ========  ==========================
Edge   Pins                                       Layers    Placement
=====  =========================================  ========  ==========================
North  request, DMA command, completion, ACK      M5, M7    one pin every 0.288 um,
       (776)                                                alternating layers, 6 um
                                                            between buses, centred
West   ``clk``, ``rst_n``, ``scan_en``,           M4, M6    each chain's pins beside
       ``scan_in``, ``scan_out``                            the row band it covers
East   ``tsclk``, ``ts_rst_n``, ``ts_time``       M4, M6    one pin every 0.864 um,
                                                            north of the QP context
=====  =========================================  ========  ==========================

The four buses run west to east in the order request, DMA command, completion,
ACK. Each runs from west to east through its valid pin, its data bits from bit 0
upward, and its ready pin. A pin every 0.288 um is a pair pitch of 0.576 um,
which is 12 tracks of M5 and 9 of M7, so both layers keep their pins on track.
The 776 pins and three gaps take 241.5 um of the north edge.

7.5 Routing layers
------------------

The layers are used as listed below.

=========  =========================================================
Layers     Use
=========  =========================================================
M1, M2     cell pins and the power rails of the rows
M2 to M7   signal routing
M4 to M7   clock routing, with pre-route clock wires taken on M5
M8, M9     power straps only, with the block power pins on M9
=========  =========================================================

The macros obstruct M1 to M4, so signals on M5 to M7 cross them.

8 Power grid
============

8.1 Power
---------

The grid is sized for the power listed below, at the typical corner (0.70 V), at
which the static drop is measured.

=====================  =====  ========  =======
Source                 Count  Each      Total
=====================  =====  ========  =======
``fakeram_256x64``     10     3.0 mW    30 mW
``fakeram_256x128``    2      5.0 mW    10 mW
Cells (estimate)                        35 mW
Block                                   75 mW
=====================  =====  ========  =======

The power of the cells at 875 MHz was estimated from the kit's typical Liberty.
Each of 19,000 flops takes about 1.4 fJ a cycle at its clock pin, its share of
the clock wire and tree buffers (with every flop clocked in every cycle, and no
credit for clock gating), and 0.2 fJ a cycle for its data at a toggle rate of
0.1. Each of 45,000 gates takes about 0.8 fJ a transition at a toggle rate of
0.1. With leakage this is 30 mW, taken as 35 mW. The power figure of the
sign-off run, from the workload run of the testbench, replaces the estimate.

The block draws about 107 mA. The limit of 2% static drop on each rail is
14.0 mV at 0.70 V. The grid is designed for half of it, to leave room for the
power figure to exceed the estimate.

8.2 Straps
----------

Power runs on M9 straps and an M8 ring. The kit draws M8 horizontal, along the
cell rails, and a strap on M8 over the rows would cover the via stacks of the
rails below it, so M8 is used only as the ring in the core margin. The grid is
listed below.

=====  ==========  =======  ========  ==========================================
Layer  Direction   Width    Pitch     Connection
=====  ==========  =======  ========  ==========================================
M9     vertical    0.24 um  1.152 um  block pins, with single-cut via stacks to
                                      the M1 and M2 rails of every row and to the
                                      M4 pins of the macros
M8     ring        0.40 um  --        in the core margin, joined to every strap
M1-M2  rails       0.018    0.27 um   the cells' rails
=====  ==========  =======  ========  ==========================================

The pitch is that of each net, with VDD and VSS straps alternating 0.576 um
apart. It is a multiple of the M3, M5 and M7 track pitches, so each via stack
takes exactly one track of each vertical layer: 6.3% of M3, 8.3% of M5 and
11.1% of M7. The width stays under the 0.5 um at which the wider M8 and M9
spacing rule starts, and covers 42% of M9.

Over a macro, each M4 supply bar keeps the stacks of two of the 14 strap
columns of its net that cross the macro, the fourth and the eleventh from the
macro's west edge, about 8 um apart; the power grid stage removes the others
and stops if a bar would lose all of its stacks. Each stack leaves a 54 nm
square pad on M6, which with the M6 spacing takes three M6 tracks where it
stands, and over the macros M6 is the only horizontal layer. A stack at every
crossing (55 rows of 14 a net over a 256x64 macro) would cut most M6 tracks
over the macro row every 1.2 um, and the long nets into the macros' west pins
would weave between the pads with far more vias than their global routes hold,
which the RC correlation does not allow. Two stacks a bar and net carry a
macro's few mA.

8.3 Drop budget
---------------

The drop is set by clusters of busy cells rather than by the average current.
A cluster of XOR and full-adder cells can draw about 150 uA from 3 um of one
rail, and each rail is fed only through single-cut stacks of about 77 ohm from
M9 down to M2, with 28 ohm/um of rail between them. At a pitch P such a cluster
shares about 3 um / P stacks and lies up to P/2 from one. At 1.152 um this gives
about 4.4 mV in the stacks and 1.2 mV in the rail, against 12.6 mV, which is 2%
of the SS supply. At the 5.4 um pitch of the first grid a single stack carried
the whole cluster, and the placed block of run r02 read 3.86%.

The project's check (``make check-power``) measures the static drop of the
placed block with the macros at their stated power. The figures are listed
below.

===============  ==================  ==================
Straps           VDD                 VSS
===============  ==================  ==================
0.48 at 5.4 um   24.30 mV, 3.86%     15.80 mV, 2.51%
0.24 at 1.152    5.36 mV, 0.85%      6.33 mV, 1.00%
===============  ==================  ==================

Both rows are on the placed netlist of run r02. On the placed block of run
r50, with two stacks a bar over each macro (section 8.2), the check reads
6.93 mV (1.10%) on VDD and 5.28 mV (0.84%) on VSS. A NIC top landing on each
M9 strap every 50 um adds about 1.4 mV over cells and 4.1 mV over a 256x64
macro.

8.4 Share of the drop
---------------------

The 2% is the budget of the block alone, from its M9 pins to its cells and
macros. The drop in the grid and package of the NIC top adds to it, so the top
keeps a share of its own and the block keeps to its 2%.

9 Sizing
========

The bank count (parameter ``BANKS``) is the sizing parameter of the block,
within 6 to 10, and it is 8 for the trial synthesis. The macro count is then
BANKS + 4. The count is even, so that the macros stand in pairs. After the trial
synthesis, BANKS is set to the count whose cell count comes nearest 50,000. Each
bank adds about 2,400 cells (768 status flops, its queue, write-back register,
arbitration and SEC-DED slice) and one macro, and a second synthesis at another
count gives the measured step. The sustained figure must hold at the chosen
count, which the throughput model shows for 6, 8 and 10 banks before the choice.
If the design is still off the estimate, the planned size is corrected here with
the reason. Nothing is padded or cut to reach a size.

The fixed quantities and the figures of the trial syntheses and the model are
listed below. Occupancy is the highest share of bank cycles used in the
throughput model's two sustained workloads (section 9.1), with the reads that
the engine makes beside the walk.

=====  ======  ===========  =========  =========  ==========  ===========
BANKS  Macros  Macro area   Row width  Occupancy  Cells       Sustained
=====  ======  ===========  =========  =========  ==========  ===========
6      10      8,426.88     233.20     66%        93,896      831 to 846
8      12      9,831.36     277.64     51%        104,459     833 to 858
10     14      11,235.84    322.08     42%        not run     841 to 857
=====  ======  ===========  =========  =========  ==========  ===========

Macro area is in um2, and row width is the narrowest macro row in um (step 6 of
section 7.1). The cells come from the trial syntheses (runs r02 and r03). The
sustained figure is in operations retired per 1,000 cycles (at least 800),
measured with the testbench's random_even run over seeds 1 to 10, lowest to
highest (``make bank-rates``, run r47, section 9.1).

The block is about twice the planned size at every bank count, and each bank
adds about 5,300 cells. Most of the cells are the three status bits of each
slot with their six update ports and four 2,048-way look-ups, and the 512-entry
tail table with its two 512-way reads. The planned size is therefore corrected
to about 94,000 cells at 6 banks and 104,000 at 8. The rule selects 6 banks,
which comes nearest 50,000. The count stays at 8 until the link field is stored
as bank and row (below), and the choice is listed as open.

With the estimate of section 7.1 (64,000 cells at 8 banks), the rule chooses
6 banks. At 6 or 10 banks, the bank and row of a link are a remainder and a
quotient by a constant, which add about four gate stages to the raw-link walk,
more than its slack (section 6.3). Such a count is therefore taken only with the
link stored already split into bank and row, whose 4 and 8 bits fit the 12-bit
field of the ROB word. At 10 banks the macro row also sets the width, at
322.08 um.

9.1 Throughput model
--------------------

The throughput model runs the intake, the ROB banks and the ordering engine
cycle by cycle under the bench workloads. Every bank is single-port and makes one
access a cycle, to the retire reads first, then the link write-back, then the
head of its queue of four. A full queue stalls the intake. The engine issues one
entry a cycle, along the raw link or from the oldest ready head. A FLUSH or
ATOMIC WRITE is read once for its issue pass and once more to retire. A context
miss in the 8-entry cache stalls the engine for one cycle and writes the evicted
context back. Each figure is the lowest over seeds 1 to 5, counted from the PSNs
covered by ACKs in the measurement window, as the testbench counts them.

The model charges the banks for the reads that the engine makes without
issuing, as section 4.11, rule 14 gives them. The oldest ready head at the
first cycle of a walk is held, and it is read in every cycle in which the walk
goes on, unless it needs the walk's bank, a bank with a link write-back due, or
from the second cycle after its first read a bank whose queue is not empty.
Its first such read gives its QP, and when it is issued three or more cycles
later its context is taken as prefetched, with no stall (section 4.6). Where a
walk ends at a successor that is not ready, the read of that successor is still
charged, and a pick that may not be read beside it waits a cycle.

The sustained workload is 16 QPs with 90% WRITE, 5% FLUSH and 5% ATOMIC WRITE,
one operation in 256 fenced, a request offered every cycle, and completions 16 to
64 cycles after the descriptor or command. The figures are listed below in
operations retired per 1,000 cycles.

=============  ============================================  =======  =======  ========
Run            Traffic                                       6 banks  8 banks  10 banks
=============  ============================================  =======  =======  ========
workload       16 QPs, 90/5/5 mix, sequential tags           866      871      874
random_even    16 even QPs, 90/5/5 mix, random tags          861      874      880
few_qps        8 QPs, 80/10/10 mix, sequential tags          550      550      544
peak           1 QP, WRITE, completions after 32 cycles      1000     1000     1000
context_worst  16 QPs on one context macro, round robin,     759      761      761
               80/10/10 mix
context_write  as context_worst, WRITE only, completions     998      998      998
               after 32 cycles
=============  ============================================  =======  =======  ========

The bank count moves the sustained figure little. At 6 banks occupancy reaches
about two thirds and the intake waits on a full bank queue in about one cycle
in 25, so the random-tag figure is 861 against 874 at 8 banks. The order within
a QP limits the figure otherwise: a FLUSH or ATOMIC WRITE
issues its command only at the head of its QP, and
nothing behind it retires until the completion returns. With few QPs and many
FLUSH and ATOMIC WRITE operations the figure is therefore bounded by the round
trips of the DMA engine, and 8 QPs with a 80/10/10 mix reach only about 550. This
is a limit of the ordering rules, not of the banks, and the sustained figure of
at least 800 is stated for the workload above. A first workload definition of 8
QPs with the 80/10/10 mix was replaced by it after the model showed that limit.

Retirement that switches QP on every operation, with more active QPs than the
cache, costs one context read, one write-back and one stall cycle per operation,
so it is limited to 500 operations per 1,000 cycles. Under load the walk retires
several operations of a QP per switch, and the prefetch of the held pick hides
the miss whenever the walk before it lasts three cycles, so the model gives 759
to 761 with the mix and 998 with WRITEs only. Placing all active QPs on one
context macro does not lower these figures.

The model's figures are produced by this command.

.. code-block:: sh

   python3 model/throughput.py --seeds 1 2 3 4 5

With random tags the RTL stays below the model. Measured with the testbench's
random_even run over its window of 100,000 cycles, seeds 1 to 10 (run r47), it
gives the figures below in operations retired per 1,000 cycles, against the model's over
seeds 1 to 5.

=====  =============  ==========
BANKS  RTL            Model
=====  =============  ==========
6      831 to 846     861 to 891
8      833 to 858     874 to 888
10     841 to 857     880 to 892
=====  =============  ==========

Part of the gap is the picker's order. The model's picker takes the oldest
ready head, and the RTL's takes an old head in an order that the tags set
(section 4.11, rule 13). The model also leaves out the prefetch's wait for an
idle context macro, the picker's summary register and its bubbles, the event
queue, and the rewrite of corrected words.

The lost retire cycles at 6 banks are listed below per 1,000 cycles, as means
measured with the testbench's random_even run in its lost-cycle probe build over
seeds 1 to 10 (``make stalls BANKS=6``, run r47).

===============================================  =====
Cause                                            Lost
===============================================  =====
Issue pass of a FLUSH or ATOMIC WRITE            84
Context miss of a pick                           40
Pick waiting for a bank beside the walk          18
No ready slot                                    7
Walk ending at a successor not done              4
Picker bubble with a slot ready                  2
Link wait, fence park, command wait and re-read  6
===============================================  =====

The issue passes belong to the workload. The intake waits on a full bank queue
in about one cycle in ten and on a fourth fence epoch in about one in fifteen,
which bounds the operations in flight and so the length of the walks.

10 Verification
===============

The specification and a reference model come before the RTL. The self-checking
testbench is written from this specification and the Interface Specification,
not from the RTL, and not by the author of the RTL. It checks every output
against the reference model. Its runs are listed below with the findings of the
Design Review Record that they cover.

================  ==============================================================  =============
Run               What it shows                                                   Findings
================  ==============================================================  =============
``workload``      sustained mixed traffic (section 9.1) with sequential tags      DR-3
                  retires at least 800 operations per 1,000 cycles, and gives
                  the activity for power
``random_even``   the same with random tags and even QP numbers only, measured    DR-3, DR-4
                  over 100,000 cycles
``peak``          one QP with done operations back to back retires one a cycle    DR-2
``dma_latency``   a completion that frees a FLUSH or ATOMIC WRITE after a QP      DR-9
                  switch gives its command within 9 cycles
``ordering``      appends in every cycle around a retire, four fences, fenced     DR-1, DR-6,
                  operations done before earlier ones, a completion while its     R2-2
                  descriptor waits behind a fence stall
``qp_setup``      re-creation of a cached QP, and set-up of a busy QP refused     DR-5
``ecc``           1-bit errors corrected, logged and replayed on a link, 2-bit    DR-2, DR-7,
                  errors in every memory, errors of 1 and 2 bits in both words    R2-4
                  of one atomic-buffer slot and in word 1 alone, the log read
                  in the fatal state
``protocol``      every REJECT and CPL_ERROR syndrome and configuration           interface
                  status                                                          rules
``backpressure``  held ``dma_ready`` and ``ack_ready`` lose and reorder nothing   interface
                                                                                  rules
``reset_clk``     ``rst_n`` alone in mid-traffic, no transfer on the next edge,   DR-8, R2-1
                  an access in the first cycle after, old completions discarded
``reset_ts``      ``ts_rst_n`` alone in mid-traffic, time never 0 or backwards,   DR-8
                  an access in the first cycle after
``drain``         a disabled QP with operations in flight drains and frees its    R2-3
                  epochs and slots
================  ==============================================================  =============

The sign-off command takes at most twelve runs, so nineteen directed tests
follow a run in the same simulation, each after a reset of the block
(``+then=NAME``, or several names separated by commas). Each also runs alone
with ``+test=NAME``. They are listed below.

==================  ==================  ==============================================================
Test                After               What it shows
==================  ==================  ==============================================================
``coalesce_table``  ``protocol``        32 QPs fill the ACK table, and each QP's next WRITE merges
                                        into its own entry
``tail_table``      ``qp_setup``        on all 512 QPs, a second WRITE completed first waits for the
                                        first
``buffer_slots``    ``dma_latency``     256 FLUSH and ATOMIC WRITE operations hold every buffer slot,
                                        a WRITE behind them still retires and the next FLUSH waits
``walk_append``     ``ordering``        a WRITE appended while a chain is walked, in every bank and
                                        queue position, leaves the ECC counters at 0
``ecc_banks``       ``drain``           a 1-bit error in every bank, corrected during a link update
                                        and during a retire read, with every log record checked
``pick_order``      ``peak``            twelve heads tagged in ring order and made ready during a walk
                                        are picked oldest first, as the commands of the FLUSHes behind
                                        them show, with coalescing at its reset value (section 4.11,
                                        rule 13)
``link_neighbour``  ``backpressure``    a walked chain retires one a cycle to its last entry, while a
                                        link update of another row of that entry's bank is read, for
                                        appends at every offset up to the chain's last ACK
``time_steps``      ``reset_clk``       ECC timestamps taken a few cycles apart step by one handshake
                                        round trip, three or four tsclk edges (section 5.2)
``pick_neighbour``  ``reset_ts``        a pick goes when the walk stops, though the even bank beside
                                        it holds a link write-back, for appends at every offset up to
                                        the pick, seen as the command of a FLUSH behind it (section
                                        4.11, rule 14)
``held_context``    ``coalesce_table``  a WRITE made head by the retire of the one ahead and held
                                        beside a walk, while its QP's context in the cache is newer
                                        than its macro word (three PSNs behind, or the disabled word of
                                        the initialization), retires in sequence with the right ACK PSN
                                        across PSN bit 22, for completions at every offset of the walk,
                                        and so do the QP's later operations from the cache, from the
                                        macro and after a set-up (R3-1, R3-2)
``held_setup``      ``tail_table``      set-ups of QPs never set up before, three at every offset of a
                                        walk beside a held WRITE whose QP is not in the context cache,
                                        take effect, and every QP evicted meanwhile reads back its own
                                        next PSN from its macro (R3-8)
``held_fatal``      ``ecc``             an uncorrectable word that ends a walk gives FATAL, and a WRITE
                                        held beside the walk is never acknowledged and the FLUSH behind
                                        it gives no command (R3-9)
``held_reset``      ``ecc_banks``       ``rst_n`` at four points of a hold, then the held tag reused by
                                        its QP beside a walk, and a short mixed stream (R3-2, R3-13)
``held_evict``      ``pick_order``      a held WRITE whose context was read ahead and installed, and
                                        then evicted by the set-ups of eight new QPs during the hold,
                                        is not read ahead again, so it misses when the walk ends and
                                        the FLUSH behind it gives its command one cycle later than
                                        when the set-ups find their QPs cached (section 4.6)
``append_race``     ``walk_append``     an operation appended in the cycles around its tail's retire,
                                        from four before to four after the tail's completion, in three
                                        banks, is acknowledged, and so is every operation of a short
                                        random run with completions one to three cycles after their
                                        descriptors, with no tag left busy (section 4.4)
``psn_boundary``    ``held_context``    a PSN gap across 0x400000 and a repeat across the wrap from
                                        0xFFFFFF give NAK 3, ACKs and commands with the nearest full
                                        PSN (section 4.6)
``time_jump``       ``time_steps``      a pending ACK leaves within 93 cycles of a forward step of the
                                        NIC time by 2^32 ns or more, with time-outs of 2,000 ns and
                                        0xFFFFF000 ns (section 5.2)
``time_wrap``       ``pick_neighbour``  across the wrap of the NIC time at 2^48 ns the time base stays
                                        fresh, and time-outs, coalescing and ECC timestamps go on, while
                                        a step back is still refused (section 5.2)
``fence_latency``   ``buffer_slots``    a fenced FLUSH or ATOMIC WRITE, of another QP or of the same QP,
                                        gives its command within 9 cycles of the completion that frees
                                        it, and an unfenced one of the same QP within 8 (section 4.10)
==================  ==================  ==============================================================

The four held-pick tests hold a WRITE beside a chain of twelve done WRITEs
of another QP, whose head is completed last, and sweep the WRITE's
completion or the set-ups over the cycles from the head's completion to the
chain's last ACK. ``held_fatal`` first runs clean passes at every offset and
takes as held those at which the WRITE's ACK follows the chain's last ACK by
the smallest gap of the sweep. Three of them are then repeated with the
chain's last word uncorrectable, each after a reset, so the test relies on
the block keeping the same timing in both passes up to that word.
``held_reset`` steps the reset from the earliest pick of the held WRITE to
the issue of the chain's last entry, as section 4.10 places them.

``held_evict`` holds its WRITE beside a chain of 48, with coalescing at 16
PSNs so that the ACK stream stays free, and sends the set-ups from ten
cycles after the head's completion, once the prefetch has been installed.
Its two passes each start from a reset and differ only in the QPs of the
set-ups, so the test relies on the block keeping the same timing in both.

The two neighbour tests take the span of their append offsets from a first
pass in each bank without an append, so that the sweep follows the pipeline's
timing. ``link_neighbour`` reads the cycles of retirement from the ACKs of one
QP with a coalescing limit of one PSN, and so relies on each ACK leaving as
its retire is merged.

The testbench has its own model of the 256x64 macro, which the sign-off
configuration names as the macro's model for the RTL and the netlists. It
behaves as the kit's macro with a corrected write, and stores a written word
with chosen bits inverted when its data bits 56:0 match a pattern that the
testbench sets. It is used for the two words of one atomic-buffer slot, which
the INJECT register cannot both reach, and the testbench fails when the model
stores no such word.

The random-tag figure is taken over 100,000 cycles after a start of 2,000
cycles. Its rate over 10,000 cycles varies by about 16 operations per 1,000
cycles from one part of the window to the next. Over seeds 1 to 9 the figure
spread by 60 with a window of 10,000 cycles and by 8 with the longer one (run
r20). The run also prints the rate of each part of 10,000 cycles.

Two Murphi models are checked before the ordering RTL. The message model holds
two QPs with three operations each, any completion order and fences, and treats
a message that a state does not expect as an error. The pipeline model holds the
tail table, the link update and the retire register with forwarding, cycle by
cycle. Both check ownership, data, order and deadlock, and every counterexample
becomes a testbench case.

The sign-off command checks the testbench on RTL and netlists with coverage and
mutants, equivalence, the clock-domain crossing, timing, the electrical limits,
the layout, the power grid and static drop, DRC and LVS. The project's own
scripts cover the rest, as listed below.

=========================  ===========================================================
Script                     Check
=========================  ===========================================================
Scan shift                 a pattern shifted through every chain of the routed
                           netlist comes out as section 5.4 gives
Outputs after reset        a short four-state simulation in which ``req_ready``,
                           ``cpl_ready``, ``dma_valid`` and ``ack_valid`` are never
                           unknown after each reset
Floorplan and scan         utilization, keep-outs, macro orientation, chains and
                           routing layers of sections 5.4, 7.1, 7.2 and 7.5
SLVT share                 at most 32% of cells are SLVT
Pin order                  pin sides, order, layers and pitch of section 7.4
Skew and insertion delay   the skew and insertion delay of the tree against
                           section 6.4
RC correlation             estimated against extracted delay on the 1,000 worst
                           setup paths (section 6.4)
Stage margins              the WNS of every stage against section 6.4
=========================  ===========================================================

The figures of each run are recorded with it.
