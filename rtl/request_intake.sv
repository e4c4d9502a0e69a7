// ---------------------------------------------------------------------------
// request_intake.sv    request acceptance, tail table and fence epochs
// ---------------------------------------------------------------------------

module request_intake
  import rdma_retire_pkg::*;
#(
  parameter int BANKS     = 8,
  parameter int SLOT_BITS = $clog2(ROB_ROWS * BANKS)
) (
  input  logic                          clk,
  input  logic                          rst_n_q,
  input  logic                          scan_en,

  // request stream
  input  logic                          req_valid,
  input  logic [255:0]                  req_data,
  output logic                          req_ready,

  input  logic                          init_done,
  input  logic                          ops_enable,
  input  logic                          fatal,

  // slot status
  output logic [SLOT_BITS-1:0]          tag_query,
  input  logic                          tag_busy,
  output logic                          tag_set_valid,
  output logic [SLOT_BITS-1:0]          tag_set_tag,
  output logic                          tag_set_done,
  output logic                          accept_valid,
  output logic [SLOT_BITS-1:0]          accept_tag,
  output logic                          accept_head,
  output logic                          accept_clear,

  // ROB banks
  input  logic [BANKS-1:0][2:0]         queue_count,
  output logic                          write_valid,
  output logic [TAG_WIDTH-1:0]          write_tag,
  output logic [CODE_BITS-1:0]          write_codeword,
  output logic                          link_valid,
  output logic [TAG_WIDTH-1:0]          link_tag,
  output logic [TAG_WIDTH-1:0]          link_value,
  output logic                          hold_valid,
  output logic [TAG_WIDTH-1:0]          hold_tag,
  output logic [CODE_BITS-1:0]          hold_codeword,
  output logic                          hold_link_valid,

  // ordering engine
  output logic                          link_target_valid,
  output logic [TAG_WIDTH-1:0]          link_target_tag,
  input  logic [QP_WIDTH-1:0]           tail_check_qp,
  input  logic [TAG_WIDTH-1:0]          tail_check_tag,
  output logic                          tail_check_match,
  input  logic                          tail_clear_valid,
  input  logic [QP_WIDTH-1:0]           tail_clear_qp,
  output logic [1:0]                    oldest_epoch,
  output logic                          oldest_last,
  output logic [2:0]                    fences_outstanding,
  input  logic                          epoch_release_valid,
  input  logic [1:0]                    epoch_release,
  input  logic                          slot_free_valid,
  input  logic [7:0]                    slot_free,
  output logic                          setup_valid,
  output logic [QP_WIDTH-1:0]           setup_qp,
  output logic [PSN_WIDTH-1:0]          setup_psn,
  output logic                          setup_enable,
  input  logic                          setup_done,
  output logic [QP_WIDTH-1:0]           busy_query_qp,
  input  logic                          busy_query,
  input  logic                          query_pending,

  // atomic buffer
  output logic                          buffer_write_valid,
  output logic [7:0]                    buffer_write_slot,
  output logic [63:0]                   buffer_write_operand,
  output logic [48:0]                   buffer_write_address,
  input  logic                          buffer_write_ready,

  // registers
  output logic                          request_valid,
  output logic                          request_write,
  output logic [15:0]                   request_address,
  output logic [63:0]                   request_data,
  input  logic [63:0]                   response_data,
  input  logic [1:0]                    response_status,

  // REJECT and configuration responses
  output logic                          response_valid,
  output logic [127:0]                  response_descriptor,
  input  logic                          response_ready,
  output logic                          rejected_increment
);

  localparam int SLOTS     = ROB_ROWS * BANKS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int DEPTH     = 4;

  typedef struct packed {
    logic [3:0]           opcode;
    logic                 fence;
    logic [TAG_WIDTH-1:0] tag;
    logic [15:0]          field;
    logic [63:0]          data;
    logic [48:0]          address;
    logic [63:0]          operand;
  } descriptor_t;

  // descriptor and the findings of the tag stage
  typedef struct packed {
    descriptor_t descriptor;
    logic        out_of_range;
    logic        tag_taken;
    logic        tag_marked;
  } entry_t;

  function automatic logic [BANK_BITS-1:0] bank_of(logic [TAG_WIDTH-1:0] tag);
    bank_of = BANK_BITS'(tag % TAG_WIDTH'(BANKS));
  endfunction

  function automatic logic is_operation(logic [3:0] opcode);
    is_operation = (opcode == OP_WRITE) | (opcode == OP_FLUSH) | (opcode == OP_ATOMIC_WRITE);
  endfunction

  function automatic logic is_config(logic [3:0] opcode);
    is_config = (opcode == OP_CFG_WRITE) | (opcode == OP_CFG_READ);
  endfunction

  // one-hot row select from two small decoders
  function automatic logic [QP_COUNT-1:0] qp_select(logic valid, logic [QP_WIDTH-1:0] qp);
    logic [15:0] low;
    logic [31:0] high;
    low  = valid ? 16'(1) << qp[3:0] : '0;
    high = 32'(1) << qp[QP_WIDTH-1:4];
    for (int r = 0; r < QP_COUNT; r++) begin
      qp_select[r] = high[r / 16] & low[r % 16];
    end
  endfunction

  // A QP_SETUP write names its QP in the write data.
  function automatic logic [QP_WIDTH-1:0] qp_of(descriptor_t descriptor);
    if ((descriptor.opcode == OP_CFG_WRITE) & (descriptor.field == REG_QP_SETUP)) begin
      qp_of = descriptor.data[QP_WIDTH-1:0];
    end else begin
      qp_of = descriptor.field[QP_WIDTH-1:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------

  logic        req_ready_q;
  logic        transfer;
  logic        boundary_valid_q;
  descriptor_t boundary_q;

  assign transfer = req_valid & req_ready_q;

  // Only the fields in use are registered. The register takes a plain enable,
  // because a gated register that samples a port directly takes the port's
  // next value in simulation.
  always_ff @(posedge clk) begin
    if (transfer) begin
      boundary_q.opcode  <= req_data[REQ_OPCODE_LSB +: 4];
      boundary_q.fence   <= req_data[REQ_FENCE_BIT];
      boundary_q.tag     <= req_data[REQ_TAG_LSB +: TAG_WIDTH];
      boundary_q.field   <= req_data[REQ_REG_LSB +: 16];
      boundary_q.data    <= req_data[REQ_WDATA_LSB +: 64];
      boundary_q.address <= req_data[REQ_ADDRESS_LSB + 3 +: 49];
      boundary_q.operand <= req_data[REQ_OPERAND_LSB +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      boundary_valid_q <= 1'b0;
    end else begin
      boundary_valid_q <= transfer;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag stage
  // ---------------------------------------------------------------------------

  logic   in_range;
  logic   tag_set;
  entry_t staged;

  assign in_range  = boundary_q.tag < TAG_WIDTH'(SLOTS);
  assign tag_query = SLOT_BITS'(boundary_q.tag);
  assign tag_set   = boundary_valid_q & is_operation(boundary_q.opcode) & in_range & ~tag_busy;

  assign tag_set_valid = tag_set;
  assign tag_set_tag   = SLOT_BITS'(boundary_q.tag);
  assign tag_set_done  = boundary_q.opcode != OP_WRITE;

  assign staged.descriptor   = boundary_q;
  assign staged.out_of_range = ~in_range;
  assign staged.tag_taken    = in_range & tag_busy;
  assign staged.tag_marked   = tag_set;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [1:0]          queue_head_q;
  logic [2:0]          queue_count_q;
  logic [2:0]          queue_count_next;
  logic                queue_pop;
  entry_t [DEPTH-1:0]  queue_entry;
  entry_t              queue_front;

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic   load;
    logic   entry_clock;
    entry_t entry_q;

    assign load = boundary_valid_q & (queue_head_q + queue_count_q[1:0] == 2'(k));

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= staged;
    end

    assign queue_entry[k] = entry_q;
  end

  assign queue_front      = queue_entry[queue_head_q];
  assign queue_count_next = queue_count_q + 3'(boundary_valid_q) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      queue_head_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_head_q  <= queue_head_q + 2'(queue_pop);
      queue_count_q <= queue_count_next;
    end
  end

  // Room for what the boundary and tag stages may still hold.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= init_done & (queue_count_next + 3'(transfer) + 3'd1 <= 3'(DEPTH));
    end
  end

  assign req_ready = req_ready_q;

  // ---------------------------------------------------------------------------
  // Tail table
  // ---------------------------------------------------------------------------

  logic [QP_COUNT-1:0]                tail_valid;
  logic [QP_COUNT-1:0][TAG_WIDTH-1:0] tail_tag;
  logic [QP_COUNT-1:0]                tail_write;
  logic [QP_COUNT-1:0]                tail_clear;
  logic                               accept_go;
  entry_t                             a2_q;
  logic [QP_WIDTH-1:0]                a2_qp;

  assign tail_write = qp_select(accept_go, a2_qp);
  assign tail_clear = qp_select(tail_clear_valid, tail_clear_qp);

  for (genvar q = 0; q < QP_COUNT; q++) begin : g_tail
    logic                 row_clock;
    logic                 valid_q;
    logic [TAG_WIDTH-1:0] tag_q;

    clock_gate u_gate_row (
      .clk       (clk),
      .enable    (tail_write[q] | tail_clear[q] | ~rst_n_q),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    // The engine clears a row only when it holds the retiring tag and no
    // acceptance of its QP is linking to the entry, so the two never meet on
    // one row.
    always_ff @(posedge row_clock) begin
      valid_q <= tail_write[q] & rst_n_q;
      tag_q   <= a2_q.descriptor.tag;
    end

    assign tail_valid[q] = valid_q;
    assign tail_tag[q]   = tag_q;
  end

  // tail compare of the entry in P2
  assign tail_check_match = tail_valid[tail_check_qp] & (tail_tag[tail_check_qp] == tail_check_tag);

  // ---------------------------------------------------------------------------
  // Look-up stage
  // ---------------------------------------------------------------------------

  logic                 a2_valid_q;
  logic                 a2_advance;
  logic                 a2_load;
  logic                 a2_clock;
  logic [QP_WIDTH-1:0]  front_qp;
  logic                 front_tail_valid;
  logic [TAG_WIDTH-1:0] front_tail_tag;
  logic                 a2_tail_valid_q;
  logic [TAG_WIDTH-1:0] a2_tail_tag_q;

  assign front_qp  = qp_of(queue_front.descriptor);
  assign a2_load   = (queue_count_q != '0) & (~a2_valid_q | a2_advance);
  assign queue_pop = a2_load;

  // The entry being accepted now and a tail being cleared now are not yet in
  // the table, so they are passed on directly.
  always_comb begin
    front_tail_valid = tail_valid[front_qp];
    front_tail_tag   = tail_tag[front_qp];
    if (accept_go & (a2_qp == front_qp)) begin
      front_tail_valid = 1'b1;
      front_tail_tag   = a2_q.descriptor.tag;
    end else if (tail_clear_valid & (tail_clear_qp == front_qp)) begin
      front_tail_valid = 1'b0;
    end
  end

  clock_gate u_gate_a2 (
    .clk       (clk),
    .enable    (a2_load),
    .scan_en   (scan_en),
    .gated_clk (a2_clock)
  );

  always_ff @(posedge a2_clock) begin
    a2_q          <= queue_front;
    a2_qp         <= front_qp;
    a2_tail_tag_q <= front_tail_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      a2_valid_q      <= 1'b0;
      a2_tail_valid_q <= 1'b0;
    end else begin
      a2_valid_q <= a2_load | (a2_valid_q & ~a2_advance);
      if (a2_load) begin
        a2_tail_valid_q <= front_tail_valid;
      end else if (tail_clear_valid & (tail_clear_qp == a2_qp)) begin
        a2_tail_valid_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fence epochs
  // ---------------------------------------------------------------------------

  logic [1:0]                         current_epoch_q;
  logic [1:0]                         oldest_epoch_q;
  logic [1:0]                         oldest_next;
  logic [EPOCHS-1:0][TAG_WIDTH-1:0]   epoch_count_q;
  logic [1:0]                         a2_epoch;
  logic                               a2_command;
  logic                               a2_fence;

  assign a2_command = (a2_q.descriptor.opcode == OP_FLUSH) | (a2_q.descriptor.opcode == OP_ATOMIC_WRITE);
  assign a2_fence   = a2_q.descriptor.fence;
  assign a2_epoch   = current_epoch_q + 2'(a2_fence);

  // The acceptance decision arrives late, so it only selects between counts
  // formed from the registers.
  logic [EPOCHS-1:0][TAG_WIDTH-1:0]   epoch_count_up;
  logic [EPOCHS-1:0][TAG_WIDTH-1:0]   epoch_count_down;

  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch_count
    assign epoch_count_up[e]   = epoch_count_q[e] + TAG_WIDTH'(1);
    assign epoch_count_down[e] = epoch_count_q[e] - TAG_WIDTH'(1);
  end

  // oldest epoch: step past empty epochs up to the current one
  always_comb begin
    oldest_next = oldest_epoch_q;
    for (int step = 0; step < EPOCHS - 1; step++) begin
      if ((oldest_next != current_epoch_q) & (epoch_count_q[oldest_next] == '0)) begin
        oldest_next = oldest_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      current_epoch_q <= '0;
      oldest_epoch_q  <= '0;
      epoch_count_q   <= '0;
    end else begin
      oldest_epoch_q <= oldest_next;
      if (accept_go & a2_fence) begin
        current_epoch_q <= a2_epoch;
      end
      for (int e = 0; e < EPOCHS; e++) begin
        case ({accept_go & (a2_epoch == 2'(e)), epoch_release_valid & (epoch_release == 2'(e))})
          2'b10:   epoch_count_q[e] <= epoch_count_up[e];
          2'b01:   epoch_count_q[e] <= epoch_count_down[e];
          default: epoch_count_q[e] <= epoch_count_q[e];
        endcase
      end
    end
  end

  assign oldest_epoch       = oldest_epoch_q;
  assign fences_outstanding = {1'b0, current_epoch_q - oldest_epoch_q};

  // The oldest epoch is closed and one operation is left in it, net of a
  // release in this cycle.
  logic oldest_release;

  assign oldest_release = epoch_release_valid & (epoch_release == oldest_epoch_q);
  assign oldest_last    = (oldest_epoch_q != current_epoch_q)
                        & (((epoch_count_q[oldest_epoch_q] == TAG_WIDTH'(1)) & ~oldest_release)
                           | ((epoch_count_q[oldest_epoch_q] == TAG_WIDTH'(2)) & oldest_release));

  // ---------------------------------------------------------------------------
  // Buffer slots
  // ---------------------------------------------------------------------------

  logic [AWB_SLOTS-1:0] slot_free_q;
  logic [AWB_SLOTS-1:0] slot_free_next;
  logic [7:0]           free_slot_q;
  logic                 free_slot_valid_q;
  logic [7:0]           free_slot_next;
  logic                 free_slot_valid_next;
  logic                 slot_taken;
  logic [AWB_SLOTS-1:0] other_free;
  logic [AWB_SLOTS-1:0] level_valid;
  logic [7:0]           level_slot [AWB_SLOTS];

  // The next free slot is searched among the free slots other than the one
  // on offer, from registers alone, so that the acceptance decision only
  // selects between the two at the end of the cycle.
  always_comb begin
    other_free              = slot_free_q;
    other_free[free_slot_q] = 1'b0;
    for (int s = 0; s < AWB_SLOTS; s++) begin
      level_valid[s] = other_free[s];
      level_slot[s]  = 8'(s);
    end
    for (int width = AWB_SLOTS / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        level_slot[n]  = level_valid[2 * n] ? level_slot[2 * n] : level_slot[2 * n + 1];
        level_valid[n] = level_valid[2 * n] | level_valid[2 * n + 1];
      end
    end
  end

  assign slot_taken = accept_go & a2_command;

  always_comb begin
    slot_free_next = slot_free_q;
    if (slot_taken) begin
      slot_free_next[free_slot_q] = 1'b0;
    end
    if (slot_free_valid) begin
      slot_free_next[slot_free] = 1'b1;
    end

    free_slot_next       = free_slot_q;
    free_slot_valid_next = free_slot_valid_q;
    if (slot_taken) begin
      free_slot_next       = level_valid[0] ? level_slot[0] : slot_free;
      free_slot_valid_next = level_valid[0] | slot_free_valid;
    end else if (!free_slot_valid_q) begin
      free_slot_next       = slot_free;
      free_slot_valid_next = slot_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_free_q       <= '1;
      free_slot_q       <= '0;
      free_slot_valid_q <= 1'b1;
    end else begin
      slot_free_q       <= slot_free_next;
      free_slot_q       <= free_slot_next;
      free_slot_valid_q <= free_slot_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // QP enable
  // ---------------------------------------------------------------------------

  logic [QP_COUNT-1:0] qp_enable_q;
  logic [QP_COUNT-1:0] qp_set;
  logic                setup_commit;

  // Only QP_SETUP changes the enable here. A QP that an ECC error disabled
  // stays enabled at acceptance, and its operations drain in the engine.
  assign qp_set = qp_select(setup_commit, a2_qp);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      qp_enable_q <= '0;
    end else begin
      qp_enable_q <= (qp_set & {QP_COUNT{a2_q.descriptor.data[16]}}) | (qp_enable_q & ~qp_set);
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  logic                 a2_operation;
  logic                 a2_config;
  logic                 a2_setup;
  logic [15:0]          a2_register;
  logic [3:0]           syndrome;
  logic                 refuse;
  logic                 fence_block;
  logic                 slot_block;
  logic                 queue_block;
  logic                 tail_in_hold;
  logic                 link_needed;
  logic                 refuse_go;
  logic                 config_go;

  assign a2_register  = a2_q.descriptor.field;
  assign a2_operation = ~is_config(a2_q.descriptor.opcode);
  assign a2_config    = is_config(a2_q.descriptor.opcode);
  assign a2_setup     = a2_config & (a2_register == REG_QP_SETUP);

  // refusal, in order of precedence
  always_comb begin
    if (fatal) begin
      syndrome = REJECT_FATAL;
    end else if (!ops_enable) begin
      syndrome = REJECT_DISABLED;
    end else if (!is_operation(a2_q.descriptor.opcode)) begin
      syndrome = REJECT_OPCODE;
    end else if (a2_q.out_of_range) begin
      syndrome = REJECT_TAG_RANGE;
    end else if (a2_q.tag_taken) begin
      syndrome = REJECT_TAG_BUSY;
    end else if (!qp_enable_q[a2_qp]) begin
      syndrome = REJECT_QP_OFF;
    end else begin
      syndrome = '0;
    end
  end

  assign refuse = a2_operation & (syndrome != '0);

  // The bank queues must take the held word, a link update and, in the next
  // cycle, the new held word, so the hold never waits.
  assign tail_in_hold = hold_valid & (a2_tail_tag_q == hold_tag);
  assign link_needed  = a2_tail_valid_q & ~tail_in_hold;

  always_comb begin
    queue_block = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_count[b]
          + 3'(hold_valid & (bank_of(hold_tag) == BANK_BITS'(b)))
          + 3'(link_needed & (bank_of(a2_tail_tag_q) == BANK_BITS'(b)))
          + 3'(bank_of(a2_q.descriptor.tag) == BANK_BITS'(b)) > 3'(DEPTH)) begin
        queue_block = 1'b1;
      end
    end
  end

  assign fence_block = a2_fence & (current_epoch_q + 2'd1 == oldest_epoch_q);
  assign slot_block  = a2_command & (~free_slot_valid_q | ~buffer_write_ready);
  assign accept_go   = a2_valid_q & a2_operation & ~refuse & ~fence_block & ~slot_block & ~queue_block;
  assign refuse_go   = a2_valid_q & refuse & response_ready;

  // QP set-up: check, engine write, response
  logic setup_busy;
  logic setup_wait_q;
  logic setup_written_q;
  logic setup_respond;

  assign setup_busy    = a2_tail_valid_q | busy_query | query_pending;
  assign setup_respond = setup_written_q | ~setup_wait_q & setup_busy;
  assign setup_commit  = setup_valid & setup_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      setup_wait_q    <= 1'b0;
      setup_written_q <= 1'b0;
    end else if (a2_advance) begin
      setup_wait_q    <= 1'b0;
      setup_written_q <= 1'b0;
    end else if (setup_commit) begin
      setup_written_q <= 1'b1;
    end else if (a2_valid_q & a2_setup & (a2_q.descriptor.opcode == OP_CFG_WRITE) & ~setup_busy) begin
      setup_wait_q <= 1'b1;
    end
  end

  assign setup_valid  = a2_valid_q & setup_wait_q & ~setup_written_q;
  assign setup_qp     = a2_qp;
  assign setup_enable = a2_q.descriptor.data[16];
  assign setup_psn    = a2_q.descriptor.data[63:40];

  assign busy_query_qp = a2_qp;

  always_comb begin
    config_go = 1'b0;
    if (a2_valid_q & a2_config & response_ready) begin
      if (!a2_setup | (a2_q.descriptor.opcode == OP_CFG_READ)) begin
        config_go = 1'b1;
      end else begin
        config_go = setup_respond;
      end
    end
  end

  assign a2_advance = accept_go | refuse_go | config_go;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  assign request_valid   = config_go & ~a2_setup;
  assign request_write   = a2_q.descriptor.opcode == OP_CFG_WRITE;
  assign request_address = a2_register;
  assign request_data    = a2_q.descriptor.data;

  always_comb begin
    response_descriptor = '0;
    if (a2_config) begin
      response_descriptor[ACK_TYPE_LSB +: 4] = a2_q.descriptor.opcode;
      response_descriptor[ACK_REG_LSB +: 16] = a2_register;
      if (!a2_setup) begin
        response_descriptor[ACK_STATUS_LSB +: 2] = response_status;
        response_descriptor[ACK_RDATA_LSB +: 64] = response_data;
      end else if (a2_q.descriptor.opcode == OP_CFG_READ) begin
        response_descriptor[ACK_STATUS_LSB +: 2] = CFG_NO_REGISTER;
      end else if (!setup_written_q) begin
        response_descriptor[ACK_STATUS_LSB +: 2] = CFG_REFUSED;
      end
    end else begin
      response_descriptor[ACK_TYPE_LSB +: 4]              = ACK_REJECT;
      response_descriptor[ACK_SYNDROME_LSB +: 4]          = syndrome;
      response_descriptor[ACK_TAG_LSB +: TAG_WIDTH]       = a2_q.descriptor.tag;
      response_descriptor[ACK_QP_LSB +: QP_WIDTH]         = a2_qp;
      response_descriptor[ACK_FIRST_PSN_LSB +: PSN_WIDTH] = a2_q.descriptor.data[PSN_WIDTH-1:0];
    end
  end

  assign response_valid     = refuse_go | config_go;
  assign rejected_increment = refuse_go;

  // slot status at acceptance, and clean-up after a refusal
  assign accept_valid = accept_go | (refuse_go & a2_q.tag_marked);
  assign accept_tag   = SLOT_BITS'(a2_q.descriptor.tag);
  assign accept_head  = accept_go & ~a2_tail_valid_q;
  assign accept_clear = refuse_go;

  // ---------------------------------------------------------------------------
  // Hold register and bank requests
  // ---------------------------------------------------------------------------

  logic                 hold_valid_q;
  logic [TAG_WIDTH-1:0] hold_tag_q;
  rob_word_t            hold_word_q;
  rob_word_t            new_word;
  rob_word_t            linked_word;
  logic [CODE_BITS-1:0] hold_linked;
  logic                 hold_patch;

  always_comb begin
    new_word        = '0;
    new_word.psn    = a2_q.descriptor.data[ROB_PSN_WIDTH-1:0];
    new_word.epoch  = a2_epoch;
    new_word.qp     = a2_qp;
    new_word.opcode = a2_q.descriptor.opcode[1:0];
    new_word.fence  = a2_fence;
    new_word.slot   = a2_command ? free_slot_q : '0;
    new_word.link   = LINK_NONE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= accept_go;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_go) begin
      hold_tag_q  <= a2_q.descriptor.tag;
      hold_word_q <= new_word;
    end
  end

  // Both codewords of the held word are formed ahead, so that acceptance
  // only selects between them.
  always_comb begin
    linked_word      = hold_word_q;
    linked_word.link = a2_q.descriptor.tag;
  end

  secded_encode u_encode_hold (
    .data     (hold_word_q),
    .codeword (hold_codeword)
  );

  secded_encode u_encode_linked (
    .data     (linked_word),
    .codeword (hold_linked)
  );

  assign hold_valid = hold_valid_q;
  assign hold_tag   = hold_tag_q;
  assign hold_patch = accept_go & a2_tail_valid_q & tail_in_hold;

  assign hold_link_valid = hold_patch;

  assign write_valid    = hold_valid_q;
  assign write_tag      = hold_tag_q;
  assign write_codeword = hold_patch ? hold_linked : hold_codeword;

  assign link_valid = accept_go & link_needed;
  assign link_tag   = a2_tail_tag_q;
  assign link_value = a2_q.descriptor.tag;

  assign link_target_valid = accept_go & a2_tail_valid_q;
  assign link_target_tag   = a2_tail_tag_q;

  // atomic buffer
  assign buffer_write_valid   = accept_go & a2_command;
  assign buffer_write_slot    = free_slot_q;
  assign buffer_write_operand = a2_q.descriptor.operand;
  assign buffer_write_address = a2_q.descriptor.address;

endmodule
