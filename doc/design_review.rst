.. ---------------------------------------------------------------------------
.. design_review.rst    review findings and their fixes
.. ---------------------------------------------------------------------------

==================================
rdma_retire: Design Review Record
==================================

1 Findings
==========

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. A second
reading of the plan later added four cases (R2-1 to R2-4). Each finding below
names its failing case, its severity, the fix now in the specification, and the
test or run that covers it, with its result on commit ``31ccf04`` where the
twelve bench runs pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A QP holds one WRITE A. B of the same QP is appended while A is read for
       retire. The link write into A lands after the retire read saw no link, A
       retires as the last entry, and B is never made head.
     - high
     - The end of a list is decided at the tail table only, by compare and clear
       in the intake's look-up cycle. A retire that finds no link while the tail
       has moved waits for the link write. Pending ROB writes are forwarded to
       retire reads.
     - Pipeline model; bench run ``ordering`` (appends in every relative cycle
       around the retire). Both pass.
   * - DR-2
     - Ten done WRITEs of one QP. With the successor's address taken from the
       decoded word, retires land every 2 to 3 cycles, below the peak of one a
       cycle.
     - high
     - The walk follows the raw link at the SRAM output. SEC-DED runs one cycle
       behind and the walk replays on a corrected link.
     - Bench runs ``peak`` (FIGURE peak_retire_per_kcycle) and ``ecc`` (1-bit
       error in a link). Both pass, peak at 1,000.
   * - DR-3
     - Sequential tags with the bank taken from the top tag bits all fall in one
       bank, so two interleaved QPs reach 0.33 operations a cycle.
     - high
     - bank = tag mod BANKS, row = tag div BANKS.
     - Bench runs ``workload`` (sequential tags) and ``random_even`` (random
       tags, now over 100,000 cycles); throughput model at 6, 8 and 10 banks.
       Covered by runs r25 and r27: with the held pick and its context
       prefetch, random_even gives 836 to 841 at seeds 1 to 9 (777 to 837 over
       10,000 cycles before it), the workload 866 to 883, and the model 827,
       866 and 871 at 6, 8 and 10 banks.
   * - DR-4
     - Three even QPs retire round robin. With the context macro chosen by QP
       bit 0, each switch reads and writes one single-port macro.
     - high
     - Macro chosen by the XOR of the nine QP bits, and an 8-entry context cache
       written back on eviction. The worst case is stated as a limit.
     - Bench run ``random_even``; throughput model worst case (717). The run
       passes.
   * - DR-5
     - A QP's context stays in the engine's register after a retire, and a
       set-up written straight to the macro is later overwritten by it.
     - high
     - Set-up and disable are in-order pseudo-operations through the engine,
       accepted only for an idle QP.
     - Bench run ``qp_setup``. Passes.
   * - DR-6
     - With one fence count and no epochs, a fenced operation is freed by a later
       operation's retire, and a fenced operation at the head of the ready queue
       blocks the operations it waits for.
     - high
     - 2-bit epoch per operation, four counts, a fourth fence stalls the intake,
       and a waiting fenced operation parks outside the picker.
     - Message model; bench run ``ordering`` (four fences). Both pass.
   * - DR-7
     - A 2-bit error turns a WRITE into an ATOMIC WRITE. A link update re-encodes
       the word as clean and the block commits another operation's payload.
     - high
     - A flagged word is never re-encoded. It is written back poisoned, and an
       uncorrectable ROB word at retire is fatal.
     - Bench run ``ecc``. Passes.
   * - DR-8
     - The boundary registers clear one edge after rst_n is sampled, so a
       transfer completes on that edge. A time-base reset makes the time read 0.
     - medium
     - The four handshake outputs are gated by the registered reset. The snapshot
       carries a valid bit that ts_rst_n clears.
     - Bench runs ``reset_clk`` and ``reset_ts``. Both pass.
   * - DR-9
     - Counting the stages from a WRITE's completion to the FLUSH behind it gives
       11 cycles against 9.
     - high
     - Successor read and context look-up issued from the raw word. The command
       is issued 8 edges after the completion.
     - Bench run ``dma_latency`` (FIGURE dma_issue_cycles). Passes at 8.
   * - DR-10
     - The named flops alone exceed the area given to 50,000 cells, so the first
       outline is too small.
     - medium
     - Size estimated with scan flop area, and the bank count and outline taken
       from the trial synthesis.
     - Runs r02 and r03 (104,459 cells at 8 banks, 93,896 at 6). The planned
       size is corrected in the specification.
   * - R2-1
     - A completion owed from before rst_n arrives after the sweep, finds its
       reused tag busy and completes a new WRITE whose data is not placed.
     - high
     - After rst_n, operations are refused and completions discarded until a
       configuration write sets ops_enable. The transport engine sets it once the
       DMA engine has returned its old completions.
     - Bench run ``reset_clk``. Passes.
   * - R2-2
     - A WRITE's completion arrives while its descriptor waits behind a fence
       stall. Rejecting it hangs the QP, and holding it blocks the completion
       port.
     - high
     - Every transferred descriptor is tag-checked and marked busy in the next
       cycle, ahead of the fence stall. The interface states that a host write
       starts only after its descriptor has transferred.
     - Message model; bench run ``ordering``. Both pass.
   * - R2-3
     - An uncorrectable context disables a QP. Its other operations either hang
       every later fence or are never acknowledged.
     - high
     - A disabled QP drains in order, releasing epoch counts and buffer slots,
       and reports its operations in DRAINED descriptors.
     - Message model; bench run ``drain``. Both pass.
   * - R2-4
     - After a fatal ROB error the request stream is closed, so the log entry of
       that error can only be lost by the reset that reopens it.
     - medium
     - In the fatal state the request stream stays open for configuration
       packets, and operations are refused.
     - Bench run ``ecc``. Passes.

