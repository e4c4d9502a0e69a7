// ---------------------------------------------------------------------------
// time_base.sv    NIC time snapshot from tsclk to clk
// ---------------------------------------------------------------------------

module time_base
  import rdma_retire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_q,
  input  logic                  scan_en,
  input  logic                  tsclk,
  input  logic                  ts_rst_n_q,
  input  logic [TIME_WIDTH-1:0] ts_time,
  output logic [TIME_WIDTH-1:0] now_ns,
  output logic                  time_valid,
  output logic                  time_stale,
  output logic                  time_leap
);

  localparam int STALE_WIDTH = $clog2(STALE_CYCLES + 1);

  // ---------------------------------------------------------------------------
  // tsclk side
  // ---------------------------------------------------------------------------

  logic [TIME_WIDTH-1:0] held_time_q;
  logic                  held_valid_q;
  logic                  req_toggle_q;
  logic                  ack_toggle_q;
  logic                  acknowledge_sync;
  logic                  take_time;
  logic                  held_clock;

  sync_cell u_sync_acknowledge (
    .clk     (tsclk),
    .rst_n_q (ts_rst_n_q),
    .d       (ack_toggle_q),
    .q       (acknowledge_sync)
  );

  assign take_time = ts_rst_n_q & (acknowledge_sync == req_toggle_q);

  // held snapshot
  clock_gate u_gate_held (
    .clk       (tsclk),
    .enable    (take_time),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_time_q <= ts_time;
  end

  // ts_rst_n can flip the request with no new snapshot behind it. The clk side
  // answers within three clk cycles, well inside the tsclk cycle before the
  // next capture, so held_time_q still stands while it is sampled.
  always_ff @(posedge tsclk) begin
    if (!ts_rst_n_q) begin
      held_valid_q <= 1'b0;
      req_toggle_q <= 1'b0;
    end else if (take_time) begin
      held_valid_q <= 1'b1;
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  logic                   request_sync;
  logic                   snapshot_arrived;
  logic                   snapshot_clock;
  logic [TIME_WIDTH-1:0]  snapshot_time_q;
  logic                   snapshot_valid_q;
  logic [TIME_WIDTH-1:0]  time_step;
  logic                   time_forward;
  logic                   accept;
  logic                   now_clock;
  logic [TIME_WIDTH-1:0]  now_ns_q;
  logic                   time_valid_q;
  logic                   time_stale_q;
  logic                   time_leap_q;
  logic [STALE_WIDTH-1:0] stale_count_q;

  // The request synchronizer and the acknowledge toggle run on through rst_n,
  // so that a clk reset never fakes a handshake step while the tsclk side may
  // be writing held_time_q. Snapshots that arrive during the reset are dropped.
  sync_cell u_sync_request (
    .clk     (clk),
    .rst_n_q (1'b1),
    .d       (req_toggle_q),
    .q       (request_sync)
  );

  always_ff @(posedge clk) begin
    ack_toggle_q <= request_sync;
  end

  assign snapshot_arrived = request_sync ^ ack_toggle_q;

  // snapshot capture
  clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (snapshot_arrived),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_time_q <= held_time_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      snapshot_valid_q <= 1'b0;
    end else begin
      snapshot_valid_q <= snapshot_arrived & held_valid_q;
    end
  end

  // monotonic update, modulo 2^48
  // A snapshot up to 2^47 - 1 ns ahead is forward, so the wrap of ts_time
  // to 0 is time going on. One that lies behind is refused.
  assign time_step    = snapshot_time_q - now_ns_q;
  assign time_forward = ~time_valid_q | ~time_step[TIME_WIDTH-1];
  assign accept       = snapshot_valid_q & time_forward;

  clock_gate u_gate_now (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (now_clock)
  );

  always_ff @(posedge now_clock) begin
    now_ns_q <= snapshot_time_q;
  end

  // Only an accepted snapshot restarts the stale count. A time base that went
  // backwards so turns stale, and pending ACKs are not held for a timeout
  // that cannot expire.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      time_valid_q  <= 1'b0;
      time_stale_q  <= 1'b1;
      stale_count_q <= STALE_WIDTH'(STALE_CYCLES);
    end else if (accept) begin
      time_valid_q  <= 1'b1;
      time_stale_q  <= 1'b0;
      stale_count_q <= '0;
    end else if (stale_count_q == STALE_WIDTH'(STALE_CYCLES)) begin
      time_stale_q  <= 1'b1;
    end else begin
      stale_count_q <= stale_count_q + 1'b1;
    end
  end

  // A forward step of 2^32 ns or more passes every coalescing time-out, and
  // is flagged in the cycle in which the new time shows.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      time_leap_q <= 1'b0;
    end else begin
      time_leap_q <= accept & time_valid_q & (|time_step[TIME_WIDTH-2:32]);
    end
  end

  assign now_ns     = now_ns_q;
  assign time_valid = time_valid_q;
  assign time_stale = time_stale_q;
  assign time_leap  = time_leap_q;

endmodule
