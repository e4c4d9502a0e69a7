.. ---------------------------------------------------------------------------
.. models.rst    Murphi models of ordering, tags and the retire pipeline
.. ---------------------------------------------------------------------------

======================================
rdma_retire: Protocol Models
======================================

1 Models
========

The ordering and tag rules of ``rdma_retire`` are checked by two Murphi models
before the ordering RTL is written. The message model (``model/messages.m``)
treats the block, the transport engine and the DMA engine as exchanging
descriptors, completions, DMA commands and ACKs, and any message that a state
does not expect is an error. The pipeline model (``model/pipeline.m``) runs the
tail table, the bank queues, the link update and the three retire stages of the
Design Specification, section 4, cycle by cycle. Both are explored exhaustively
by rumur at the smallest size at which requests collide.

``make model`` generates each verifier with ``rumur --threads 4
--deadlock-detection stuttering``, compiles it with ``cc -O2 -mcx16`` and runs it
with a limit of 300 s. A run passes only when the verifier reports no error and
every cover property of the model is reached. Logs are written to
``build/model``. The run does not install rumur and stops with a message when
it is missing. ``make -C model broken`` runs the broken variants of section 5.

The results of the runs are listed below. Both ran on 4 threads of the project
machine while other jobs shared it.

==========  ==============================  ==========  ===========  ========  ======
Model       Size                            States      Rules fired  Run time  Result
==========  ==============================  ==========  ===========  ========  ======
messages    2 QPs, 4 or 5 tags, three       5,329,996   21,730,896   94 s      pass
            scenarios
pipeline    2 QPs, 2 banks of 2 rows, five  5,181,212   22,643,280   83 s      pass
            operations
==========  ==============================  ==========  ===========  ========  ======

Compiling the verifiers takes about 7 s for the message model and about 64 s
for the pipeline model, whose clock rule is large.

Both models end in a rule that only their final state enables. The stutter
check then reports, as a deadlock, every other state whose rules all lead back
to it. Every move of the transport engine and the DMA engine is bounded, so an
operation that can never retire or drain leaves the run in such a state. A loop
through several states without progress would not be reported. None is
expected, because every move other than an idle cycle advances an operation or
uses up a bound.

2 Message model
===============

2.1 Scope
---------

The model holds two QPs with three operations each, in any mix of WRITE and
command (FLUSH or ATOMIC WRITE), with fence bits, completions in any order, the
DMA engine's flush reads and commit writes, the four fence epochs, tag reuse
after the ACK, QP set-up and disable as in-order packets, the operations enable,
an uncorrectable QP context word, an uncorrectable ROB word and ``rst_n``. The
transport engine sends descriptors into an intake queue, and the block accepts
them in order. The exploration is split into three scenarios, each a start state
of the one run, as listed below.

========  ====  ==========  ======  ==========================================  =========
Scenario  Tags  Operations  Fences  Events                                      States
========  ====  ==========  ======  ==========================================  =========
MIXED     4     6           1       one uncorrectable context word, any QP,     1,654,304
                                    any time
FENCED    5     5           4       none                                        2,168,298
RESET     4     6           0       one ``rst_n`` and one uncorrectable ROB     1,507,394
                                    word at any time, one QP disable
========  ====  ==========  ======  ==========================================  =========

The FENCED scenario needs five tags, because a fourth outstanding fence waits
only when one operation of the oldest epoch and three fences are already in
the block.

2.2 Checks
----------

The model stops with an error when any of the following happens.

* A retire, drain or DMA command is not for the oldest outstanding operation of
  its QP, so placement, flush and commit follow PSN order on every QP.
* A fenced operation retires, or issues its command, before an operation
  accepted before it on any QP has retired or drained.
* A busy tag is not owned by the transport engine for the same QP (invariant
  "tag owned once"), or a descriptor arrives with a busy tag.
* A completion arrives for a tag that is not busy, for an operation that already
  has it, or for a command that was not issued.
* An operation retires on a completion of an earlier use of its tag.
* A tag is freed while its DMA request is outstanding.
* An ACK or DRAINED descriptor does not start at the oldest unacknowledged PSN
  of its QP, or covers an operation still in the ROB.
* A QP set-up that the transport engine sends for an idle QP is refused.
* A state other than the final one has no move that changes it (deadlock).

Twelve cover properties show that the scenarios reach what they are for: a
fourth fence waiting at acceptance, a completion arriving while its descriptor
waits, a wrap of the epoch ring, a parked fenced WRITE that is done before an
earlier operation, a full ready queue and a full atomic buffer, an operation
retired and not yet acknowledged, a drain waiting for an issued command, pending
DRAINED PSNs, a pending stale completion, the fatal state with work in flight,
and the final state.