2 Held pick and context prefetch
================================

After RTL freeze a picker's offer that P1 does not take is kept in a held pick,
and the context of its QP is read into the cache while the walk goes on
(Design Specification, sections 4.4 to 4.6, section 4.11 rules 2, 13 and 14,
and section 9). The change was reviewed against the requirements and the
Design and Interface Specifications alone, without the RTL. Each case was
worked through the stated rules, cycle by cycle where they fix the cycle, and
checked for the properties that the requirements ask of the ordering engine
(Function, ordering engine). These are PSN order on every QP, fences, placement
before flush before commit, exactly one DMA command for each FLUSH and ATOMIC
WRITE, ACK order on every QP, and no retirement lost or repeated. The figures of section 9 were recomputed
with the throughput model, and once with a copy of it that charges the held
pick's bank reads (R3-5).

A verdict is "holds", "ambiguous" when one reading of the text fails, or
"defect" when the text as written fails or states a figure that its own method
does not give. Nothing below is fixed yet, so the last column names the test
or run that would cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 11 24 16

   * - ID
     - Case
     - Text
     - Verdict
     - Change
     - Covered by
   * - R3-1
     - WRITE A of QP p retires and leaves p's context changed in the cache
       (next PSN 101, while the macro still holds 90 from its last write-back).
       Its successor B was not done when A was in P1, so B is made head,
       becomes ready and is held while a walk of QP r goes on. B's QP is
       registered, the macros are idle, and the prefetch reads 90 from the
       macro and installs it in the least recent entry. The cache now holds p
       twice. A look-up that takes the new entry gives B NAK syndrome 3 on a
       correct stream, and whichever copy is evicted last decides the next PSN
       and enable bit left in the macro.
     - Design Specification, section 4.6, third paragraph, and section 4.11,
       rule 2
     - defect, high
     - Make the prefetch only for a QP that is in neither the cache nor the
       retire register and has no set-up in flight, checked when the macro is
       read and again at the install. State that the cache holds at most one
       entry for each QP.
     - Bench test ``held_context`` (run r28), which holds a WRITE of a QP
       whose cached context is newer than its macro across a swept walk; a
       copy without the cache check fails it. The pipeline model of R3-7 was
       not extended.
   * - R3-2
     - The install is refused because the held pick B has just entered P1
       (the install waits while P1 holds a picked entry), and the prefetch is
       tried again. The text does not end the prefetch when B leaves the held
       pick. A retry after B has retired reads p's context from the macro
       while the newer copy is in the cache, which is the case of R3-1. A
       prefetch left over across a reset or the fatal state is open in the
       same way.
     - Section 4.11, rule 2 ("is tried again"), and section 4.6
     - ambiguous, medium
     - Drop the registered QP and any prefetch in progress when the held pick
       is issued, at reset and in the fatal state.
     - Bench test ``held_reset`` (run r28), rst_n at four points of a hold;
       a retry after the held pick has gone was not built.
   * - R3-3
     - A pick is held in cycle t. Section 4.5 says that the picker offers
       nothing new while the held pick is occupied, and rule 13 says that an
       offer is given back only while it is occupied, so an offer can exist
       then. Neither says in which cycle such an offer is made, what giving it
       back does to ``head`` and ``young``, or whether an offer made in the
       cycle in which the held pick is issued is held or given back.
     - Section 4.5 (P0) and section 4.11, rule 13
     - ambiguous, medium
     - State that only an offer made in the cycle in which the held pick
       fills is given back, that its ``head`` is set again one cycle later
       and it counts as not young, and that the picker makes no offer in the
       later cycles of a hold. The reference model and ``pick_order`` depend
       on this.
     - ``pick_order`` checks the order of twelve heads, not offers during a
       hold
   * - R3-4
     - A pick is held in bank 3 while a walk of another QP lasts 20 cycles.
       The bank serves the retire read, then the link write-back, then its
       queue head, and the pick's read gives way only to the bank of L or to a
       write-back. Read in every cycle of the walk, the held pick keeps bank
       3's initial writes and link-update reads out for 20 cycles, the queue
       fills and the in-order intake stalls. An append to the held pick
       itself waits behind these reads, so the held pick reaches P2 with its
       link update pending and goes to link wait. Section 4.5 bounds a link
       update by a few cycles because retire reads cannot repeat on one slot,
       but the held pick's read is such a repeat, so the bound becomes the
       length of the walk. Section 4.6 reads the held pick in every cycle that
       its bank allows and rule 14 in the cycle of the read of L, which differ
       in cycles without a read of L (a context miss, a full event queue). Run
       r25 shows the intake held by a full bank queue in 1,291 cycles of
       10,000 against 635 before, and link waits with re-reads rising from 13
       to 38.
     - Section 4.4, section 4.5 (last paragraph), section 4.6 and section
       4.11, rule 14
     - ambiguous, medium
     - Put the pick's read into the priority list of section 4.4 and say in
       which cycles it is made. Either let a non-empty queue head take the
       bank once the held pick's QP is registered, at the cost of a bubble
       when the walk ends in that cycle, or restate the bound on a link update
       with the walk in it.
     - None. ``link_neighbour`` and ``pick_neighbour`` cover the write-back,
       not the queue head.
   * - R3-5
     - The model of section 9.1 charges a bank only for the read that P0
       issues. The pick's read beside the walk, which the change repeats on
       one slot for the whole hold, the read of L that P1 does not take and
       the prefetch's wait for its bank are left out. Charged in a copy of the
       model, the held pick's reads lower the random-tag figure at 6 banks
       from 879 to 836 and lift the intake's bank-queue stalls to the level
       that run r25 measured on the RTL (table below). The text puts the gap
       between the model and the RTL down to the picker's order, but run r25
       gives that about 20 of a gap of about 43 at 8 banks.
     - Section 9, sizing table (Occupancy and Sustained), and section 9.1,
       against the requirements (Function, throughput, and Size)
     - defect, medium
     - Charge the pick's reads in the model, recompute the sizing table and
       the figures of section 9.1, and list what the model leaves out. The
       figure still passes 800 at every count, by 36 at the 6 banks that the
       sizing rule selects.
     - The throughput model, once changed
   * - R3-6
     - Section 9.1 gives the random-tag run on the RTL as 823 to 862 over
       seeds 1 to 9, and 777 to 837 before the held pick. Both are rates over
       10,000 cycles from the probe build of run r25. Section 10 takes the
       figure over 100,000 cycles and treats the spread over 10,000 cycles
       (60) as noise of the measurement, and the long window read 802 to 810
       before the change (run r20). No figure of the changed RTL measured as
       the testbench measures it is given.
     - Section 9.1, last paragraph, and section 10
     - defect, low
     - Quote ``random_even`` over its 100,000-cycle window on the changed RTL
       for seeds 1 to 9, and label the probe's figures as 10,000-cycle rates.
     - ``random_even``, not yet run on the change as far as the run records
       show
   * - R3-7
     - The pipeline model leaves the held pick and the prefetch out, because
       nothing but the picker reads or sets the head bit of a held slot and
       the model has no cache capacity. The held pick also takes its bank in
       every cycle of a hold (R3-4), which meets the bank queues and link
       waits that the model checks for deadlock. The prefetch reads a QP's
       context from its macro and writes it into the cache later, which is
       the pattern of counterexample P1. Neither is checked, and R3-1 and R3-2
       are faults of the kind that such a check finds.
     - Protocol Models, section 3.5, against the requirements (Design
       review, on the model of a pipeline that reads protocol state and
       writes it later)
     - defect, medium
     - Give the pipeline model a cache of one entry shared by two QPs, with
       misses and write-back, the held pick with its bank read, and the
       prefetch with its read and install. Each counterexample becomes a
       bench case.
     - None
   * - R3-8
     - QP s is idle and its set-up reaches the engine in cycle t, while the
       prefetch of the held pick's QP p read the macro in t-1 and installs in
       t. Set-up allocates the least recent entry (rule 3), and the install
       takes the least recent entry that P2 and P3 do not use, so both can
       choose one entry in one cycle. Each may write back a changed victim,
       and both victims can lie in one single-port macro. Rule 2 keeps the
       prefetch off a picked entry's read and install, and rule 3 keeps
       set-up off a freshly picked entry, but neither orders set-up against
       the prefetch.
     - Section 4.6, last paragraph, and section 4.11, rules 2 and 3
     - ambiguous, medium
     - Give set-up the cycle, make the install wait and repeat the check of
       R3-1, and keep the prefetch's macro read off a cycle with a set-up
       write-back.
     - Bench test ``held_setup`` (run r28): three set-ups at each of 28
       offsets of a hold with a prefetch; a copy whose install takes the
       set-up's entry fails it.
   * - R3-9
     - A walk of QP r meets an uncorrectable ROB word in P2 while a pick of QP
       p is held. The fatal state stops the picker and the walk, and P0 takes
       the held pick when the walk has ended. Read as written, the held pick
       is then retired and acknowledged after the FATAL descriptor, or a held
       FLUSH makes its issue pass and requests a command, which the Interface
       Specification, section 8, rules out.
     - Section 4.5 (P0) and section 4.8
     - defect, medium
     - The fatal state also stops the held pick and the prefetch, and entries
       behind the fatal word in P0 and P1 have no effect.
     - Bench test ``held_fatal`` (run r28): an uncorrectable word ends the
       walk while a WRITE and a FLUSH are held; a copy that lets the entry
       behind the fatal word retire fails it.
   * - R3-10
     - A held slot X is never the successor that a correct link names,
       because a slot is made head only after its predecessor has left the
       engine. A 1-bit error in the link field of the word in P1 can name X,
       which is busy and done, so P0 takes X along the walk while it sits in
       the held pick. P2 replays and cancels the read of L, and the text does
       not say what the cancel does to the ``head`` bit that P0 cleared.
       Restoring it makes X a head while it is held. Not restoring it suits
       X, but a ready head of another QP reached the same way is then owned by
       nothing and never retires, which was already open before the change.
     - Section 4.5 (P0, P1 and the replay in P2)
     - ambiguous, low
     - Either the look-up of L also requires that L is neither head nor held,
       or the cancel restores what P0 changed for a slot that no register
       owns.
     - ``ecc`` replays on a link, not onto a ready or held slot
   * - R3-11
     - The prefetch reads an uncorrectable context of p. It is not installed,
       the held pick misses, and its own read in P1 logs the error once,
       disables p with NAK syndrome 1 and drains the operation, as before the
       change. "A context word with an error" can also be read as the error
       bit (bit 25), which only makes every held operation of a drained QP
       miss. The text does not say that the prefetch's read neither logs nor
       counts, whether it is retried after an error, or that the high
       codeword counts too (rule 10).
     - Section 4.6, third paragraph
     - holds, wording low
     - Speak of a read with a corrected or uncorrectable codeword in either
       half, and state that the prefetch logs and counts nothing and is not
       retried.
     - ``ecc`` injects into the context macros, not during a hold
   * - R3-12
     - A WRITE can be ready in the cycle after its descriptor while its
       initial write is still in the bank queue. If the pick path is not
       forwarded as a retire read is, the raw word is that of the slot's
       previous operation and the prefetch takes the wrong QP. A bit error in
       the QP field does the same. The read is repeated in every cycle of the
       hold, so a read that logged its errors would log one error many times.
       With R3-1 a wrong QP costs only the prefetch, because the held pick's
       own retire read is forwarded and decoded.
     - Section 4.4, third and fourth paragraphs, and section 4.6
     - ambiguous, low
     - State that the pick path is forwarded as the retire read is and that
       its word is neither logged nor counted.
     - None
   * - R3-13
     - ``rst_n`` falls while a pick is held. The reset clears the clk domain,
       the held pick and the prefetch state with it, so no held slot is
       issued after the reset, when no slot is busy.
     - Design Specification, section 5.3
     - holds
     - Name the held pick and the prefetch state in the list of section 5.3.
     - ``reset_clk`` resets in mid-traffic, with a hold not ensured
   * - R3-14
     - The prefetched entry of p is evicted before the walk ends, by a
       set-up. The held pick misses and reads its context in its first P1
       cycle, as every picked entry does, at the cost of one stall. Whether
       the install makes the entry the most recent is not stated. If it does
       not, the next allocation takes it first.
     - Section 4.6 and section 4.11, rules 2 and 3
     - holds
     - State that the install makes the entry the most recent.
     - None
   * - R3-15
     - A walk starts with a picked entry A that misses while a pick is held.
       P1 holds for a cycle, so the picker's offer in that cycle is held. A's
       macro read and its install with the victim's write-back take the
       macros in both cycles, and rule 2 keeps the prefetch off them. Later
       entries of the walk never miss.
     - Section 4.5 (P0) and section 4.11, rule 2
     - holds
     - None
     - None
   * - R3-16
     - A fenced operation F is held while its epoch is not the oldest. It is
       issued when the walk ends and parks in P2, or is made head again when
       its park register is taken (rule 6), and the picker is then free. F
       keeps the picker only for the walk, which has priority anyway, so it
       never blocks the operations it waits for (section 4.7).
     - Sections 4.5 and 4.7, and section 4.11, rules 6 and 9
     - holds
     - None
     - ``ordering`` (four fences), without a fenced hold ensured
   * - R3-17
     - A FLUSH is held, issued when the walk ends, and makes its issue pass
       because its issued bit is clear. ``head`` and ``done`` change together
       in P3, so it is not ready again before its completion, and the second
       pass finds the issued bit set and retires. With the command-wait
       register taken it is made head again and repeats only the issue pass.
       Exactly one command results. With nothing else in flight no pick is
       held, so the 8 cycles of section 4.10 stand.
     - Sections 4.5, 4.10 and 4.11, rules 1 and 6
     - holds
     - None
     - ``dma_latency`` gives 8 on ``ceec6c8`` (run r25)
   * - R3-18
     - QPs p (held) and u (picked, missing) contend for the least recent
       entry. The install waits while P1 holds a picked entry, victims exclude
       the entries of P2 and P3, and the prefetch's macro read never shares a
       cycle with a picked entry's read or install, so the two never choose
       one entry or one macro in one cycle.
     - Section 4.6 and section 4.11, rule 2
     - holds
     - None
     - None
   * - R3-19
     - The held pick's read for its QP needs a bank that holds a link
       write-back. The read waits a cycle and the write-back goes first. The
       collision with an intake write is R3-4.
     - Section 4.11, rule 14
     - holds
     - None
     - ``pick_neighbour``
   * - R3-20
     - ACK order and single retirement across a hold. A QP has one head, and
       the held pick is that head, so no other operation of its QP retires
       while it is held. The held pick is issued once and is then owned by P0
       to P3 as a pick was before.
     - Sections 4.1 and 4.5
     - holds
     - None
     - The reference model's check in every bench run, of which run r25
       ran four on the change

