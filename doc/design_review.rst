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
       tags); throughput model at 6, 8 and 10 banks. The workload gives 830 to
       849 at seeds 1 to 5. random_even gives 803 at the bench's seed 1 but 777
       at seed 3, so it is open.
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
