// ---------------------------------------------------------------------------
// ecc_log.sv    ECC event records and counters
// ---------------------------------------------------------------------------

module ecc_log
  import rdma_retire_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n_q,
  input  logic            scan_en,
  input  logic [31:0]     now_ns_low,
  input  logic [3:0]      event_valid,
  input  logic [3:0]      event_uncorrectable,
  input  logic [3:0][3:0] event_memory,
  input  logic [3:0][7:0] event_row,
  input  logic [3:0]      event_codeword,
  input  logic [3:0]      read_index,
  output logic [31:0]     read_info,
  output logic [31:0]     read_address,
  output logic [31:0]     read_timestamp,
  input  logic            clear_valid,
  input  logic [3:0]      clear_index,
  output logic [15:0]     corrected_count,
  output logic [15:0]     uncorrectable_count,
  output logic [15:0]     lost_count
);

  localparam int PORTS     = 4;
  localparam int PORT_BITS = 2;

  // information word fields
  localparam logic [2:0] EAT_ADDRESS_TIME  = 3'b011;
  localparam logic [2:0] PRI_CORRECTED     = 3'd1;
  localparam logic [2:0] PRI_UNCORRECTABLE = 3'd2;
  localparam logic [1:0] RIF_NONE          = 2'd0;
  localparam logic [3:0] AIT_ROW           = 4'd4;
  localparam logic [2:0] TST_NIC_TIME      = 3'd2;
  localparam logic [7:0] EC_CORRECTED      = 8'h20;
  localparam logic [7:0] EC_UNCORRECTABLE  = 8'h21;

  typedef struct packed {
    logic        uncorrectable;
    logic [3:0]  memory;
    logic [7:0]  row;
    logic        codeword;
    logic [31:0] timestamp;
  } record_t;

  function automatic logic [2:0] ones(logic [PORTS-1:0] bits);
    ones = '0;
    for (int p = 0; p < PORTS; p++)
      ones = ones + 3'(bits[p]);
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Event slots
  // ---------------------------------------------------------------------------

  // Every port has one slot, and the slots are drained one a cycle in turn.
  // An event that finds its slot still waiting, for four cycles at most, is
  // lost.
  logic [PORTS-1:0]     slot_valid_q;
  record_t [PORTS-1:0]  slot;
  logic [PORTS-1:0]     slot_load;
  logic [PORTS-1:0]     slot_clock;
  logic [PORTS-1:0]     grant;
  logic [PORT_BITS-1:0] granted_port;
  logic [PORT_BITS-1:0] next_port_q;
  logic                 drain;

  // rotating priority from next_port_q
  always_comb begin
    granted_port = next_port_q;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (slot_valid_q[next_port_q + PORT_BITS'(k)]) begin
        granted_port = next_port_q + PORT_BITS'(k);
      end
    end
  end

  assign grant     = drain ? PORTS'(1) << granted_port : '0;
  assign drain     = |slot_valid_q;
  assign slot_load = event_valid & (~slot_valid_q | grant);

  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (slot_load[p]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[p])
    );

    record_t content_q;

    always_ff @(posedge slot_clock[p]) begin
      content_q.uncorrectable <= event_uncorrectable[p];
      content_q.memory        <= event_memory[p];
      content_q.row           <= event_row[p];
      content_q.codeword      <= event_codeword[p];
      content_q.timestamp     <= now_ns_low;
    end

    assign slot[p] = content_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_valid_q <= '0;
      next_port_q  <= '0;
    end else begin
      slot_valid_q <= slot_load | (slot_valid_q & ~grant);
      if (drain) begin
        next_port_q <= granted_port + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  logic [LOG_RECORDS-1:0]    record_valid_q;
  record_t [LOG_RECORDS-1:0] record;
  logic [LOG_RECORDS-1:0]    record_free;
  logic [LOG_RECORDS-1:0]    lowest_free;
  logic [LOG_RECORDS-1:0]    record_write;
  logic [LOG_RECORDS-1:0]    record_clear;
  logic [LOG_RECORDS-1:0]    record_clock;
  logic                      has_free;

  assign record_free  = ~record_valid_q;
  assign lowest_free  = record_free & (~record_free + 1'b1);
  assign has_free     = |record_free;
  assign record_write = drain ? lowest_free : '0;

  for (genvar i = 0; i < LOG_RECORDS; i++) begin : g_record
    assign record_clear[i] = clear_valid & (clear_index == 4'(i));

    clock_gate u_gate_record (
      .clk       (clk),
      .enable    (record_write[i]),
      .scan_en   (scan_en),
      .gated_clk (record_clock[i])
    );

    record_t content_q;

    always_ff @(posedge record_clock[i]) begin
      content_q <= slot[granted_port];
    end

    assign record[i] = content_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      record_valid_q <= '0;
    end else begin
      record_valid_q <= record_write | (record_valid_q & ~record_clear);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] corrected_seen_q;
  logic [PORTS-1:0] uncorrectable_seen_q;
  logic [PORTS-1:0] lost_seen_q;
  logic             drain_lost_q;
  logic [15:0]      corrected_count_q;
  logic [15:0]      uncorrectable_count_q;
  logic [15:0]      lost_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      corrected_seen_q      <= '0;
      uncorrectable_seen_q  <= '0;
      lost_seen_q           <= '0;
      drain_lost_q          <= 1'b0;
      corrected_count_q     <= '0;
      uncorrectable_count_q <= '0;
      lost_count_q          <= '0;
    end else begin
      corrected_seen_q      <= event_valid & ~event_uncorrectable;
      uncorrectable_seen_q  <= event_valid & event_uncorrectable;
      lost_seen_q           <= event_valid & ~slot_load;
      drain_lost_q          <= drain & ~has_free;
      corrected_count_q     <= saturating_add(corrected_count_q, ones(corrected_seen_q));
      uncorrectable_count_q <= saturating_add(uncorrectable_count_q, ones(uncorrectable_seen_q));
      lost_count_q          <= saturating_add(lost_count_q, ones(lost_seen_q) + 3'(drain_lost_q));
    end
  end

  assign corrected_count     = corrected_count_q;
  assign uncorrectable_count = uncorrectable_count_q;
  assign lost_count          = lost_count_q;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  record_t shown;
  logic    shown_valid;

  assign shown       = record[read_index];
  assign shown_valid = record_valid_q[read_index];

  always_comb begin
    read_info      = '0;
    read_address   = '0;
    read_timestamp = '0;
    if (shown_valid) begin
      read_info[0]     = 1'b1;
      read_info[3:1]   = EAT_ADDRESS_TIME;
      read_info[6:4]   = shown.uncorrectable ? PRI_UNCORRECTABLE : PRI_CORRECTED;
      read_info[8:7]   = RIF_NONE;
      read_info[12:9]  = AIT_ROW;
      read_info[15:13] = TST_NIC_TIME;
      read_info[23:16] = shown.uncorrectable ? EC_UNCORRECTABLE : EC_CORRECTED;
      read_info[31:24] = 8'(shown.memory);
      read_address     = {23'b0, shown.codeword, shown.row};
      read_timestamp   = shown.timestamp;
    end
  end

endmodule
