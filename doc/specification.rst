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
``rob_status``         busy, done and head bit of each slot, ready picker             3 x 256 x BANKS
``rob_banks``          per-bank queue and arbitration, link read-modify-write,       BANKS x ``sram_256x64``
                       forwarding of pending writes, SEC-DED
``ordering_engine``    retire pipeline, raw-link walk, context register and cache,   8 contexts, 4 epochs
                       fences, drain, DMA command requests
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

Each slot has three status bits in flops.

* ``busy``: the tag is owned by an operation in the block.
* ``done``: for a WRITE, its completion has arrived. For a FLUSH or ATOMIC WRITE it
  is set at acceptance ("ready to issue"), cleared when the DMA command is issued,
  and set again by the command's completion.
* ``head``: the slot is the oldest operation of its QP, not retired, and not owned
  by the ordering engine.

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
cycle a bank makes one access, with this priority: the retire read of the
ordering engine, the link write-back, then the queue head. The intake stalls when
the queue it needs is full. Because initial writes and link updates of a slot
pass through one queue in order, a link update never reads a slot before its
initial write.

A retire read of a slot whose initial write or link write-back is still pending
takes the newest pending word instead of the SRAM word (forwarding). Pending
words are those in the intake's hold register, in the bank queue and in the
write-back register. A link update whose read has been made but whose write-back
has not yet been formed is not forwarded. Section 4.6 covers a retire that meets
it.

4.5 Ordering engine
-------------------

The engine retires up to one operation a cycle in three stages.

* P0, issue. The slot S comes from the walk (the raw link of the word in P1) or,
  when the walk has ended, from the picker. The retire read of S is sent to its
  bank, and ``head`` of S is cleared, so that the engine owns S.
* P1, word. The raw word of S arrives from the SRAM or from forwarding. Its raw
  link L selects the next slot. If L is busy and done, the read of L is sent in
  this cycle, which continues the walk at one retire a cycle. The context of the
  word's QP is looked up in the context cache. The word is decoded.
* P2, retire. The corrected word is used. If its link differs from the raw link
  that P1 used, the read of L is cancelled and the walk restarts from the
  corrected link (replay). An uncorrectable word is fatal.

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
   accepted in the same cycle. A link update to S is pending. S is not retired:
   it waits in the link-wait register until the link of S is written, and is
   then made head again, so that it is picked and read with its link.
6. Retire: the context is updated, the epoch count is decremented, the buffer
   slot of a FLUSH or ATOMIC WRITE is freed, the retire is sent to the ACK
   coalescer, and ``busy``, ``done`` and ``head`` of S are cleared. If S has no
   link, tail[q] = S is cleared (compare and clear, in the same cycle as the
   intake's look-up). If S has a link that the walk did not follow, ``head`` of
   the successor is set.

A single link-wait register is provided. While it is occupied, a second link wait
stalls the engine until the first is released. A link update completes within a
few cycles of its request, because the write-back has priority over queued
entries and retire reads cannot repeat on one slot while it waits.

4.6 Context register and cache
------------------------------

The context of the QP being retired is held in a register. The update loop, from
the register through the 24-bit increment, the PSN compare, the fence check and
the forwarding mux back to the register, takes one cycle, so back-to-back
operations of one QP retire every cycle. The PSN of S is checked against the low
22 bits of the next retire PSN, and the full PSN is taken from the context. A
mismatch sends NAK syndrome 3, and the operation still retires with next PSN =
its own PSN plus one.

The cache holds the contexts of the last 8 QPs retired. A hit costs nothing. A
miss stalls P1 while the context is read from its macro, and the least recently
used entry is written back if it changed. An uncorrectable context word disables
the QP (NAK syndrome 1) and is rewritten clean with enable 0 and error 1.

QP set-up (interface section 7.1) enters the engine as a pseudo-operation when
the intake has found the QP idle. It writes the cached entry if there is one, and
the macro otherwise.

4.7 Fences
----------

Every operation carries a 2-bit epoch. The intake holds the current epoch and a
count of outstanding operations for each of the four epochs. A fenced operation
opens a new epoch and belongs to it, and operations after it belong to it too.
The oldest epoch pointer advances while the oldest epoch's count is 0 and it is
not the current one. A fenced operation is free when its epoch is the oldest.
Opening a new epoch when all four are in use stalls the acceptance stage, so at
most three fences are outstanding. A parked operation is made head again when its
epoch becomes the oldest. It never blocks the operations that it waits for,
because it is outside the picker's view.

4.8 Drain and fatal state
-------------------------

An operation of a disabled QP retires as drained: no command, no PSN check, its
epoch count and buffer slot are released, and the coalescer sends it in a DRAINED
descriptor. A FLUSH or ATOMIC WRITE whose command was not issued drains at its
issue pass. An uncorrectable atomic-buffer word at the issue pass gives NAK
syndrome 2, disables the QP and drains the operation.

The fatal state stops the picker and the walk. The intake refuses operations and
the completion intake discards completions, and configuration packets are still
answered.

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
