// ---------------------------------------------------------------------------
// completion_intake.sv    completion check and done marking
// ---------------------------------------------------------------------------

module completion_intake
  import rdma_retire_pkg::*;
#(
  parameter int BANKS     = 8,
  parameter int SLOT_BITS = $clog2(ROB_ROWS * BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n_q,

  // completion stream
  input  logic                 cpl_valid,
  input  logic [127:0]         cpl_data,
  output logic                 cpl_ready,

  input  logic                 init_done,
  input  logic                 ops_enable,
  input  logic                 fatal,

  // slot status
  output logic [SLOT_BITS-1:0] query_tag,
  input  logic                 query_busy,
  input  logic                 query_done,
  output logic                 done_set_valid,
  output logic [SLOT_BITS-1:0] done_set_tag,

  // CPL_ERROR descriptor
  output logic                 cpl_error_valid,
  input  logic                 cpl_error_ready,
  output logic [TAG_WIDTH-1:0] cpl_error_tag,
  output logic [3:0]           cpl_error_syndrome,

  // counters
  output logic                 cpl_error_increment,
  output logic                 cpl_discarded_increment
);

  localparam int SLOTS = ROB_ROWS * BANKS;

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------

  logic                 cpl_ready_q;
  logic                 boundary_valid_q;
  logic [TAG_WIDTH-1:0] boundary_tag_q;
  logic                 check;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      boundary_valid_q <= 1'b0;
    end else if (cpl_valid & cpl_ready_q) begin
      boundary_valid_q <= 1'b1;
    end else if (check) begin
      boundary_valid_q <= 1'b0;
    end
  end

  // The kind field is not checked, so only the tag is registered.
  always_ff @(posedge clk) begin
    if (cpl_valid & cpl_ready_q) begin
      boundary_tag_q <= cpl_data[CPL_TAG_LSB +: TAG_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  logic       error_valid_q;
  logic       error_free;
  logic       discard;
  logic       in_range;
  logic [3:0] syndrome;
  logic       error_load;
  logic       error_valid_next;

  assign error_free = ~error_valid_q | cpl_error_ready;
  assign check      = boundary_valid_q & error_free;
  assign discard    = ~ops_enable | fatal;
  assign in_range   = boundary_tag_q < TAG_WIDTH'(SLOTS);
  assign query_tag  = SLOT_BITS'(boundary_tag_q);

  always_comb begin
    if (!in_range) begin
      syndrome = CPL_ERR_RANGE;
    end else if (!query_busy) begin
      syndrome = CPL_ERR_NOT_BUSY;
    end else if (query_done) begin
      syndrome = CPL_ERR_UNEXPECT;
    end else begin
      syndrome = '0;
    end
  end

  assign done_set_valid          = check & ~discard & (syndrome == '0);
  assign done_set_tag            = SLOT_BITS'(boundary_tag_q);
  assign error_load              = check & ~discard & (syndrome != '0);
  assign cpl_discarded_increment = check & discard;

  // ---------------------------------------------------------------------------
  // Error descriptor
  // ---------------------------------------------------------------------------

  // The stream stalls while a CPL_ERROR waits for the ACK coalescer.
  assign error_valid_next = error_load | (error_valid_q & ~cpl_error_ready);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      error_valid_q <= 1'b0;
      cpl_ready_q   <= 1'b0;
    end else begin
      error_valid_q <= error_valid_next;
      cpl_ready_q   <= init_done & ~error_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      cpl_error_tag      <= boundary_tag_q;
      cpl_error_syndrome <= syndrome;
    end
  end

  assign cpl_error_valid     = error_valid_q;
  assign cpl_error_increment = error_load;
  assign cpl_ready           = cpl_ready_q;

endmodule