The copy of the throughput model used for R3-5 charges one read of the held
pick's bank in every cycle of a hold, below the link write-back and above the
queue head. Its figures are listed below against those of section 9.1, in
operations per 1,000 cycles, lowest over seeds 1 to 5.

=====  ====================  ====================  ===================  ===================
BANKS  random_even, 9.1      random_even, charged  workload, 9.1        workload, charged
=====  ====================  ====================  ===================  ===================
6      879                   836                   874                  866
8      886                   875                   877                  876
10     865                   878                   880                  877
=====  ====================  ====================  ===================  ===================

With the reads charged, the bank occupancy of ``random_even`` goes from at most
60% to 66% at 6 banks and from 44% to 53% at 8 banks. The intake's bank-queue
stalls at 8 banks go from at most 51 cycles a window to between 1,092 and
1,309, and run r25 measured 1,291 on the RTL. The copy also charges cycles in
which no read of L is made, so it takes the wider reading of R3-4. It was not
committed.

2.1 Cases not worked
--------------------

The timing of the pick path was not recomputed. The change puts a 2:1 mux of
the held and the offered tag on the path from the picker's ready bits to the
banks' forwarding compare, for which section 6.3 has no line, and synthesis and
timing were not run on the change (run r25). The area of the 29 added flops
against the frozen outline, the scan of the new registers, and a walk that
never ends and so holds a pick for good, as it held the picker before the
change, were not worked either.

