// ---------------------------------------------------------------------------
// config_regs.sv    control, status and counter registers
// ---------------------------------------------------------------------------

module config_regs
  import rdma_retire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [63:0] request_data,
  output logic [63:0] response_data,
  output logic [1:0]  response_status,
  output logic        ops_enable,
  output logic [4:0]  coalesce_limit,
  output logic [31:0] coalesce_timeout,
  output logic [3:0]  inject_memory,
  output logic [1:0]  inject_mode,
  output logic [5:0]  inject_bit,
  output logic        inject_codeword,
  input  logic        inject_done,
  input  logic        init_done,
  input  logic        fatal,
  input  logic        time_valid,
  input  logic        time_stale,
  input  logic [2:0]  fences_outstanding,
  input  logic        retired_increment,
  input  logic        rejected_increment,
  input  logic        cpl_error_increment,
  input  logic        cpl_discarded_increment,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count,
  input  logic [15:0] lost_count,
  output logic [3:0]  record_index,
  input  logic [31:0] record_info,
  input  logic [31:0] record_address,
  input  logic [31:0] record_timestamp,
  output logic        record_clear_valid,
  output logic [3:0]  record_clear_index
);

  localparam int COUNT_WIDTH = 48;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [15:0] log_offset;
  logic        in_log;
  logic        is_time;
  logic        write_request;

  assign log_offset    = request_address - REG_ECC_RECORD_BASE;
  assign in_log        = log_offset < 16'(2 * LOG_RECORDS);
  assign is_time       = log_offset[0];
  assign write_request = request_valid & request_write;

  assign record_index       = log_offset[4:1];
  assign record_clear_valid = write_request & in_log & ~is_time;
  assign record_clear_index = log_offset[4:1];

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic        ops_enable_q;
  logic [4:0]  limit_q;
  logic [31:0] timeout_q;
  logic [3:0]  inject_memory_q;
  logic [1:0]  inject_mode_q;
  logic [5:0]  inject_bit_q;
  logic        inject_codeword_q;
  logic        inject_written_q;
  logic        inject_clear;
  logic [1:0]  inject_mode_now;
  logic        write_inject;
  logic        write_coalesce;
  logic        coalesce_clock;

  assign write_coalesce = write_request & (request_address == REG_COALESCE);
  assign write_inject   = write_request & (request_address == REG_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ops_enable_q <= 1'b0;
    end else if (write_request & (request_address == REG_CONTROL)) begin
      ops_enable_q <= request_data[0];
    end
  end

  // coalescing limit and timeout
  clock_gate u_gate_coalesce (
    .clk       (clk),
    .enable    (write_coalesce | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (coalesce_clock)
  );

  always_ff @(posedge coalesce_clock) begin
    if (!rst_n_q) begin
      limit_q   <= COALESCE_LIMIT_RESET;
      timeout_q <= COALESCE_TIMEOUT_RESET;
    end else begin
      limit_q   <= request_data[4:0];
      timeout_q <= request_data[63:32];
    end
  end

  // Error injection. inject_done reports the injected write of the cycle
  // before, which keeps the write decision of the banks off this register.
  // The mode reads as 0 from the cycle after that write, as it did when it
  // was cleared in the same cycle, unless a new setting was written in the
  // cycle of the write. That setting stands.
  assign inject_clear    = inject_done & ~inject_written_q;
  assign inject_mode_now = inject_clear ? 2'b00 : inject_mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inject_memory_q   <= '0;
      inject_mode_q     <= '0;
      inject_bit_q      <= '0;
      inject_codeword_q <= 1'b0;
      inject_written_q  <= 1'b0;
    end else begin
      inject_written_q <= write_inject;
      if (write_inject) begin
        inject_memory_q   <= request_data[3:0];
        inject_mode_q     <= request_data[5:4];
        inject_bit_q      <= request_data[13:8];
        inject_codeword_q <= request_data[14];
      end else begin
        inject_mode_q     <= inject_mode_now;
      end
    end
  end

  assign ops_enable       = ops_enable_q;
  assign coalesce_limit   = limit_q;
  assign coalesce_timeout = timeout_q;
  assign inject_memory    = inject_memory_q;
  assign inject_mode      = inject_mode_now;
  assign inject_bit       = inject_bit_q;
  assign inject_codeword  = inject_codeword_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] retired_q;
  logic [COUNT_WIDTH-1:0] rejected_q;
  logic [COUNT_WIDTH-1:0] cpl_errors_q;
  logic [COUNT_WIDTH-1:0] cpl_discarded_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      retired_q       <= '0;
      rejected_q      <= '0;
      cpl_errors_q    <= '0;
      cpl_discarded_q <= '0;
    end else begin
      if (retired_increment) begin
        retired_q <= retired_q + 1'b1;
      end
      if (rejected_increment) begin
        rejected_q <= rejected_q + 1'b1;
      end
      if (cpl_error_increment) begin
        cpl_errors_q <= cpl_errors_q + 1'b1;
      end
      if (cpl_discarded_increment) begin
        cpl_discarded_q <= cpl_discarded_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [63:0] register_data;
  logic        known;
  logic        writable;
  logic        refused;

  always_comb begin
    register_data = '0;
    known         = 1'b1;
    writable      = 1'b0;
    case (request_address)
      REG_CONTROL: begin
        register_data[0] = ops_enable_q;
        writable         = 1'b1;
      end
      REG_STATUS: begin
        register_data[6:0] = {fences_outstanding, time_stale, time_valid, fatal, init_done};
      end
      REG_COALESCE: begin
        register_data[4:0]   = limit_q;
        register_data[63:32] = timeout_q;
        writable             = 1'b1;
      end
      REG_INJECT: begin
        register_data[3:0]  = inject_memory_q;
        register_data[5:4]  = inject_mode_now;
        register_data[13:8] = inject_bit_q;
        register_data[14]   = inject_codeword_q;
        writable            = 1'b1;
      end
      REG_RETIRED:           register_data = 64'(retired_q);
      REG_REJECTED:          register_data = 64'(rejected_q);
      REG_CPL_ERRORS:        register_data = 64'(cpl_errors_q);
      REG_CPL_DISCARDED:     register_data = 64'(cpl_discarded_q);
      REG_ECC_CORRECTED:     register_data = 64'(corrected_count);
      REG_ECC_UNCORRECTABLE: register_data = 64'(uncorrectable_count);
      REG_ECC_LOST:          register_data = 64'(lost_count);
      default: begin
        if (in_log & is_time) begin
          register_data = 64'(record_timestamp);
        end else if (in_log) begin
          register_data = {record_address, record_info};
          writable      = 1'b1;
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  assign refused         = ~known | (request_write & ~writable);
  assign response_status = refused ? CFG_NO_REGISTER : CFG_DONE;
  assign response_data   = (request_write | refused) ? '0 : register_data;

endmodule
