// ---------------------------------------------------------------------------
// ack_coalescer.sv    pending ACK table and ACK stream output
// ---------------------------------------------------------------------------

module ack_coalescer
  import rdma_retire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_q,
  input  logic                  scan_en,
  input  logic                  retire_valid,
  output logic                  retire_ready,
  input  logic [QP_WIDTH-1:0]   retire_qp,
  input  logic [PSN_WIDTH-1:0]  retire_psn,
  input  logic                  retire_drained,
  input  logic                  retire_send_now,
  input  logic                  nak_valid,
  output logic                  nak_ready,
  input  logic [QP_WIDTH-1:0]   nak_qp,
  input  logic [PSN_WIDTH-1:0]  nak_psn,
  input  logic [3:0]            nak_syndrome,
  input  logic                  fatal_valid,
  output logic                  fatal_ready,
  input  logic [TAG_WIDTH-1:0]  fatal_tag,
  input  logic                  response_valid,
  output logic                  response_ready,
  input  logic [127:0]          response_data,
  input  logic                  cpl_error_valid,
  output logic                  cpl_error_ready,
  input  logic [TAG_WIDTH-1:0]  cpl_error_tag,
  input  logic [3:0]            cpl_error_syndrome,
  input  logic [QP_WIDTH-1:0]   query_qp,
  output logic                  query_pending,
  input  logic [TIME_WIDTH-1:0] now_ns,
  input  logic                  time_stale,
  input  logic                  time_leap,
  input  logic [4:0]            coalesce_limit,
  input  logic [31:0]           coalesce_timeout,
  output logic                  retired_increment,
  output logic                  ack_valid,
  input  logic                  ack_ready,
  output logic [127:0]          ack_data
);

  localparam int ENTRIES    = ACK_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int PAIRS      = ENTRIES * (ENTRIES - 1) / 2;
  localparam int COUNT_BITS = 5;
  localparam int LIMIT_MAX  = 16;
  localparam int START_BITS = 40;

  localparam logic [1:0] KIND_ACK     = ACK_ACK[1:0];
  localparam logic [1:0] KIND_NAK     = ACK_NAK[1:0];
  localparam logic [1:0] KIND_DRAINED = ACK_DRAINED[1:0];

  typedef struct packed {
    logic [QP_WIDTH-1:0]  qp;
    logic [PSN_WIDTH-1:0] psn;
    logic                 drained;
    logic                 send_now;
  } retire_t;

  typedef struct packed {
    logic [QP_WIDTH-1:0]  qp;
    logic [PSN_WIDTH-1:0] psn;
    logic [3:0]           syndrome;
  } nak_t;

  // Fields fixed at allocation. A NAK entry keeps its syndrome in the low bits
  // of start, which it never needs because it is marked at once.
  typedef struct packed {
    logic [1:0]            kind;
    logic [QP_WIDTH-1:0]   qp;
    logic [START_BITS-1:0] start;
  } entry_key_t;

  // The entry covers PSNs next_psn - count to next_psn - 1.
  typedef struct packed {
    logic [PSN_WIDTH-1:0]  next_psn;
    logic [COUNT_BITS-1:0] count;
  } entry_span_t;

  typedef struct packed {
    logic [3:0]            descriptor_type;
    logic [3:0]            syndrome;
    logic [TAG_WIDTH-1:0]  tag;
    logic [QP_WIDTH-1:0]   qp;
    logic [PSN_WIDTH-1:0]  next_psn;
    logic [COUNT_BITS-1:0] count;
  } pick_t;

  // age bit of entries i < j
  // The timeout compare is written as a tree of 4-bit groups, because
  // synthesis maps a plain >= of these operands to a 32-bit ripple chain, the
  // slowest path of the block at placement.
  function automatic logic at_least(logic [31:0] value, logic [31:0] bound);
    logic [7:0] greater, equal;
    logic [3:0] greater_pair, equal_pair;
    logic [1:0] greater_half, equal_half;
    for (int i = 0; i < 8; i++) begin
      greater[i] = value[4*i +: 4] > bound[4*i +: 4];
      equal[i]   = value[4*i +: 4] == bound[4*i +: 4];
    end
    for (int i = 0; i < 4; i++) begin
      greater_pair[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
      equal_pair[i]   = equal[2*i+1] & equal[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      greater_half[i] = greater_pair[2*i+1] | (equal_pair[2*i+1] & greater_pair[2*i]);
      equal_half[i]   = equal_pair[2*i+1] & equal_pair[2*i];
    end
    return greater_half[1] | (equal_half[1] & (greater_half[0] | equal_half[0]));
  endfunction

  function automatic int pair(int i, int j);
    pair = i * (2 * ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Coalescing limit
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] limit_q;
  logic [COUNT_BITS-1:0] limit_less_q;
  logic                  limit_one_q;
  logic [COUNT_BITS-1:0] limit_clamped;

  always_comb begin
    if (coalesce_limit == '0) begin
      limit_clamped = COUNT_BITS'(1);
    end else if (coalesce_limit > COUNT_BITS'(LIMIT_MAX)) begin
      limit_clamped = COUNT_BITS'(LIMIT_MAX);
    end else begin
      limit_clamped = coalesce_limit;
    end
  end

  always_ff @(posedge clk) begin
    limit_q      <= limit_clamped;
    limit_less_q <= limit_clamped - 1'b1;
    limit_one_q  <= limit_clamped == COUNT_BITS'(1);
  end

  // ---------------------------------------------------------------------------
  // Retire buffer
  // ---------------------------------------------------------------------------

  // Two slots used in turn, so that a pop moves no data.
  retire_t [1:0] retire_slot_q;
  logic [1:0]    retire_held_q;
  logic          retire_write_q;
  logic          retire_read_q;
  logic          retire_ready_q;
  logic          retire_push;
  logic          retire_pop;
  retire_t       retire_incoming;
  retire_t       retire_head;
  logic [1:0]    retire_held_next;
  logic          retired_increment_q;

  assign retire_incoming = '{
    qp:       retire_qp,
    psn:      retire_psn,
    drained:  retire_drained,
    send_now: retire_send_now
  };

  assign retire_push = retire_valid & retire_ready_q;
  assign retire_head = retire_slot_q[retire_read_q];

  always_comb begin
    retire_held_next = retire_held_q;
    if (retire_pop) begin
      retire_held_next[retire_read_q] = 1'b0;
    end
    if (retire_push) begin
      retire_held_next[retire_write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_push) begin
      retire_slot_q[retire_write_q] <= retire_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      retire_held_q       <= '0;
      retire_write_q      <= 1'b0;
      retire_read_q       <= 1'b0;
      retire_ready_q      <= 1'b0;
      retired_increment_q <= 1'b0;
    end else begin
      retire_held_q       <= retire_held_next;
      retire_write_q      <= retire_write_q ^ retire_push;
      retire_read_q       <= retire_read_q ^ retire_pop;
      retire_ready_q      <= ~&retire_held_next;
      retired_increment_q <= retire_push & ~retire_drained;
    end
  end

  assign retire_ready      = retire_ready_q;
  assign retired_increment = retired_increment_q;

  // ---------------------------------------------------------------------------
  // NAK buffer
  // ---------------------------------------------------------------------------

  // A NAK waits for the retires that were buffered before it. A retire taken
  // in the same cycle as a NAK counts as later, so the operation that caused
  // the NAK is reported after it.
  nak_t       nak_q;
  logic       nak_held_q;
  logic [1:0] nak_older_q;
  logic       nak_turn_q;
  logic       nak_ready_q;
  logic       nak_push;
  logic       nak_pop;
  logic       nak_held_next;
  logic [1:0] nak_older_next;

  assign nak_push       = nak_valid & nak_ready_q;
  assign nak_held_next  = nak_push | (nak_held_q & ~nak_pop);
  assign nak_older_next = nak_push ? 2'(retire_held_q[0]) + 2'(retire_held_q[1]) - 2'(retire_pop)
                                   : nak_older_q - 2'(retire_pop);

  always_ff @(posedge clk) begin
    if (nak_push) begin
      nak_q <= '{qp: nak_qp, psn: nak_psn, syndrome: nak_syndrome};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      nak_held_q  <= 1'b0;
      nak_older_q <= '0;
      nak_turn_q  <= 1'b0;
      nak_ready_q <= 1'b0;
    end else begin
      nak_held_q  <= nak_held_next;
      nak_older_q <= nak_older_next;
      nak_turn_q  <= nak_held_next & (nak_older_next == '0);
      nak_ready_q <= ~nak_held_next;
    end
  end

  assign nak_ready = nak_ready_q;

  // ---------------------------------------------------------------------------
  // Event
  // ---------------------------------------------------------------------------

  logic                  event_valid;
  logic [QP_WIDTH-1:0]   event_qp;
  logic [PSN_WIDTH-1:0]  event_psn;
  logic [PSN_WIDTH-1:0]  event_next_psn;
  logic [1:0]            event_kind;
  logic                  event_send_now;
  logic [START_BITS-1:0] event_start;
  logic                  event_done;

  always_comb begin
    if (nak_turn_q) begin
      event_qp       = nak_q.qp;
      event_psn      = nak_q.psn;
      event_kind     = KIND_NAK;
      event_send_now = 1'b1;
      event_start    = START_BITS'(nak_q.syndrome);
    end else begin
      event_qp       = retire_head.qp;
      event_psn      = retire_head.psn;
      event_kind     = retire_head.drained ? KIND_DRAINED : KIND_ACK;
      event_send_now = retire_head.send_now | limit_one_q;
      event_start    = now_ns[START_BITS-1:0];
    end
  end

  assign event_valid    = nak_turn_q | retire_held_q[retire_read_q];
  assign event_next_psn = event_psn + 1'b1;
  assign nak_pop        = nak_turn_q & event_done;
  assign retire_pop     = ~nak_turn_q & retire_held_q[retire_read_q] & event_done;

  // ---------------------------------------------------------------------------
  // Pending table
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0]        entry_marked_q;
  entry_key_t [ENTRIES-1:0]  entry_key;
  entry_span_t [ENTRIES-1:0] entry_span;
  logic [ENTRIES-1:0]        key_clock;
  logic [ENTRIES-1:0]        span_clock;

  logic [ENTRIES-1:0]        open_hit;
  logic [ENTRIES-1:0]        merge_hit;
  logic [ENTRIES-1:0]        merge;
  logic [ENTRIES-1:0]        merge_mark;
  logic [ENTRIES-1:0]        flush;
  logic [ENTRIES-1:0]        evict;
  logic [ENTRIES-1:0]        scan_mark;
  logic [ENTRIES-1:0]        mark;
  logic [ENTRIES-1:0]        lowest_free;
  logic [ENTRIES-1:0]        claim;
  logic [ENTRIES-1:0]        allocate;
  logic [ENTRIES-1:0]        send;
  logic [ENTRIES-1:0]        oldest;
  logic [ENTRIES-1:0]        oldest_marked;
  logic                      any_merge;
  logic                      any_open;
  logic                      any_marked;
  logic                      has_free;
  logic                      need_entry;

  // event QP's open entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign open_hit[i]  = entry_valid_q[i] & ~entry_marked_q[i] & (entry_key[i].qp == event_qp);
    assign merge_hit[i] = open_hit[i]
                        & (entry_span[i].next_psn == event_psn)
                        & (entry_key[i].kind == event_kind);
  end

  assign any_merge  = |merge_hit;
  assign any_open   = |open_hit;
  assign any_marked = |entry_marked_q;
  assign has_free   = ~&entry_valid_q;
  assign need_entry = event_valid & ~any_merge;
  assign event_done = event_valid & (any_merge | has_free);

  assign lowest_free = ~entry_valid_q & (entry_valid_q + 1'b1);

  // When the table is full, the oldest entry is sent to make room, unless an
  // entry is already on its way out.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_update
    assign merge[i]      = event_valid & merge_hit[i];
    assign merge_mark[i] = merge[i] & (event_send_now | (entry_span[i].count >= limit_less_q));
    assign flush[i]      = event_valid & open_hit[i] & ~merge_hit[i];
    assign evict[i]      = need_entry & ~has_free & ~any_marked & ~any_open & oldest[i];
    assign claim[i]      = event_valid & lowest_free[i];
    assign allocate[i]   = need_entry & lowest_free[i];
    assign mark[i]       = merge_mark[i] | flush[i] | evict[i] | scan_mark[i]
                         | ((time_stale | time_leap) & entry_valid_q[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_valid_q  <= '0;
      entry_marked_q <= '0;
    end else begin
      entry_valid_q  <= allocate | (entry_valid_q & ~send);
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_marked_q[i] <= event_send_now | time_stale;
        end else if (send[i]) begin
          entry_marked_q[i] <= 1'b0;
        end else if (mark[i]) begin
          entry_marked_q[i] <= 1'b1;
        end
      end
    end
  end

  // The lowest free entry takes the fields of every event, needed or not,
  // which keeps the merge decision off the clock gate enables. A free entry
  // is never read.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_gate_key (
      .clk       (clk),
      .enable    (claim[i]),
      .scan_en   (scan_en),
      .gated_clk (key_clock[i])
    );

    clock_gate u_gate_span (
      .clk       (clk),
      .enable    (claim[i] | merge[i]),
      .scan_en   (scan_en),
      .gated_clk (span_clock[i])
    );

    entry_key_t  key_q;
    entry_span_t span_q;

    always_ff @(posedge key_clock[i]) begin
      key_q.kind  <= event_kind;
      key_q.qp    <= event_qp;
      key_q.start <= event_start;
    end

    always_ff @(posedge span_clock[i]) begin
      span_q.next_psn <= event_next_psn;
      span_q.count    <= entry_valid_q[i] ? span_q.count + 1'b1 : COUNT_BITS'(1);
    end

    assign entry_key[i]  = key_q;
    assign entry_span[i] = span_q;
  end

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // older[i][j] is set when entry i was allocated before entry j. The diagonal
  // is set, so that no entry holds itself back.
  logic [PAIRS-1:0]                older_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[j]) begin
          older_q[pair(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          older_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = older_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~older_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    assign oldest[i]        = &older[i];
    assign oldest_marked[i] = entry_marked_q[i] & (&(older[i] | ~entry_marked_q));
  end

  // ---------------------------------------------------------------------------
  // Timeout scan
  // ---------------------------------------------------------------------------

  // One entry is read each cycle. Its elapsed time is formed in the next cycle
  // and judged in the one after. An entry that was open when read and is still
  // open then is the same entry, because a sent entry stays free for a cycle.
  //
  // The start keeps 40 bits of the NIC time. Between two reads of an entry
  // the time moves on by less than 2^32 ns a snapshot, since a larger step
  // marks every entry, so the 40-bit elapsed time never wraps before it is
  // judged. Its bits 39:32 count as over any time-out.
  logic [INDEX_BITS-1:0] scan_pointer_q;
  logic [INDEX_BITS-1:0] scan_slot;
  logic                  scan_read_open_q;
  logic [START_BITS-1:0] scan_start_q;
  logic [START_BITS-1:0] scan_difference;
  logic                  scan_over_q;
  logic [COUNT_BITS-1:0] scan_count_q;
  logic                  scan_open_q;
  logic [31:0]           scan_elapsed_q;
  logic                  scan_full_q;
  logic                  scan_due;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      scan_pointer_q   <= '0;
      scan_read_open_q <= 1'b0;
      scan_open_q      <= 1'b0;
    end else begin
      scan_pointer_q   <= scan_pointer_q + 1'b1;
      scan_read_open_q <= entry_valid_q[scan_pointer_q] & ~entry_marked_q[scan_pointer_q];
      scan_open_q      <= scan_read_open_q;
    end
  end

  assign scan_difference = now_ns[START_BITS-1:0] - scan_start_q;

  always_ff @(posedge clk) begin
    scan_start_q   <= entry_key[scan_pointer_q].start;
    scan_count_q   <= entry_span[scan_pointer_q].count;
    scan_elapsed_q <= scan_difference[31:0];
    scan_over_q    <= |scan_difference[START_BITS-1:32];
    scan_full_q    <= scan_count_q >= limit_q;
  end

  assign scan_slot = scan_pointer_q - INDEX_BITS'(2);
  assign scan_due  = scan_open_q & (scan_over_q | at_least(scan_elapsed_q, coalesce_timeout) | scan_full_q);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_scan
    assign scan_mark[i] = scan_due & (scan_slot == INDEX_BITS'(i)) & entry_valid_q[i] & ~entry_marked_q[i];
  end

  // ---------------------------------------------------------------------------
  // Error buffers
  // ---------------------------------------------------------------------------

  logic                 fatal_held_q;
  logic                 fatal_ready_q;
  logic [TAG_WIDTH-1:0] fatal_tag_q;
  logic                 fatal_push;
  logic                 fatal_take;
  logic                 fatal_held_next;

  logic                 cpl_error_held_q;
  logic                 cpl_error_ready_q;
  logic [TAG_WIDTH-1:0] cpl_error_tag_q;
  logic [3:0]           cpl_error_syndrome_q;
  logic                 cpl_error_push;
  logic                 cpl_error_take;
  logic                 cpl_error_held_next;

  logic                 pick_free;

  assign fatal_push          = fatal_valid & fatal_ready_q;
  assign fatal_take          = fatal_held_q & pick_free;
  assign fatal_held_next     = fatal_push | (fatal_held_q & ~fatal_take);

  assign cpl_error_push      = cpl_error_valid & cpl_error_ready_q;
  assign cpl_error_take      = cpl_error_held_q & ~fatal_held_q & pick_free;
  assign cpl_error_held_next = cpl_error_push | (cpl_error_held_q & ~cpl_error_take);

  always_ff @(posedge clk) begin
    if (fatal_push) begin
      fatal_tag_q <= fatal_tag;
    end
    if (cpl_error_push) begin
      cpl_error_tag_q      <= cpl_error_tag;
      cpl_error_syndrome_q <= cpl_error_syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fatal_held_q      <= 1'b0;
      fatal_ready_q     <= 1'b0;
      cpl_error_held_q  <= 1'b0;
      cpl_error_ready_q <= 1'b0;
    end else begin
      fatal_held_q      <= fatal_held_next;
      fatal_ready_q     <= ~fatal_held_next;
      cpl_error_held_q  <= cpl_error_held_next;
      cpl_error_ready_q <= ~cpl_error_held_next;
    end
  end

  assign fatal_ready     = fatal_ready_q;
  assign cpl_error_ready = cpl_error_ready_q;

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  // Errors go first, then the oldest marked entry, which keeps every QP's
  // descriptors in the order of its events.
  pick_t       pick_q;
  pick_t       pick_next;
  entry_key_t  picked_key;
  entry_span_t picked_span;
  logic        pick_valid_q;
  logic        pick_taken;
  logic        pick_load;
  logic        pick_clock;
  logic        response_held_q;
  logic        skid_valid_q;

  assign pick_taken = pick_valid_q & ~skid_valid_q & ~response_held_q;
  assign pick_free  = ~pick_valid_q | pick_taken;
  assign send       = (pick_free & ~fatal_held_q & ~cpl_error_held_q) ? oldest_marked : '0;
  assign pick_load  = fatal_take | cpl_error_take | (|send);

  always_comb begin
    pick_next   = '0;
    picked_key  = '0;
    picked_span = '0;
    if (fatal_held_q) begin
      pick_next.descriptor_type = ACK_FATAL;
      pick_next.tag             = fatal_tag_q;
    end else if (cpl_error_held_q) begin
      pick_next.descriptor_type = ACK_CPL_ERROR;
      pick_next.syndrome        = cpl_error_syndrome_q;
      pick_next.tag             = cpl_error_tag_q;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        picked_key  |= oldest_marked[i] ? entry_key[i] : '0;
        picked_span |= oldest_marked[i] ? entry_span[i] : '0;
      end
      pick_next.descriptor_type = 4'(picked_key.kind);
      pick_next.syndrome        = (picked_key.kind == KIND_NAK) ? picked_key.start[3:0] : 4'b0;
      pick_next.qp              = picked_key.qp;
      pick_next.next_psn        = picked_span.next_psn;
      pick_next.count           = picked_span.count;
    end
  end

  clock_gate u_gate_pick (
    .clk       (clk),
    .enable    (pick_load),
    .scan_en   (scan_en),
    .gated_clk (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_q <= pick_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_load | (pick_valid_q & ~pick_taken);
    end
  end

  // descriptor format
  logic [127:0] pick_descriptor;
  logic         has_range;

  assign has_range = (pick_q.descriptor_type == ACK_ACK) | (pick_q.descriptor_type == ACK_DRAINED);

  always_comb begin
    pick_descriptor                                 = '0;
    pick_descriptor[ACK_TYPE_LSB +: 4]              = pick_q.descriptor_type;
    pick_descriptor[ACK_SYNDROME_LSB +: 4]          = pick_q.syndrome;
    pick_descriptor[ACK_TAG_LSB +: TAG_WIDTH]       = pick_q.tag;
    pick_descriptor[ACK_QP_LSB +: QP_WIDTH]         = pick_q.qp;
    pick_descriptor[ACK_FIRST_PSN_LSB +: PSN_WIDTH] = pick_q.next_psn - PSN_WIDTH'(pick_q.count);
    if (has_range) begin
      pick_descriptor[ACK_LAST_PSN_LSB +: PSN_WIDTH] = pick_q.next_psn - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response buffer
  // ---------------------------------------------------------------------------

  // One entry with a registered ready takes a response every other cycle at
  // most. Responses go before the pick stage, so ACKs keep at least half of
  // the output.
  logic [127:0] response_q;
  logic         response_ready_q;
  logic         response_push;
  logic         response_taken;
  logic         response_held_next;
  logic         response_clock;

  assign response_push      = response_valid & response_ready_q;
  assign response_taken     = response_held_q & ~skid_valid_q;
  assign response_held_next = response_push | (response_held_q & ~response_taken);

  clock_gate u_gate_response (
    .clk       (clk),
    .enable    (response_push),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_q <= response_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      response_held_q  <= 1'b0;
      response_ready_q <= 1'b0;
    end else begin
      response_held_q  <= response_held_next;
      response_ready_q <= ~response_held_next;
    end
  end

  assign response_ready = response_ready_q;

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  logic [127:0] push_data;
  logic [127:0] out_q;
  logic [127:0] skid_q;
  logic         out_valid_q;
  logic         push;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clock;
  logic         skid_clock;

  assign push_data = response_held_q ? response_q : pick_descriptor;
  assign push      = (response_held_q | pick_valid_q) & ~skid_valid_q;
  assign out_free  = ~out_valid_q | ack_ready;
  assign out_load  = out_free & (skid_valid_q | push);
  assign skid_load = push & ~out_free;

  clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_q <= skid_valid_q ? skid_q : push_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | push;
      end
      skid_valid_q <= skid_valid_q ? ~out_free : skid_load;
    end
  end

  // ack_valid is gated by the registered reset, so that no descriptor
  // transfers on the edge after rst_n is sampled low.
  assign ack_valid = out_valid_q & rst_n_q;
  assign ack_data  = out_q;

  // ---------------------------------------------------------------------------
  // Pending query
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] query_hit;
  logic [1:0]         query_buffered;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_query
    assign query_hit[i] = entry_valid_q[i] & (entry_key[i].qp == query_qp);
  end

  for (genvar k = 0; k < 2; k++) begin : g_query_buffer
    assign query_buffered[k] = retire_held_q[k] & (retire_slot_q[k].qp == query_qp);
  end

  // Retires still in the buffer count as pending.
  assign query_pending = (|query_hit) | (|query_buffered);

endmodule
