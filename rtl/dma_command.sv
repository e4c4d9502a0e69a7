// ---------------------------------------------------------------------------
// dma_command.sv    DMA command formatting and output skid buffer
// ---------------------------------------------------------------------------

module dma_command
  import rdma_retire_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,
  input  logic                 command_valid,
  output logic                 command_ready,
  input  logic [3:0]           command_kind,
  input  logic [TAG_WIDTH-1:0] command_tag,
  input  logic [QP_WIDTH-1:0]  command_qp,
  input  logic [PSN_WIDTH-1:0] command_psn,
  input  logic [48:0]          command_address,
  input  logic [63:0]          command_operand,
  output logic                 dma_valid,
  input  logic                 dma_ready,
  output logic [255:0]         dma_data
);

  typedef struct packed {
    logic [3:0]           kind;
    logic [TAG_WIDTH-1:0] tag;
    logic [QP_WIDTH-1:0]  qp;
    logic [PSN_WIDTH-1:0] psn;
    logic [48:0]          address;
    logic [63:0]          operand;
  } command_t;

  command_t incoming;
  command_t out_q;
  command_t skid_q;
  logic     out_valid_q;
  logic     skid_valid_q;
  logic     push;
  logic     out_free;
  logic     out_load;
  logic     skid_load;
  logic     out_clock;
  logic     skid_clock;

  assign incoming = '{
    kind:    command_kind,
    tag:     command_tag,
    qp:      command_qp,
    psn:     command_psn,
    address: command_address,
    operand: command_operand
  };

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  assign push      = command_valid & ~skid_valid_q;
  assign out_free  = ~out_valid_q | dma_ready;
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
    out_q <= skid_valid_q ? skid_q : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid_q <= incoming;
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

  assign command_ready = ~skid_valid_q;

  // ---------------------------------------------------------------------------
  // Command format
  // ---------------------------------------------------------------------------

  always_comb begin
    dma_data                            = '0;
    dma_data[DMA_KIND_LSB +: 4]         = out_q.kind;
    dma_data[DMA_TAG_LSB +: TAG_WIDTH]  = out_q.tag;
    dma_data[DMA_QP_LSB +: QP_WIDTH]    = out_q.qp;
    dma_data[DMA_PSN_LSB +: PSN_WIDTH]  = out_q.psn;
    dma_data[DMA_ADDRESS_LSB + 3 +: 49] = out_q.address;
    dma_data[DMA_OPERAND_LSB +: 64]     = out_q.operand;
  end

  // dma_valid is gated by the registered reset, so that no command transfers
  // on the edge after rst_n is sampled low.
  assign dma_valid = out_valid_q & rst_n_q;

endmodule