2.3 Rules decided by the model
------------------------------

Writing the model needed the decisions below. Each is stated as a rule of the
block or of the transport engine.

1. An operation for a QP that an uncorrectable context or atomic-buffer word has
   disabled is accepted and drained, so that its tag stays busy until its own
   completion has arrived. REJECT syndrome 2 remains for a QP that QP_SETUP
   disabled or that was never set up, and the transport engine sends no
   operation for such a QP (counterexample M2).
2. After the CFG_WRITE that sets CONTROL.ops_enable, the transport engine sends
   operations only once its CFG_WRITE_RSP has transferred (counterexample M3).
3. The oldest-epoch pointer moves past every empty epoch other than the current
   one in every cycle, including the cycle in which a fence opens an epoch
   (counterexample M1).
4. While CONTROL.ops_enable is 0, and in the fatal state, every completion is
   discarded. The transport engine sets ops_enable only after the DMA engine has
   returned every completion that it owed, including those of refused WRITEs.
5. A drained FLUSH or ATOMIC WRITE whose command was issued waits for that
   command's completion, and one whose command was not issued drains at once.
6. The busy bit is set in the cycle after the descriptor transfers, and the host
   write starts after the transfer, so a WRITE's completion always finds its tag
   busy. The model takes the two as one step.
7. QP set-up and disable pass through the intake queue in order with the
   operations. The transport engine sends operations for a QP only after the
   response to its set-up, and none after a disable of it.
8. The NAK of a QP follows its pending ACK and precedes its DRAINED descriptors.

2.4 Counterexamples
-------------------

The model found the three faults below. Each is kept as a broken variant
(section 5) and as a testbench case.

M1, fence on an idle block. In the first draft the oldest-epoch pointer moved
only when a count fell to 0. QP 0 was set up and a fenced FLUSH arrived with
nothing outstanding. It opened epoch 1 while the empty epoch 0 stayed the
oldest, went to its park register at its first pass and was never released.
Rule 3 followed, and the case is ``tests/cases/model_fence_on_idle_block.txt``.

M2, WRITE for a failed QP. QP 1 was set up and a WRITE with tag 3 entered the
intake queue, its host write started. The context word of QP 1 then failed
(NAK pending), and at acceptance the WRITE was refused with REJECT syndrome 2.
Its completion came back for a free tag and drew CPL_ERROR syndrome 2. With the
check of a free tag relaxed, the next trace reused tag 3 for a command before
that completion came, which then drew CPL_ERROR syndrome 3. A reused WRITE would
have been marked done by the old completion. Rule 1 followed, and the case is
``tests/cases/model_failed_qp_write.txt``.

M3, WRITE behind the enable. After reset the transport engine sent QP_SETUP,
the CFG_WRITE that sets ops_enable and, directly behind it, a fenced WRITE. The
WRITE's completion came while ops_enable was still 0 and was discarded. The
WRITE was then accepted, never became done, and QP 1 hung with its later
commands behind it. Rule 2 followed, and the case is
``tests/cases/model_enable_then_write.txt``.

2.5 What the model leaves out
-----------------------------

The model was cut down to finish within five minutes. It leaves out the
following, which other checks or the testbench cover.

