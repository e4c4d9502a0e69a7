// ---------------------------------------------------------------------------
// rdma_retire.sv    atomic-write and flush-ordering retirement unit
// ---------------------------------------------------------------------------

module rdma_retire
  import rdma_retire_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tsclk,
  input  logic                   ts_rst_n,
  input  logic [TIME_WIDTH-1:0]  ts_time,

  input  logic                   req_valid,
  input  logic [255:0]           req_data,
  output logic                   req_ready,

  input  logic                   cpl_valid,
  input  logic [127:0]           cpl_data,
  output logic                   cpl_ready,

  output logic                   dma_valid,
  output logic [255:0]           dma_data,
  input  logic                   dma_ready,

  output logic                   ack_valid,
  output logic [127:0]           ack_data,
  input  logic                   ack_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS = $clog2(ROB_ROWS * BANKS);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_n_q;
  logic ts_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge tsclk) begin
    ts_rst_n_q <= ts_rst_n;
  end

  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // time and registers
  logic [TIME_WIDTH-1:0]      now_ns;
  logic                       time_valid;
  logic                       time_stale;
  logic                       time_leap;
  logic                       ops_enable;
  logic [4:0]                 coalesce_limit;
  logic [31:0]                coalesce_timeout;
  logic [3:0]                 inject_memory;
  logic [1:0]                 inject_mode;
  logic [5:0]                 inject_bit;
  logic                       inject_codeword;
  logic                       init_done;
  logic                       fatal;
  logic [2:0]                 fences_outstanding;
  logic                       retired_increment;
  logic                       rejected_increment;
  logic                       cpl_error_increment;
  logic                       cpl_discarded_increment;
  logic [15:0]                corrected_count;
  logic [15:0]                uncorrectable_count;
  logic [15:0]                lost_count;
  logic [3:0]                 record_index;
  logic [31:0]                record_info;
  logic [31:0]                record_address;
  logic [31:0]                record_timestamp;
  logic                       record_clear_valid;
  logic [3:0]                 record_clear_index;
  logic                       request_valid;
  logic                       request_write;
  logic [15:0]                request_address;
  logic [63:0]                request_data;
  logic [63:0]                register_data;
  logic [1:0]                 register_status;

  // slot status
  logic [SLOT_BITS-1:0]       tag_query;
  logic                       tag_busy;
  logic                       tag_set_valid;
  logic [SLOT_BITS-1:0]       tag_set_tag;
  logic                       tag_set_done;
  logic                       accept_valid;
  logic [SLOT_BITS-1:0]       accept_tag;
  logic                       accept_head;
  logic                       accept_clear;
  logic [SLOT_BITS-1:0]       completion_query;
  logic                       completion_busy;
  logic                       completion_done;
  logic                       done_set_valid;
  logic [SLOT_BITS-1:0]       done_set_tag;
  logic                       pick_valid;
  logic [SLOT_BITS-1:0]       pick_tag;
  logic                       pick_take;
  logic [SLOT_BITS-1:0]       ready_query_tag;
  logic                       ready_query;
  logic                       clear_valid;
  logic                       clear_busy;
  logic [SLOT_BITS-1:0]       clear_tag;
  logic                       head_set_valid;
  logic [SLOT_BITS-1:0]       head_set_tag;

  // ROB banks
  logic [BANKS-1:0][2:0]      queue_count;
  logic                       write_valid;
  logic [TAG_WIDTH-1:0]       write_tag;
  logic [CODE_BITS-1:0]       write_codeword;
  logic                       link_valid;
  logic [TAG_WIDTH-1:0]       link_tag;
  logic [TAG_WIDTH-1:0]       link_value;
  logic                       hold_valid;
  logic [TAG_WIDTH-1:0]       hold_tag;
  logic [CODE_BITS-1:0]       hold_codeword;
  logic                       hold_link_valid;
  logic                       walk_read;
  logic [TAG_WIDTH-1:0]       walk_tag;
  logic                       walk_taken;
  logic                       pick_read;
  logic [TAG_WIDTH-1:0]       read_pick_tag;
  logic [CODE_BITS-1:0]       pick_codeword;
  logic [BANKS-1:0]           write_back_pending;
  logic [1:0]                 forward_valid;
  logic [1:0][CODE_BITS-1:0]  forward_codeword;
  logic [1:0]                 override_valid;
  logic [1:0][TAG_WIDTH-1:0]  override_link;
  logic [CODE_BITS-1:0]       read_codeword;
  logic [TAG_WIDTH-1:0]       query_tag;
  logic                       query_queued;
  logic                       query_in_flight;
  logic [TAG_WIDTH-1:0]       wait_tag;
  logic                       wait_released;
  logic                       scrub_valid;
  logic [TAG_WIDTH-1:0]       scrub_tag;
  logic                       scrub_ready;

  // intake and engine
  logic                       link_target_valid;
  logic [TAG_WIDTH-1:0]       link_target_tag;
  logic [QP_WIDTH-1:0]        tail_check_qp;
  logic [TAG_WIDTH-1:0]       tail_check_tag;
  logic                       tail_check_match;
  logic                       tail_clear_valid;
  logic [QP_WIDTH-1:0]        tail_clear_qp;
  logic [1:0]                 oldest_epoch;
  logic                       oldest_last;
  logic                       epoch_release_valid;
  logic [1:0]                 epoch_release;
  logic                       slot_free_valid;
  logic [7:0]                 slot_free;
  logic                       setup_valid;
  logic [QP_WIDTH-1:0]        setup_qp;
  logic [PSN_WIDTH-1:0]       setup_psn;
  logic                       setup_enable;
  logic                       setup_done;
  logic [QP_WIDTH-1:0]        busy_query_qp;
  logic                       busy_query;
  logic                       query_pending;

  // atomic buffer
  logic                       buffer_write_valid;
  logic [7:0]                 buffer_write_slot;
  logic [63:0]                buffer_write_operand;
  logic [48:0]                buffer_write_address;
  logic                       buffer_write_ready;
  logic                       buffer_read_valid;
  logic [7:0]                 buffer_read_slot;
  logic [63:0]                buffer_operand;
  logic [48:0]                buffer_address;
  logic                       buffer_uncorrectable;
  logic [7:0]                 issued_query_slot;
  logic                       issued_query;
  logic                       issued_set_valid;
  logic [7:0]                 issued_set_slot;

  // DMA command
  logic                       command_valid;
  logic                       command_ready;
  logic [3:0]                 command_kind;
  logic [TAG_WIDTH-1:0]       command_tag;
  logic [QP_WIDTH-1:0]        command_qp;
  logic [PSN_WIDTH-1:0]       command_psn;
  logic [48:0]                command_address;
  logic [63:0]                command_operand;

  // QP context
  logic                       context_valid;
  logic                       context_write;
  logic [QP_WIDTH-1:0]        context_qp;
  qp_context_t                context_write_data;
  qp_context_t                context_read_data;
  logic                       context_corrected;
  logic                       context_uncorrectable;
  logic                       context_taken;

  // ACK coalescer
  logic                       retire_valid;
  logic                       retire_ready;
  logic [QP_WIDTH-1:0]        retire_qp;
  logic [PSN_WIDTH-1:0]       retire_psn;
  logic                       retire_drained;
  logic                       retire_send_now;
  logic                       nak_valid;
  logic                       nak_ready;
  logic [QP_WIDTH-1:0]        nak_qp;
  logic [PSN_WIDTH-1:0]       nak_psn;
  logic [3:0]                 nak_syndrome;
  logic                       fatal_valid;
  logic                       fatal_ready;
  logic [TAG_WIDTH-1:0]       fatal_tag;
  logic                       response_valid;
  logic                       response_ready;
  logic [127:0]               response_descriptor;
  logic                       cpl_error_valid;
  logic                       cpl_error_ready;
  logic [TAG_WIDTH-1:0]       cpl_error_tag;
  logic [3:0]                 cpl_error_syndrome;

  // ECC events and injection
  logic [3:0]                 event_valid;
  logic [3:0]                 event_uncorrectable;
  logic [3:0][3:0]            event_memory;
  logic [3:0][7:0]            event_row;
  logic [3:0]                 event_codeword;
  logic                       rob_inject_done;
  logic                       context_inject_done;
  logic                       buffer_inject_done;
  logic                       memory_inject_done_q;
  logic                       req_ready_unit;
  logic                       cpl_ready_unit;

  // ---------------------------------------------------------------------------
  // Handshake outputs
  // ---------------------------------------------------------------------------

  // No transfer completes on the edge after rst_n is first sampled low.
  assign req_ready = req_ready_unit & rst_n_q;
  assign cpl_ready = cpl_ready_unit & rst_n_q;

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------

  request_intake #(
    .BANKS (BANKS)
  ) u_request_intake (
    .clk                  (clk),
    .rst_n_q              (rst_n_q),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_ready            (req_ready_unit),
    .init_done            (init_done),
    .ops_enable           (ops_enable),
    .fatal                (fatal),
    .tag_query            (tag_query),
    .tag_busy             (tag_busy),
    .tag_set_valid        (tag_set_valid),
    .tag_set_tag          (tag_set_tag),
    .tag_set_done         (tag_set_done),
    .accept_valid         (accept_valid),
    .accept_tag           (accept_tag),
    .accept_head          (accept_head),
    .accept_clear         (accept_clear),
    .queue_count          (queue_count),
    .write_valid          (write_valid),
    .write_tag            (write_tag),
    .write_codeword       (write_codeword),
    .link_valid           (link_valid),
    .link_tag             (link_tag),
    .link_value           (link_value),
    .hold_valid           (hold_valid),
    .hold_tag             (hold_tag),
    .hold_codeword        (hold_codeword),
    .hold_link_valid      (hold_link_valid),
    .link_target_valid    (link_target_valid),
    .link_target_tag      (link_target_tag),
    .tail_check_qp        (tail_check_qp),
    .tail_check_tag       (tail_check_tag),
    .tail_check_match     (tail_check_match),
    .tail_clear_valid     (tail_clear_valid),
    .tail_clear_qp        (tail_clear_qp),
    .oldest_epoch         (oldest_epoch),
    .oldest_last          (oldest_last),
    .fences_outstanding   (fences_outstanding),
    .epoch_release_valid  (epoch_release_valid),
    .epoch_release        (epoch_release),
    .slot_free_valid      (slot_free_valid),
    .slot_free            (slot_free),
    .setup_valid          (setup_valid),
    .setup_qp             (setup_qp),
    .setup_psn            (setup_psn),
    .setup_enable         (setup_enable),
    .setup_done           (setup_done),
    .busy_query_qp        (busy_query_qp),
    .busy_query           (busy_query),
    .query_pending        (query_pending),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_slot    (buffer_write_slot),
    .buffer_write_operand (buffer_write_operand),
    .buffer_write_address (buffer_write_address),
    .buffer_write_ready   (buffer_write_ready),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .response_data        (register_data),
    .response_status      (register_status),
    .response_valid       (response_valid),
    .response_descriptor  (response_descriptor),
    .response_ready       (response_ready),
    .rejected_increment   (rejected_increment)
  );

  completion_intake #(
    .BANKS (BANKS)
  ) u_completion_intake (
    .clk                     (clk),
    .rst_n_q                 (rst_n_q),
    .cpl_valid               (cpl_valid),
    .cpl_data                (cpl_data),
    .cpl_ready               (cpl_ready_unit),
    .init_done               (init_done),
    .ops_enable              (ops_enable),
    .fatal                   (fatal),
    .query_tag               (completion_query),
    .query_busy              (completion_busy),
    .query_done              (completion_done),
    .done_set_valid          (done_set_valid),
    .done_set_tag            (done_set_tag),
    .cpl_error_valid         (cpl_error_valid),
    .cpl_error_ready         (cpl_error_ready),
    .cpl_error_tag           (cpl_error_tag),
    .cpl_error_syndrome      (cpl_error_syndrome),
    .cpl_error_increment     (cpl_error_increment),
    .cpl_discarded_increment (cpl_discarded_increment)
  );

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  rob_status #(
    .BANKS (BANKS)
  ) u_rob_status (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .tag_query        (tag_query),
    .tag_busy         (tag_busy),
    .tag_set_valid    (tag_set_valid),
    .tag_set_tag      (tag_set_tag),
    .tag_set_done     (tag_set_done),
    .accept_valid     (accept_valid),
    .accept_tag       (accept_tag),
    .accept_head      (accept_head),
    .accept_clear     (accept_clear),
    .completion_query (completion_query),
    .completion_busy  (completion_busy),
    .completion_done  (completion_done),
    .done_set_valid   (done_set_valid),
    .done_set_tag     (done_set_tag),
    .pick_valid       (pick_valid),
    .pick_tag         (pick_tag),
    .pick_take        (pick_take),
    .ready_query_tag  (ready_query_tag),
    .ready_query      (ready_query),
    .clear_valid      (clear_valid),
    .clear_busy       (clear_busy),
    .clear_tag        (clear_tag),
    .head_set_valid   (head_set_valid),
    .head_set_tag     (head_set_tag)
  );

  rob_banks #(
    .BANKS (BANKS)
  ) u_rob_banks (
    .clk                 (clk),
    .rst_n_q             (rst_n_q),
    .scan_en             (scan_en),
    .write_valid         (write_valid),
    .write_tag           (write_tag),
    .write_codeword      (write_codeword),
    .link_valid          (link_valid),
    .link_tag            (link_tag),
    .link_value          (link_value),
    .queue_count         (queue_count),
    .hold_valid          (hold_valid),
    .hold_tag            (hold_tag),
    .hold_codeword       (hold_codeword),
    .hold_link_valid     (hold_link_valid),
    .hold_link           (link_value),
    .walk_read           (walk_read),
    .walk_tag            (walk_tag),
    .walk_taken          (walk_taken),
    .pick_read           (pick_read),
    .pick_tag            (read_pick_tag),
    .write_back_pending  (write_back_pending),
    .forward_valid       (forward_valid),
    .forward_codeword    (forward_codeword),
    .override_valid      (override_valid),
    .override_link       (override_link),
    .read_codeword       (read_codeword),
    .pick_codeword       (pick_codeword),
    .query_tag           (query_tag),
    .query_queued        (query_queued),
    .query_in_flight     (query_in_flight),
    .wait_tag            (wait_tag),
    .wait_released       (wait_released),
    .scrub_valid         (scrub_valid),
    .scrub_tag           (scrub_tag),
    .scrub_ready         (scrub_ready),
    .inject_memory       (inject_memory),
    .inject_mode         (inject_mode),
    .inject_bit          (inject_bit),
    .inject_done         (rob_inject_done),
    .event_valid         (event_valid[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_memory        (event_memory[1]),
    .event_row           (event_row[1])
  );

  // ---------------------------------------------------------------------------
  // Ordering engine
  // ---------------------------------------------------------------------------

  ordering_engine #(
    .BANKS (BANKS)
  ) u_ordering_engine (
    .clk                   (clk),
    .rst_n_q               (rst_n_q),
    .scan_en               (scan_en),
    .pick_valid            (pick_valid),
    .pick_tag              (pick_tag),
    .pick_take             (pick_take),
    .ready_query_tag       (ready_query_tag),
    .ready_query           (ready_query),
    .walk_read             (walk_read),
    .walk_tag              (walk_tag),
    .walk_taken            (walk_taken),
    .pick_read             (pick_read),
    .read_pick_tag         (read_pick_tag),
    .write_back_pending    (write_back_pending),
    .queue_count           (queue_count),
    .forward_valid         (forward_valid),
    .forward_codeword      (forward_codeword),
    .override_valid        (override_valid),
    .override_link         (override_link),
    .read_codeword         (read_codeword),
    .pick_codeword         (pick_codeword),
    .query_tag             (query_tag),
    .query_queued          (query_queued),
    .query_in_flight       (query_in_flight),
    .wait_tag              (wait_tag),
    .wait_released         (wait_released),
    .scrub_valid           (scrub_valid),
    .scrub_tag             (scrub_tag),
    .scrub_ready           (scrub_ready),
    .clear_valid           (clear_valid),
    .clear_busy            (clear_busy),
    .clear_tag             (clear_tag),
    .head_set_valid        (head_set_valid),
    .head_set_tag          (head_set_tag),
    .link_target_valid     (link_target_valid),
    .link_target_tag       (link_target_tag),
    .tail_check_qp         (tail_check_qp),
    .tail_check_tag        (tail_check_tag),
    .tail_check_match      (tail_check_match),
    .tail_clear_valid      (tail_clear_valid),
    .tail_clear_qp         (tail_clear_qp),
    .oldest_epoch          (oldest_epoch),
    .oldest_last           (oldest_last),
    .epoch_release_valid   (epoch_release_valid),
    .epoch_release         (epoch_release),
    .slot_free_valid       (slot_free_valid),
    .slot_free             (slot_free),
    .setup_valid           (setup_valid),
    .setup_qp              (setup_qp),
    .setup_psn             (setup_psn),
    .setup_enable          (setup_enable),
    .setup_done            (setup_done),
    .busy_query_qp         (busy_query_qp),
    .busy_query            (busy_query),
    .issued_query_slot     (issued_query_slot),
    .issued_query          (issued_query),
    .buffer_read_valid     (buffer_read_valid),
    .buffer_read_slot      (buffer_read_slot),
    .buffer_operand        (buffer_operand),
    .buffer_address        (buffer_address),
    .buffer_uncorrectable  (buffer_uncorrectable),
    .issued_set_valid      (issued_set_valid),
    .issued_set_slot       (issued_set_slot),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_kind          (command_kind),
    .command_tag           (command_tag),
    .command_qp            (command_qp),
    .command_psn           (command_psn),
    .command_address       (command_address),
    .command_operand       (command_operand),
    .context_valid         (context_valid),
    .context_write         (context_write),
    .context_qp            (context_qp),
    .context_write_data    (context_write_data),
    .context_read_data     (context_read_data),
    .context_corrected     (context_corrected),
    .context_uncorrectable (context_uncorrectable),
    .context_taken         (context_taken),
    .retire_valid          (retire_valid),
    .retire_ready          (retire_ready),
    .retire_qp             (retire_qp),
    .retire_psn            (retire_psn),
    .retire_drained        (retire_drained),
    .retire_send_now       (retire_send_now),
    .nak_valid             (nak_valid),
    .nak_ready             (nak_ready),
    .nak_qp                (nak_qp),
    .nak_psn               (nak_psn),
    .nak_syndrome          (nak_syndrome),
    .fatal_valid           (fatal_valid),
    .fatal_ready           (fatal_ready),
    .fatal_tag             (fatal_tag),
    .event_valid           (event_valid[0]),
    .event_uncorrectable   (event_uncorrectable[0]),
    .event_memory          (event_memory[0]),
    .event_row             (event_row[0]),
    .fatal                 (fatal)
  );

  qp_context u_qp_context (
    .clk                 (clk),
    .rst_n_q             (rst_n_q),
    .init_done           (init_done),
    .access_valid        (context_valid),
    .access_write        (context_write),
    .access_qp           (context_qp),
    .write_data          (context_write_data),
    .read_data           (context_read_data),
    .read_corrected      (context_corrected),
    .read_uncorrectable  (context_uncorrectable),
    .read_taken          (context_taken),
    .inject_memory       (inject_memory),
    .inject_mode         (inject_mode),
    .inject_bit          (inject_bit),
    .inject_codeword     (inject_codeword),
    .inject_done         (context_inject_done),
    .event_valid         (event_valid[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_memory        (event_memory[2]),
    .event_row           (event_row[2]),
    .event_codeword      (event_codeword[2])
  );

  atomic_buffer u_atomic_buffer (
    .clk                 (clk),
    .rst_n_q             (rst_n_q),
    .scan_en             (scan_en),
    .write_valid         (buffer_write_valid),
    .write_slot          (buffer_write_slot),
    .write_operand       (buffer_write_operand),
    .write_address       (buffer_write_address),
    .write_ready         (buffer_write_ready),
    .read_valid          (buffer_read_valid),
    .read_slot           (buffer_read_slot),
    .read_operand        (buffer_operand),
    .read_address        (buffer_address),
    .read_uncorrectable  (buffer_uncorrectable),
    .issued_query_slot   (issued_query_slot),
    .issued_query        (issued_query),
    .issued_set_valid    (issued_set_valid),
    .issued_set_slot     (issued_set_slot),
    .inject_memory       (inject_memory),
    .inject_mode         (inject_mode),
    .inject_bit          (inject_bit),
    .inject_done         (buffer_inject_done),
    .event_valid         (event_valid[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_memory        (event_memory[3]),
    .event_row           (event_row[3])
  );

  // Only the QP context keeps two codewords in one word.
  assign event_codeword[0] = 1'b0;
  assign event_codeword[1] = 1'b0;
  assign event_codeword[3] = 1'b0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  dma_command u_dma_command (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_kind    (command_kind),
    .command_tag     (command_tag),
    .command_qp      (command_qp),
    .command_psn     (command_psn),
    .command_address (command_address),
    .command_operand (command_operand),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .dma_data        (dma_data)
  );

  ack_coalescer u_ack_coalescer (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .scan_en            (scan_en),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_qp          (retire_qp),
    .retire_psn         (retire_psn),
    .retire_drained     (retire_drained),
    .retire_send_now    (retire_send_now),
    .nak_valid          (nak_valid),
    .nak_ready          (nak_ready),
    .nak_qp             (nak_qp),
    .nak_psn            (nak_psn),
    .nak_syndrome       (nak_syndrome),
    .fatal_valid        (fatal_valid),
    .fatal_ready        (fatal_ready),
    .fatal_tag          (fatal_tag),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_descriptor),
    .cpl_error_valid    (cpl_error_valid),
    .cpl_error_ready    (cpl_error_ready),
    .cpl_error_tag      (cpl_error_tag),
    .cpl_error_syndrome (cpl_error_syndrome),
    .query_qp           (busy_query_qp),
    .query_pending      (query_pending),
    .now_ns             (now_ns),
    .time_stale         (time_stale),
    .time_leap          (time_leap),
    .coalesce_limit     (coalesce_limit),
    .coalesce_timeout   (coalesce_timeout),
    .retired_increment  (retired_increment),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_data           (ack_data)
  );

  // ---------------------------------------------------------------------------
  // Registers, log and time base
  // ---------------------------------------------------------------------------

  ecc_log u_ecc_log (
    .clk                 (clk),
    .rst_n_q             (rst_n_q),
    .scan_en             (scan_en),
    .now_ns_low          (now_ns[31:0]),
    .event_valid         (event_valid),
    .event_uncorrectable (event_uncorrectable),
    .event_memory        (event_memory),
    .event_row           (event_row),
    .event_codeword      (event_codeword),
    .read_index          (record_index),
    .read_info           (record_info),
    .read_address        (record_address),
    .read_timestamp      (record_timestamp),
    .clear_valid         (record_clear_valid),
    .clear_index         (record_clear_index),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .lost_count          (lost_count)
  );

  // An injected write reaches the registers a cycle late, as the banks
  // report theirs.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      memory_inject_done_q <= 1'b0;
    end else begin
      memory_inject_done_q <= context_inject_done | buffer_inject_done;
    end
  end

  config_regs u_config_regs (
    .clk                     (clk),
    .rst_n_q                 (rst_n_q),
    .scan_en                 (scan_en),
    .request_valid           (request_valid),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .response_data           (register_data),
    .response_status         (register_status),
    .ops_enable              (ops_enable),
    .coalesce_limit          (coalesce_limit),
    .coalesce_timeout        (coalesce_timeout),
    .inject_memory           (inject_memory),
    .inject_mode             (inject_mode),
    .inject_bit              (inject_bit),
    .inject_codeword         (inject_codeword),
    .inject_done             (rob_inject_done | memory_inject_done_q),
    .init_done               (init_done),
    .fatal                   (fatal),
    .time_valid              (time_valid),
    .time_stale              (time_stale),
    .fences_outstanding      (fences_outstanding),
    .retired_increment       (retired_increment),
    .rejected_increment      (rejected_increment),
    .cpl_error_increment     (cpl_error_increment),
    .cpl_discarded_increment (cpl_discarded_increment),
    .corrected_count         (corrected_count),
    .uncorrectable_count     (uncorrectable_count),
    .lost_count              (lost_count),
    .record_index            (record_index),
    .record_info             (record_info),
    .record_address          (record_address),
    .record_timestamp        (record_timestamp),
    .record_clear_valid      (record_clear_valid),
    .record_clear_index      (record_clear_index)
  );

  time_base u_time_base (
    .clk        (clk),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .tsclk      (tsclk),
    .ts_rst_n_q (ts_rst_n_q),
    .ts_time    (ts_time),
    .now_ns     (now_ns),
    .time_valid (time_valid),
    .time_stale (time_stale),
    .time_leap  (time_leap)
  );

endmodule
