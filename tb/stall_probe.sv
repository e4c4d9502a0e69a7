// ---------------------------------------------------------------------------
// stall_probe.sv    lost retire cycles by cause, probe build only
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the testbench by the probe build alone. It reads the design's
// internal signals by hierarchical name, so the sign-off bench, which also
// runs on netlists, never includes it.
module stall_probe;

  // retire stage (P2) outcome, or why P2 is empty
  typedef enum int {
    RETIRED,
    ISSUE_PASS,
    LINK_WAIT,
    PARK,
    COMMAND_WAIT,
    REREAD_LINK,
    REREAD_REGISTER,
    SCRUB,
    FATAL,
    CONTEXT_MISS,
    WALK_CANCELLED,
    EVENT_FULL,
    BANK_WALK,
    BANK_WRITE_BACK,
    WALK_NOT_DONE,
    PICKER_BUBBLE,
    NO_READY,
    CAUSES
  } cause_t;

  // acceptance stage of the intake
  typedef enum int {
    ACCEPTED,
    CONFIG,
    QUEUE_FULL,
    FENCE_FULL,
    BUFFER_FULL,
    NO_FREE_TAG,
    NO_REQUEST,
    REQUEST_STAGES,
    INTAKE_CAUSES
  } intake_t;

  string cause_name [CAUSES] = '{
    "retired",
    "issue pass of FLUSH/ATOMIC",
    "link wait",
    "fence park",
    "command path busy",
    "re-read, link update in flight",
    "re-read, wait register taken",
    "rewrite of corrected word",
    "fatal",
    "context miss",
    "walk cancelled behind P2",
    "event queue full (ACK side)",
    "pick blocked, walk's bank",
    "pick blocked, link write-back",
    "walk successor not done",
    "picker bubble, ready slot",
    "no ready slot"
  };

  string intake_name [INTAKE_CAUSES] = '{
    "accepted",
    "configuration packet",
    "bank queue full",
    "fence epochs full",
    "buffer slots full",
    "no free tag",
    "no request offered",
    "request in boundary/tag stage"
  };

  longint cause_count  [CAUSES];
  longint intake_count [INTAKE_CAUSES];
  longint window_cycles;
  longint busy_sum;
  longint ready_sum;
  longint free_sum;
  longint read_deferred;
  longint retire_reads;
  longint dma_stalled;
  longint ack_stalled;
  longint walk_reads;
  longint pick_reads;
  longint pick_misses;

  cause_t p0_cause;
  cause_t p1_cause;
  cause_t p2_cause;
  cause_t p0_cause_q;
  cause_t p1_cause_q;

  initial begin
    foreach (cause_count[i])
      cause_count[i] = 0;
    foreach (intake_count[i])
      intake_count[i] = 0;
    window_cycles   = 0;
    busy_sum        = 0;
    ready_sum       = 0;
    free_sum        = 0;
    read_deferred   = 0;
    retire_reads = 0;
    dma_stalled     = 0;
    ack_stalled     = 0;
    walk_reads      = 0;
    pick_reads      = 0;
    pick_misses     = 0;
    p0_cause_q      = NO_READY;
    p1_cause_q      = NO_READY;
  end

  // ---------------------------------------------------------------------------
  // Issue stage (P0)
  // ---------------------------------------------------------------------------

  function automatic cause_t issue_cause();
    if (rdma_retire_tb.dut.u_ordering_engine.walk_go | rdma_retire_tb.dut.u_ordering_engine.pick_go)
      return RETIRED;
    if (rdma_retire_tb.dut.u_ordering_engine.fatal_q)
      return FATAL;
    if (rdma_retire_tb.dut.u_ordering_engine.p1_stall)
      return CONTEXT_MISS;
    if (!rdma_retire_tb.dut.u_ordering_engine.p0_allow)
      return EVENT_FULL;
    if (rdma_retire_tb.dut.u_ordering_engine.walk_send) begin
      if (!rdma_retire_tb.dut.u_ordering_engine.pick_valid)
        return WALK_NOT_DONE;
      if (rdma_retire_tb.dut.u_ordering_engine.write_back_pending[rdma_retire_tb.dut.u_ordering_engine.pick_bank])
        return BANK_WRITE_BACK;
      return BANK_WALK;
    end
    if (|rdma_retire_tb.dut.u_rob_status.ready)
      return PICKER_BUBBLE;
    return NO_READY;
  endfunction

  // ---------------------------------------------------------------------------
  // Word stage (P1)
  // ---------------------------------------------------------------------------

  function automatic cause_t word_cause(cause_t from_issue);
    if (!rdma_retire_tb.dut.u_ordering_engine.p1_valid_q)
      return from_issue;
    if (rdma_retire_tb.dut.u_ordering_engine.p1_stall)
      return CONTEXT_MISS;
    if (!rdma_retire_tb.dut.u_ordering_engine.p1_live)
      return WALK_CANCELLED;
    return RETIRED;
  endfunction

  // ---------------------------------------------------------------------------
  // Retire stage (P2)
  // ---------------------------------------------------------------------------

  function automatic cause_t retire_cause(cause_t from_word);
    if (!rdma_retire_tb.dut.u_ordering_engine.p2_valid_q)
      return from_word;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_fatal)
      return FATAL;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_retire)
      return RETIRED;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_issue)
      return ISSUE_PASS;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_link_wait)
      return rdma_retire_tb.dut.u_ordering_engine.p2_scrub ? SCRUB : LINK_WAIT;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_park)
      return PARK;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_command_wait)
      return COMMAND_WAIT;
    if (rdma_retire_tb.dut.u_ordering_engine.p2_finish
        & rdma_retire_tb.dut.u_ordering_engine.p2_link_none
        & rdma_retire_tb.dut.u_ordering_engine.p2_link_in_flight)
      return REREAD_LINK;
    return REREAD_REGISTER;
  endfunction

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------

  function automatic intake_t intake_cause();
    if (rdma_retire_tb.dut.u_request_intake.accept_go)
      return ACCEPTED;
    if (rdma_retire_tb.dut.u_request_intake.a2_valid_q) begin
      if (!rdma_retire_tb.dut.u_request_intake.a2_operation)
        return CONFIG;
      if (rdma_retire_tb.dut.u_request_intake.fence_block)
        return FENCE_FULL;
      if (rdma_retire_tb.dut.u_request_intake.slot_block)
        return BUFFER_FULL;
      return QUEUE_FULL;
    end
    if (rdma_retire_tb.dut.u_request_intake.queue_count_q != 0
        || rdma_retire_tb.dut.u_request_intake.boundary_valid_q
        || (rdma_retire_tb.req_valid && rdma_retire_tb.req_ready === 1'b1))
      return REQUEST_STAGES;
    if (rdma_retire_tb.free_count == 0)
      return NO_FREE_TAG;
    return NO_REQUEST;
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // Sampled at the falling edge, when every signal of the cycle has settled.
  always @(negedge rdma_retire_tb.clk) begin : sample
    int     banks;
    int     walk_bank;
    int     pick_bank;
    bit     in_window;

    p0_cause = issue_cause();
    p1_cause = word_cause(p0_cause_q);
    p2_cause = retire_cause(p1_cause_q);

    in_window = rdma_retire_tb.cycle >= rdma_retire_tb.window_from
             && rdma_retire_tb.cycle < rdma_retire_tb.window_to
             && rdma_retire_tb.rst_n;

    if (in_window) begin
      window_cycles++;
      cause_count[p2_cause]++;
      intake_count[intake_cause()]++;
      busy_sum  += $countones(rdma_retire_tb.dut.u_rob_status.busy);
      ready_sum += $countones(rdma_retire_tb.dut.u_rob_status.ready);
      free_sum  += rdma_retire_tb.free_count;
      if (rdma_retire_tb.dut.u_ordering_engine.walk_go)
        walk_reads++;
      if (rdma_retire_tb.dut.u_ordering_engine.pick_go)
        pick_reads++;
      if (rdma_retire_tb.dut.u_ordering_engine.p1_miss)
        pick_misses++;
      if (rdma_retire_tb.dma_valid === 1'b1 && !rdma_retire_tb.dma_ready)
        dma_stalled++;
      if (rdma_retire_tb.ack_valid === 1'b1 && !rdma_retire_tb.ack_ready)
        ack_stalled++;

      // retire reads that meet a queued write or a write-back in their bank
      banks     = $bits(rdma_retire_tb.dut.u_rob_banks.write_back_pending);
      walk_bank = int'(rdma_retire_tb.dut.u_rob_banks.walk_tag) % banks;
      pick_bank = int'(rdma_retire_tb.dut.u_rob_banks.pick_tag) % banks;
      for (int b = 0; b < banks; b++) begin
        if ((rdma_retire_tb.dut.u_rob_banks.walk_read && walk_bank == b)
            || (rdma_retire_tb.dut.u_rob_banks.pick_read && pick_bank == b)) begin
          retire_reads++;
          if (rdma_retire_tb.dut.u_rob_banks.queue_count[b] != 0
              || rdma_retire_tb.dut.u_rob_banks.write_back_pending[b])
            read_deferred++;
        end
      end
    end

    p0_cause_q = p0_cause;
    p1_cause_q = p1_cause;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    longint lost;
    if (window_cycles != 0) begin
      lost = window_cycles - cause_count[RETIRED];
      $display("PROBE window %0d cycles, test %s, seed %0d", window_cycles,
               rdma_retire_tb.test_name, rdma_retire_tb.seed);
      $display("PROBE retire stage, per cycle");
      foreach (cause_count[i])
        $display("PROBE  retire %s %6d  %5.1f%%", pad(cause_name[i], 34), cause_count[i],
                 100.0 * cause_count[i] / window_cycles);
      $display("PROBE  retire %s %6d  %5.1f%%", pad("lost, total", 34), lost,
               100.0 * lost / window_cycles);
      $display("PROBE intake, per cycle");
      foreach (intake_count[i])
        $display("PROBE  intake %s %6d  %5.1f%%", pad(intake_name[i], 34), intake_count[i],
                 100.0 * intake_count[i] / window_cycles);
      $display("PROBE state, mean per cycle");
      $display("PROBE  mean %s %8.1f", pad("busy tags", 36), real'(busy_sum) / window_cycles);
      $display("PROBE  mean %s %8.1f", pad("ready slots", 36), real'(ready_sum) / window_cycles);
      $display("PROBE  mean %s %8.1f", pad("free tags at the source", 36), real'(free_sum) / window_cycles);
      $display("PROBE banks and ports, per window");
      $display("PROBE  count %s %6d", pad("walk reads taken", 35), walk_reads);
      $display("PROBE  count %s %6d", pad("pick reads taken", 35), pick_reads);
      $display("PROBE  count %s %6d", pad("context misses in P1", 35), pick_misses);
      $display("PROBE  count %s %6d", pad("retire reads sent", 35), retire_reads);
      $display("PROBE  count %s %6d", pad("retire reads over a queued write", 35), read_deferred);
      $display("PROBE  count %s %6d", pad("dma_valid with dma_ready low", 35), dma_stalled);
      $display("PROBE  count %s %6d", pad("ack_valid with ack_ready low", 35), ack_stalled);
    end
  end

endmodule

bind rdma_retire_tb stall_probe u_stall_probe ();