* ATOMIC WRITE is drawn as the same command kind as FLUSH. Both follow the same
  rules at this level (a command at the head of the QP, one buffer slot, retire
  on the command's completion).
* The intake queue holds two descriptors instead of four, and the atomic buffer
  two slots.
* Each scenario has its own limits: one fence in MIXED, four in FENCED, none in
  RESET; the context error only in MIXED; reset, the fatal state and the QP
  disable only in RESET. A tag is reused with at most one stale completion
  pending.
* ACKs are sent at any time, which covers the coalescing limit and the timeouts
  without modelling them. The 32-entry ACK table is not modelled.
* PSNs are numbered at acceptance, so a refused operation leaves no gap, and the
  PSN mismatch (NAK syndrome 3) is not reached. QP set-up always starts at PSN 0.
* Descriptors with unknown opcodes, out-of-range or busy tags, configuration
  reads and every register other than CONTROL.ops_enable and QP_SETUP are left
  out, as are SEC-DED correction and the time base.
* The refused set-up (status 1) is not reached, because the transport engine
  sends a set-up only for a QP that it sees idle. The model checks that the
  block never refuses one.

3 Pipeline model
================

3.1 Scope
---------

The model runs one rule per clock cycle, after the transport engine has offered
at most one operation for that cycle. Each cycle chooses which completion, if
any, arrives and which ready slot the picker takes. It holds two QPs and two
banks of two rows (four tags, bank = tag mod 2), five operations in a run, the
slot busy, done and head bits, the ROB words, a bank queue of two entries and a
write-back register in each bank, the tail table, the intake's hold register, P1
and P2 of the ordering engine, the link-wait register, the context cache and the
retire register. Operations are WRITEs or commands, and a command makes its
issue pass in P2 before it retires.

3.2 Checks
----------

The model stops with an error when any of the following happens.

* A retire read returns a word that was never written, or the word of an
  earlier operation of the slot.
* The slot in P2 is not busy or not done.
* The PSN of a retiring word differs from the context taken through the retire
  register, or from the next PSN of its QP (lost or repeated retire).
* A retire without a link clears a tail that is not its own slot, or leaves a
  later operation of its QP in the block (lost link).
* A state other than the final one has no move that changes it (deadlock).

Seven cover properties show that the run reaches a link wait, a link wait
caused by an append in the retire cycle, two link waits at once (engine stall),
a walk into a done successor, a walk behind a command's issue pass, a link
update with its write-back formed, and the final state.

3.3 Rules decided by the model
------------------------------

Writing the model needed the decisions below, stated as rules of the pipeline.

1. The P1 context look-up takes the retire register's value while the register
   holds the QP, and the cache otherwise (counterexample P1).
2. A retire read takes its word in its read cycle (P0), from the pending words
   present at the start of that cycle. The newest is the hold register, then a
   queued initial write, then a formed write-back. A link update whose read has
   been made and whose write-back is not yet formed is not forwarded, and a
   retire that meets it waits in the link-wait register.
3. The intake's look-up of tail[q] and the retire's compare-and-clear both use
   the value of tail[q] at the start of the cycle. An operation of q accepted in
   the retire cycle sends the retire to the link-wait register.
4. A slot in the link-wait register is released, and made head again, in the
   cycle after its word with a link has been written to its bank.
5. A link-update read at the head of a bank queue waits while the bank's
   write-back register is busy. An initial write at the head does not.
6. When P2 ends the walk (issue pass), the successor that P1 had read is
   cancelled, and its head bit stays clear until its predecessor retires.
7. A retire that did not walk into its successor sets the successor's head bit
   whatever its done bit.
8. The held word goes to its bank queue in the cycle after its acceptance,
   carrying the link when the next acceptance is of the same QP. If that queue
   is full, the word stays held and the intake stalls.
9. The picker may take any slot that was ready at the start of the cycle.

A cycle without an offer is clocked straight from the offer phase, so that a
hung pipeline is a state whose only move leads back to it. An earlier version
clocked it through a separate phase, and the stutter check then missed hangs.

3.4 Counterexamples
-------------------

The model found the fault below. It is kept as a broken variant and as a
testbench case.

P1, QP switch and back. WRITE a of QP 1 retired and left QP 1 in the retire
register. WRITE b of QP 0 was read next and WRITE c of QP 1 one cycle after it.
When b retired in P2 it switched the register to QP 0 and wrote QP 1 back to the
cache, and in the same cycle c looked up QP 1 in P1 and took the cache's old
next PSN. In P2 the register held QP 0, so c was compared with the stale value,
which the design would report as a PSN mismatch (NAK syndrome 3) on a correct
stream. Rule 1 followed, and the case is
``tests/cases/model_context_switch_back.txt``.

3.5 What the model leaves out
-----------------------------

The model leaves out the following.

* Fences and the park registers, drain, the fatal state and NAKs (the message
  model covers their order).
* SEC-DED, the replay on a corrected link and the poisoned write-back.
* The capacity of the context cache and its misses. Every look-up hits.
* The QP set-up pseudo-operation in the engine.
* The intake's boundary register, tag stage and request queue. An offered
  operation is accepted in its cycle or not at all.
* Back-pressure on the DMA command and ACK outputs.
* Queues of four entries, eight banks of 256 rows, and the picker's summary
  register. The picker uses the ready bits of the start of the cycle.
* Every read that the engine makes beside the walk: the held pick's read, the
  read of L that P1 does not take, and the picker's offer. The model's picker
  takes a slot only in a cycle in which the walk does not go on.
* The held pick and the prefetch of its context (Design Specification,
  sections 4.5 and 4.6). Section 3.6 gives what this leaves unchecked.

3.6 Held pick and prefetch
--------------------------

The model was not extended with the held pick, because its omission does not
hide a deadlock. A held slot is a picked slot whose retire read comes in a
later cycle, and nothing but the picker and the held pick reads or sets its
head bit, so the model's free choice of the cycle in which a ready slot is
picked covers its ownership. The held pick's read takes its bank only in cycles
in which the walk sends the read of L, and the walk never waits for a bank
queue: the successor's word is forwarded from the queue, and a link that is
not yet written ends the walk. The queue head of that bank therefore waits only
while the walk goes on, and the held pick is issued at most one cycle after
the walk ends. Its reads add delay, which the throughput model charges
(Design Specification, section 9.1), but close no cycle of waits.

The prefetch is not covered, and its omission is not safe in the same way. It
reads a context from its macro and installs it a cycle later, which is the
pattern of counterexample P1, and it depends on the capacity of the cache, its
misses and the write-back of its victims, all of which the model leaves out
(every look-up hits). Its correctness rests on the rules of the Design
Specification, section 4.6, on directed testbench cases and on the bench's
reference model, not on this model. The RTL had a fault of this kind (run
r27): an install in the cycle in which a walked entry reads its context
dropped the victim's write-back. A pipeline model with a cache of one
entry shared by two QPs, with misses, fills and write-backs, the held pick and
its prefetch would check it, and is left open.

4 Testbench cases
=================

Each counterexample, and each pipeline hazard that a broken variant showed,
becomes a directed testbench run described in ``tests/cases``, as listed below.

=================================  ==========================================
Case                               Origin
=================================  ==========================================
``model_fence_on_idle_block``      M1
``model_failed_qp_write``          M2
``model_enable_then_write``        M3
``model_context_switch_back``      P1
``model_append_at_retire``         variant ``pipeline_append_in_retire_cycle``
``model_successor_done_late``      variant ``pipeline_head_from_current_done``
=================================  ==========================================

5 Broken variants
=================

Every check of both models has been seen to fail. ``make -C model broken``
applies each edit in ``model/broken`` to its model, runs the verifier and
passes only when the verifier reports the violation that the edit names. It
also fails when an edit no longer applies. The variants and the violations
reported in the last run are listed below.

====================================  ============================================  ===========================================
Variant                               Edit                                          Violation reported
====================================  ============================================  ===========================================
messages_fence_in_queue               an unfree fence stays at the ready queue's    deadlock
                                      head instead of parking
messages_epoch_not_advanced           no oldest-epoch update when a fence opens     deadlock
                                      an epoch (M1)
messages_fence_shares_epoch           a fence joins the open epoch                  fenced command issued before an earlier
                                                                                    operation retired
messages_push_from_done               a completion pushes its slot without the      retire out of PSN order
                                      head check
messages_drain_without_completion     an issued command drains without its          tag released with its DMA request
                                      completion                                    outstanding
messages_ack_ahead                    an ACK covers the next PSN                    invariant "tag owned once"
messages_enable_with_stale_work       ops enabled with stale completions pending    completion for a tag that is not busy
messages_reject_after_error           a failed QP's operations refused (M2)         completion for a tag that is not busy
messages_no_wait_for_enable           operations sent behind the enable (M3)        deadlock
pipeline_append_in_retire_cycle       compare-and-clear ignores an append in the    deadlock
                                      retire cycle
pipeline_head_from_current_done       successor head set only when done             deadlock
pipeline_walk_on_raw_link             walk ignores the done bit                     slot in P2 is not done
pipeline_no_hold_forwarding           no forwarding from the hold register          retire read of a word never written
pipeline_no_queue_forwarding          no forwarding from queued initial writes      retire read of a word never written
pipeline_context_cache_only           P1 look-up ignores the retire register (P1)   PSN does not match the context
pipeline_no_context_forwarding        P2 ignores the retire register                PSN does not match the context
====================================  ============================================  ===========================================

The last run of all 16 variants took 11 minutes, most of it compiling the
pipeline variants.

6 Throughput model
==================

The throughput model (``model/throughput.py``) is a cycle model in Python of
the intake, the ROB banks and the ordering engine, described in the Design
Specification, section 9.1. It charges the held pick's read beside the walk and
the read of a successor that the walk does not take, as the RTL issues them.
Its figures for the two sustained workloads, the lowest over seeds 1 to 5, are
listed below in operations retired per 1,000 cycles, with the RTL at 8 banks
measured with the testbench's workload and random_even runs over seeds 1 to 9.

=============  =======  =======  ========  ==================================
Run            6 banks  8 banks  10 banks  RTL, 8 banks, seeds 1 to 9
=============  =======  =======  ========  ==================================
workload       866      871      874       849 to 885 over 10,000 cycles
random_even    861      874      880       832 to 856 over 100,000 cycles
=============  =======  =======  ========  ==================================

The RTL stays about 35 below the model with random tags. The Design
Specification, section 9.1, lists what the model leaves out.
