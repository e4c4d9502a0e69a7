// ---------------------------------------------------------------------------
// atomic_buffer.sv    FLUSH and ATOMIC WRITE payload store
// ---------------------------------------------------------------------------

module atomic_buffer
  import rdma_retire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,

  // write at acceptance
  input  logic        write_valid,
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_operand,
  input  logic [48:0] write_address,
  output logic        write_ready,

  // read at the issue pass, data in the next cycle
  input  logic        read_valid,
  input  logic [7:0]  read_slot,
  output logic [63:0] read_operand,
  output logic [48:0] read_address,
  output logic        read_uncorrectable,

  // issued bit of each slot
  input  logic [7:0]  issued_query_slot,
  output logic        issued_query,
  input  logic        issued_set_valid,
  input  logic [7:0]  issued_set_slot,

  // error injection
  input  logic [3:0]  inject_memory,
  input  logic [1:0]  inject_mode,
  input  logic [5:0]  inject_bit,
  output logic        inject_done,

  // ECC event
  output logic        event_valid,
  output logic        event_uncorrectable,
  output logic [3:0]  event_memory,
  output logic [7:0]  event_row
);

  localparam int WORDS = 2;
  localparam int DEPTH = 2;

  typedef struct packed {
    logic [7:0]                       slot;
    logic [WORDS-1:0][DATA_BITS-1:0]  data;
  } pending_t;

  // word 0 holds operand bits 56:0, word 1 address bits 51:3 over operand bits 63:57
  function automatic logic [WORDS-1:0][DATA_BITS-1:0] pack(logic [63:0] operand, logic [48:0] address);
    pack[0] = operand[DATA_BITS-1:0];
    pack[1] = {1'b0, address, operand[63:DATA_BITS]};
  endfunction

  // one-hot slot select from two small decoders
  function automatic logic [AWB_SLOTS-1:0] slot_select(logic valid, logic [7:0] slot);
    logic [15:0] low;
    logic [15:0] high;
    low  = valid ? 16'(1) << slot[3:0] : '0;
    high = 16'(1) << slot[7:4];
    for (int r = 0; r < AWB_SLOTS; r++) begin
      slot_select[r] = high[r / 16] & low[r % 16];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  // The issue pass reads with priority, so writes wait here and a read of a
  // slot still waiting takes its data from the queue.
  logic                 head_q;
  logic [1:0]           count_q;
  logic                 drain;
  pending_t [DEPTH-1:0] pending;
  logic [DEPTH-1:0]     pending_valid;

  assign drain = ~read_valid & (count_q != '0);

  for (genvar k = 0; k < DEPTH; k++) begin : g_pending
    logic     load;
    logic     entry_clock;
    pending_t entry_q;
    logic     age;

    assign load = write_valid & (head_q + count_q[0] == 1'(k));

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= '{slot: write_slot, data: pack(write_operand, write_address)};
    end

    assign pending[k]       = entry_q;
    assign age              = 1'(k) ^ head_q;
    assign pending_valid[k] = {1'b0, age} < count_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_q  <= 1'b0;
      count_q <= '0;
    end else begin
      head_q  <= head_q ^ drain;
      count_q <= count_q + 2'(write_valid) - 2'(drain);
    end
  end

  assign write_ready = count_q != 2'(DEPTH);

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [CODE_BITS-1:0]              inject_flip;
  logic [WORDS-1:0]                  inject_here;
  logic [WORDS-1:0][CODE_BITS-1:0]   sram_read;
  logic [7:0]                        address;
  pending_t                          written;

  assign inject_flip = inject_mask(inject_mode, inject_bit);
  assign written     = pending[head_q];
  assign address     = read_valid ? read_slot : written.slot;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [CODE_BITS-1:0] encoded;

    secded_encode u_encode (
      .data     (written.data[w]),
      .codeword (encoded)
    );

    assign inject_here[w] = drain & (inject_memory == MEM_BUFFER_BASE + 4'(w));

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (read_valid | drain),
      .write_enable (drain),
      .address      (address),
      .write_data   (encoded ^ (inject_here[w] ? inject_flip : '0)),
      .read_data    (sram_read[w])
    );
  end

  assign inject_done = |inject_here;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic                            read_q;
  logic [7:0]                      read_slot_q;
  logic                            forward_q;
  logic [WORDS-1:0][DATA_BITS-1:0] forward_data_q;
  logic [WORDS-1:0][DATA_BITS-1:0] decoded;
  logic [WORDS-1:0]                corrected;
  logic [WORDS-1:0]                uncorrectable;
  logic [WORDS-1:0][DATA_BITS-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid;
    end
  end

  // A slot is in the queue at most once.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_slot_q    <= read_slot;
      forward_q      <= 1'b0;
      forward_data_q <= pending[0].data;
      for (int k = 0; k < DEPTH; k++) begin
        if (pending_valid[k] & (pending[k].slot == read_slot)) begin
          forward_q      <= 1'b1;
          forward_data_q <= pending[k].data;
        end
      end
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    secded_decode u_decode (
      .codeword      (sram_read[w]),
      .data          (decoded[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w]),
      .syndrome      ()
    );
  end

  assign data               = forward_q ? forward_data_q : decoded;
  assign read_operand       = {data[1][6:0], data[0]};
  assign read_address       = data[1][BUFFER_ADDRESS_LSB +: 49];
  assign read_uncorrectable = ~forward_q & (|uncorrectable);

  // ---------------------------------------------------------------------------
  // Issued bits
  // ---------------------------------------------------------------------------

  logic [AWB_SLOTS-1:0] issued_q;
  logic [AWB_SLOTS-1:0] allocated;
  logic [AWB_SLOTS-1:0] issued;

  assign allocated = slot_select(write_valid, write_slot);
  assign issued    = slot_select(issued_set_valid, issued_set_slot);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issued_q <= '0;
    end else begin
      issued_q <= issued | (issued_q & ~allocated);
    end
  end

  assign issued_query = issued_q[issued_query_slot];

  // ---------------------------------------------------------------------------
  // ECC events
  // ---------------------------------------------------------------------------

  // Word 1 is reported a cycle after word 0 when both fail in one read.
  logic       word1_held_q;
  logic       word1_unc_q;
  logic [7:0] word1_row_q;
  logic [WORDS-1:0] word_event;

  assign word_event = (read_q & ~forward_q) ? (corrected | uncorrectable) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      word1_held_q <= 1'b0;
    end else begin
      word1_held_q <= &word_event;
    end
  end

  always_ff @(posedge clk) begin
    if (word_event[1]) begin
      word1_unc_q <= uncorrectable[1];
      word1_row_q <= read_slot_q;
    end
  end

  always_comb begin
    if (word1_held_q) begin
      event_valid         = 1'b1;
      event_uncorrectable = word1_unc_q;
      event_memory        = MEM_BUFFER_BASE + 4'd1;
      event_row           = word1_row_q;
    end else begin
      event_valid         = |word_event;
      event_uncorrectable = word_event[0] ? uncorrectable[0] : uncorrectable[1];
      event_memory        = word_event[0] ? MEM_BUFFER_BASE : MEM_BUFFER_BASE + 4'd1;
      event_row           = read_slot_q;
    end
  end

endmodule
