// ---------------------------------------------------------------------------
// qp_context.sv    QP context macros with SEC-DED
// ---------------------------------------------------------------------------

module qp_context
  import rdma_retire_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n_q,

  output logic                init_done,

  // access from the ordering engine, read data in the next cycle
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [QP_WIDTH-1:0] access_qp,
  input  qp_context_t         write_data,
  output qp_context_t         read_data,
  output logic                read_corrected,
  output logic                read_uncorrectable,
  input  logic                read_taken,

  // error injection
  input  logic [3:0]          inject_memory,
  input  logic [1:0]          inject_mode,
  input  logic [5:0]          inject_bit,
  input  logic                inject_codeword,
  output logic                inject_done,

  // ECC event
  output logic                event_valid,
  output logic                event_uncorrectable,
  output logic [3:0]          event_memory,
  output logic [7:0]          event_row,
  output logic                event_codeword
);

  localparam int MACROS = 2;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  // Every row of both macros is written with zeros, a valid codeword of a
  // disabled QP with next PSN 0.
  logic       init_done_q;
  logic [7:0] init_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_done_q <= 1'b0;
      init_row_q  <= '0;
    end else if (!init_done_q) begin
      init_row_q  <= init_row_q + 1'b1;
      init_done_q <= init_row_q == 8'hFF;
    end
  end

  assign init_done = init_done_q;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic                 access_macro;
  logic [CODE_BITS-1:0] low_codeword;
  logic [CODE_BITS-1:0] inject_flip;
  logic [MACROS-1:0]    inject_here;
  logic [MACROS-1:0][2*CODE_BITS-1:0] sram_read;

  assign access_macro = ^access_qp;
  assign inject_flip  = inject_mask(inject_mode, inject_bit);

  secded_encode u_encode (
    .data     (DATA_BITS'(write_data)),
    .codeword (low_codeword)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic                   selected;
    logic                   chip_enable;
    logic                   write_enable;
    logic [7:0]             address;
    logic [2*CODE_BITS-1:0] word;

    assign selected       = access_valid & (access_macro == 1'(m));
    assign chip_enable    = ~init_done_q | selected;
    assign write_enable   = ~init_done_q | (selected & access_write);
    assign address        = init_done_q ? access_qp[7:0] : init_row_q;
    assign inject_here[m] = init_done_q & selected & access_write
                          & (inject_memory == MEM_CONTEXT_BASE + 4'(m));

    // the high codeword is reserved and all zero
    always_comb begin
      word = {{CODE_BITS{1'b0}}, init_done_q ? low_codeword : '0};
      if (inject_here[m]) begin
        if (inject_codeword) begin
          word[2*CODE_BITS-1:CODE_BITS] = inject_flip;
        end else begin
          word[CODE_BITS-1:0] = low_codeword ^ inject_flip;
        end
      end
    end

    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (word),
      .read_data    (sram_read[m])
    );
  end

  assign inject_done = |inject_here;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic                 read_q;
  logic                 read_macro_q;
  logic [7:0]           read_row_q;
  logic [CODE_BITS-1:0] low_read;
  logic [CODE_BITS-1:0] high_read;
  logic [DATA_BITS-1:0] low_data;
  logic                 low_corrected;
  logic                 low_uncorrectable;
  logic                 high_corrected;
  logic                 high_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_q <= 1'b0;
    end else begin
      read_q <= init_done_q & access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & ~access_write) begin
      read_macro_q <= access_macro;
      read_row_q   <= access_qp[7:0];
    end
  end

  assign {high_read, low_read} = sram_read[read_macro_q];

  secded_decode u_decode_low (
    .codeword      (low_read),
    .data          (low_data),
    .corrected     (low_corrected),
    .uncorrectable (low_uncorrectable),
    .syndrome      ()
  );

  secded_decode u_decode_high (
    .codeword      (high_read),
    .data          (),
    .corrected     (high_corrected),
    .uncorrectable (high_uncorrectable),
    .syndrome      ()
  );

  assign read_data          = qp_context_t'(low_data[CONTEXT_BITS-1:0]);
  assign read_corrected     = low_corrected | high_corrected;
  assign read_uncorrectable = low_uncorrectable | high_uncorrectable;

  // ---------------------------------------------------------------------------
  // ECC events
  // ---------------------------------------------------------------------------

  // Most reads are made ahead of a cache look-up and thrown away, so only a
  // read that the engine takes is logged. An error in each codeword of one
  // read is reported over two cycles.
  logic       high_held_q;
  logic       high_unc_q;
  logic [3:0] high_memory_q;
  logic [7:0] high_row_q;
  logic       low_event;
  logic       high_event;

  assign low_event  = read_q & read_taken & (low_corrected | low_uncorrectable);
  assign high_event = read_q & read_taken & (high_corrected | high_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      high_held_q <= 1'b0;
    end else begin
      high_held_q <= low_event & high_event;
    end
  end

  always_ff @(posedge clk) begin
    if (high_event) begin
      high_unc_q    <= high_uncorrectable;
      high_memory_q <= MEM_CONTEXT_BASE + 4'(read_macro_q);
      high_row_q    <= read_row_q;
    end
  end

  always_comb begin
    if (high_held_q) begin
      event_valid         = 1'b1;
      event_uncorrectable = high_unc_q;
      event_memory        = high_memory_q;
      event_row           = high_row_q;
      event_codeword      = 1'b1;
    end else begin
      event_valid         = low_event | high_event;
      event_uncorrectable = low_event ? low_uncorrectable : high_uncorrectable;
      event_memory        = MEM_CONTEXT_BASE + 4'(read_macro_q);
      event_row           = read_row_q;
      event_codeword      = ~low_event;
    end
  end

endmodule