2.2 Open points
---------------

The RTL was not read, so it is not known whether it already makes the checks
that R3-1, R3-2 and R3-9 ask for. Run r25 lists eight 9-bit compares among the
added logic, which may be the cache check of R3-1. Whether the pick's read is
made in cycles without a read of L (R3-4) also decides how far the figures of
R3-5 apply.

2.3 Resolutions
---------------

Each finding was checked against the RTL of ``ceec6c8`` (``ordering_engine``,
``rob_banks``, ``rob_status``, ``qp_context`` and the top). The resolutions are
listed below. Commit ``44ec18a`` changes the RTL, ``5506462`` the Design
Specification, and ``9e5147d`` the throughput model and the Protocol Models.
The figures are those of run r27.

.. list-table::
   :header-rows: 1
   :widths: 5 41 36 18

   * - ID
     - Found in the RTL
     - Change
     - Commit
   * - R3-1
     - The case as worked does not arise. The prefetch reads only while its
       QP is in no cache entry (the eight compares), and never in a cycle with
       a context read of P1 or an install. Contexts leave the cache only as
       victims, with the write-back in the same cycle, and the entries of P2
       and P3 are never victims, so the macro holds the newest context of a
       QP that is not cached. The install was held off only for a picked entry
       in P1, though. A walked entry whose QP field is in error misses and
       reads the macro in its stalled cycle, and an install in that cycle
       dropped the changed victim's write-back, and the fill after it could
       give the QP a second entry.
     - The install also waits while P1 is stalled. Section 4.6 states the
       read and install rules and why no check at the install is needed.
       Open: a walked miss is filled without a second look-up, so a second
       entry still results when its wrong QP is installed by a set-up or a
       prefetch in its first P1 cycle. Set-up had this before the change.
     - ``44ec18a``, ``5506462``
   * - R3-2
     - The registered QP is dropped in the cycle after the held pick is
       issued, and the install needs the held pick, so a prefetch ends at the
       issue and is never retried after it. ``rst_n`` clears all of its state.
       In the fatal state a prefetch may still read and install, which only
       moves a context between the cache and its macro.
     - None in the RTL. Sections 4.6 and 4.8 state it.
     - ``5506462``
   * - R3-3
     - The picker offers in every cycle and clears the offered slot's head.
       The engine takes an offer only while the held pick is empty and the
       block is not fatal. Every other offer, also in the cycle in which the
       held pick is issued, is refused, and its head is restored from the
       restore register in the next cycle, where it counts as not young.
     - None in the RTL. Section 4.5 and rule 13 state it.
     - ``5506462``
   * - R3-4
     - The held pick is read in every cycle in which the walk sends the read
       of L and its bank is neither that of L nor holds a pending write-back,
       which is rule 14's reading. No read is made while P1 is stalled or the
       event queue holds P0. The read has priority over the scrub and the
       queue head.
     - None in the RTL, which keeps the held pick issued in the cycle the walk
       ends. Section 4.4 lists the bank priority with the pick's read,
       rule 14 the cycles, and section 4.5 bounds a link update in that bank
       by the walk.
     - ``5506462``
   * - R3-5
     - As found.
     - The model charges the held pick's read as the RTL issues it and the
       read of a successor that the walk does not take. The random-tag figure
       at 6, 8 and 10 banks is 827, 866 and 871 (879, 886 and 865 before),
       the sequential one 850, 872 and 875, and the occupancy 69%, 54% and
       44%. Section 9.1 lists what the model leaves out.
     - ``9e5147d``, ``5506462``
   * - R3-6
     - ``random_even`` over its 100,000-cycle window gives 836 to 841 for
       seeds 1 to 9, on ``ceec6c8`` and on ``44ec18a`` alike.
     - Section 9.1 quotes it and labels the figures of run r25 as rates over
       10,000 cycles.
     - ``5506462``
   * - R3-7
     - As found. The pipeline model has no read beside the walk and no cache
       capacity.
     - Not extended. The Protocol Models, sections 3.5 and 3.6, give why the
       held pick's reads cannot hide a deadlock and state that the prefetch is
       not covered, with the fault of R3-1 as an example. A model with a
       one-entry cache is open.
     - ``9e5147d``
   * - R3-8
     - Set-up has the cycle. The prefetch install is dropped in a set-up
       cycle and tried again, and the prefetch read is made only in a cycle
       without an install, so the two never choose one entry or use the macro
       in one cycle. A fill and a set-up never share a cycle either. The fault
       of R3-1 is of this kind, an install beside a context read of P1.
     - As R3-1. Section 4.6 and rule 3 state the order.
     - ``44ec18a``, ``5506462``
   * - R3-9
     - The fatal state clears the issue enable of P0, so neither the walk, the
       held pick nor an offer is issued, and offers are refused. An entry in
       P1 in the cycle of the fatal word, or issued in it, never reaches P2,
       so a held FLUSH makes no issue pass. Open, and older than the change: a
       context fill that completes in the cycle after the fatal word still
       logs its error and can send NAK 1 after FATAL.
     - None in the RTL. Section 4.8 states it.
     - ``5506462``
   * - R3-10
     - The walk takes L on busy and done alone and neither reads nor clears
       head, which only the picker clears. A cancelled L is dropped from P1
       and changes no status bit, so a held slot stays held and a ready head
       keeps its head bit.
     - None in the RTL. Section 4.5 states it.
     - ``5506462``
   * - R3-11
     - The prefetch's read is not taken, so it logs and counts nothing, and a
       corrected or uncorrectable codeword in either half keeps it from the
       cache. It is read again in later idle cycles while the pick is held.
     - None in the RTL. Section 4.6 states it.
     - ``5506462``
   * - R3-12
     - The pick's word takes the pick port's forwarding result, as the retire
       read does, and is neither decoded nor logged.
     - None in the RTL. Section 4.4 states it.
     - ``5506462``
   * - R3-13
     - Holds. ``rst_n`` clears the held pick and the prefetch state.
     - Sections 4.5 and 4.6 name them.
     - ``5506462``
   * - R3-14
     - Holds. An install makes its entry the most recent.
     - Section 4.6 states it.
     - ``5506462``
   * - R3-15
     - Holds.
     - None
     - none
   * - R3-16
     - Holds.
     - None
     - none
   * - R3-17
     - Holds. ``dma_latency`` gives 8 for seeds 1 to 9.
     - None
     - none
   * - R3-18
     - Holds for a picked entry. A walked entry that misses was not covered
       (R3-1).
     - As R3-1.
     - ``44ec18a``
   * - R3-19
     - Holds.
     - None
     - none
   * - R3-20
     - Holds.
     - None
     - none
