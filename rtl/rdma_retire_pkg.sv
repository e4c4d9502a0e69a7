// ---------------------------------------------------------------------------
// rdma_retire_pkg.sv    field positions, codes and sizes
// ---------------------------------------------------------------------------

package rdma_retire_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TAG_WIDTH     = 12;
  localparam int QP_WIDTH      = 9;
  localparam int QP_COUNT      = 512;
  localparam int PSN_WIDTH     = 24;
  localparam int ROB_ROWS      = 256;
  localparam int AWB_SLOTS     = 256;
  localparam int TIME_WIDTH    = 48;
  localparam int DATA_BITS     = 57;
  localparam int CODE_BITS     = 64;
  localparam int SCAN_CHAINS   = 16;
  localparam int ACK_ENTRIES   = 32;
  localparam int CACHE_ENTRIES = 8;
  localparam int LOG_RECORDS   = 16;

  // ---------------------------------------------------------------------------
  // Request descriptor
  // ---------------------------------------------------------------------------

  localparam int REQ_OPCODE_LSB  = 0;
  localparam int REQ_FENCE_BIT   = 4;
  localparam int REQ_TAG_LSB     = 8;
  localparam int REQ_QP_LSB      = 32;
  localparam int REQ_PSN_LSB     = 64;
  localparam int REQ_ADDRESS_LSB = 96;
  localparam int REQ_OPERAND_LSB = 160;
  localparam int REQ_REG_LSB     = 32;
  localparam int REQ_WDATA_LSB   = 64;

  localparam logic [3:0] OP_WRITE        = 4'd0;
  localparam logic [3:0] OP_FLUSH        = 4'd1;
  localparam logic [3:0] OP_ATOMIC_WRITE = 4'd2;
  localparam logic [3:0] OP_CFG_WRITE    = 4'd8;
  localparam logic [3:0] OP_CFG_READ     = 4'd9;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  localparam int CPL_KIND_LSB = 0;
  localparam int CPL_TAG_LSB  = 4;

  // ---------------------------------------------------------------------------
  // DMA command
  // ---------------------------------------------------------------------------

  localparam int DMA_KIND_LSB    = 0;
  localparam int DMA_TAG_LSB     = 4;
  localparam int DMA_QP_LSB      = 16;
  localparam int DMA_PSN_LSB     = 32;
  localparam int DMA_ADDRESS_LSB = 64;
  localparam int DMA_OPERAND_LSB = 128;

  localparam logic [3:0] DMA_FLUSH_READ   = 4'd1;
  localparam logic [3:0] DMA_COMMIT_WRITE = 4'd2;

  // ---------------------------------------------------------------------------
  // ACK and response descriptor
  // ---------------------------------------------------------------------------

  localparam int ACK_TYPE_LSB      = 0;
  localparam int ACK_SYNDROME_LSB  = 4;
  localparam int ACK_TAG_LSB       = 8;
  localparam int ACK_QP_LSB        = 32;
  localparam int ACK_FIRST_PSN_LSB = 64;
  localparam int ACK_LAST_PSN_LSB  = 88;
  localparam int ACK_REG_LSB       = 32;
  localparam int ACK_STATUS_LSB    = 48;
  localparam int ACK_RDATA_LSB     = 64;

  localparam logic [3:0] ACK_ACK           = 4'd0;
  localparam logic [3:0] ACK_NAK           = 4'd1;
  localparam logic [3:0] ACK_DRAINED       = 4'd2;
  localparam logic [3:0] ACK_REJECT        = 4'd3;
  localparam logic [3:0] ACK_CPL_ERROR     = 4'd4;
  localparam logic [3:0] ACK_FATAL         = 4'd5;
  localparam logic [3:0] ACK_CFG_WRITE_RSP = 4'd8;
  localparam logic [3:0] ACK_CFG_READ_RSP  = 4'd9;

  localparam logic [3:0] NAK_CONTEXT_ECC   = 4'd1;
  localparam logic [3:0] NAK_BUFFER_ECC    = 4'd2;
  localparam logic [3:0] NAK_PSN_SEQUENCE  = 4'd3;

  localparam logic [3:0] REJECT_DISABLED   = 4'd1;
  localparam logic [3:0] REJECT_QP_OFF     = 4'd2;
  localparam logic [3:0] REJECT_TAG_BUSY   = 4'd3;
  localparam logic [3:0] REJECT_TAG_RANGE  = 4'd4;
  localparam logic [3:0] REJECT_OPCODE     = 4'd5;
  localparam logic [3:0] REJECT_FATAL      = 4'd6;

  localparam logic [3:0] CPL_ERR_RANGE     = 4'd1;
  localparam logic [3:0] CPL_ERR_NOT_BUSY  = 4'd2;
  localparam logic [3:0] CPL_ERR_UNEXPECT  = 4'd3;

  localparam logic [1:0] CFG_DONE          = 2'd0;
  localparam logic [1:0] CFG_REFUSED       = 2'd1;
  localparam logic [1:0] CFG_NO_REGISTER   = 2'd2;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_CONTROL           = 16'h0000;
  localparam logic [15:0] REG_STATUS            = 16'h0001;
  localparam logic [15:0] REG_COALESCE          = 16'h0002;
  localparam logic [15:0] REG_QP_SETUP          = 16'h0003;
  localparam logic [15:0] REG_INJECT            = 16'h0004;
  localparam logic [15:0] REG_RETIRED           = 16'h0008;
  localparam logic [15:0] REG_REJECTED          = 16'h0009;
  localparam logic [15:0] REG_CPL_ERRORS        = 16'h000A;
  localparam logic [15:0] REG_CPL_DISCARDED     = 16'h000B;
  localparam logic [15:0] REG_ECC_CORRECTED     = 16'h000C;
  localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h000D;
  localparam logic [15:0] REG_ECC_LOST          = 16'h000E;
  localparam logic [15:0] REG_ECC_RECORD_BASE   = 16'h0010;

  localparam logic [4:0]  COALESCE_LIMIT_RESET   = 5'd16;
  localparam logic [31:0] COALESCE_TIMEOUT_RESET = 32'd2000;

  // ---------------------------------------------------------------------------
  // Memory identities, for injection and error records
  // ---------------------------------------------------------------------------

  localparam logic [3:0] MEM_ROB_BASE     = 4'd0;
  localparam logic [3:0] MEM_CONTEXT_BASE = 4'd12;
  localparam logic [3:0] MEM_BUFFER_BASE  = 4'd14;

  // ---------------------------------------------------------------------------
  // ROB word, 57 data bits
  // ---------------------------------------------------------------------------

  localparam int ROB_PSN_LSB    = 0;
  localparam int ROB_PSN_WIDTH  = 22;
  localparam int ROB_EPOCH_LSB  = 22;
  localparam int ROB_QP_LSB     = 24;
  localparam int ROB_OPCODE_LSB = 33;
  localparam int ROB_FENCE_BIT  = 35;
  localparam int ROB_SLOT_LSB   = 36;
  localparam int ROB_LINK_LSB   = 44;
  localparam int ROB_SPARE_BIT  = 56;

  localparam logic [TAG_WIDTH-1:0] LINK_NONE = '1;

  // ports of the retire read
  localparam int READ_PICK = 0;
  localparam int READ_WALK = 1;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  localparam int STALE_CYCLES = 875;

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------

  localparam int CHECK_BITS = 7;

  // Hsiao (64,57) data columns: every vector of weight 3, then of weight 5,
  // then the one of weight 7, each group in rising order
  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] secded_columns();
    int column;
    int weight;
    column = 0;
    secded_columns = '0;
    for (int target = 3; target <= CHECK_BITS; target += 2) begin
      for (int value = 1; value < 2 ** CHECK_BITS; value++) begin
        weight = 0;
        for (int b = 0; b < CHECK_BITS; b++)
          weight += (value >> b) & 1;
        if (weight == target) begin
          secded_columns[column] = CHECK_BITS'(value);
          column++;
        end
      end
    end
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] SECDED_COLUMNS = secded_columns();

  // ---------------------------------------------------------------------------
  // Word layouts
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ROB_WRITE        = 2'd0;
  localparam logic [1:0] ROB_FLUSH        = 2'd1;
  localparam logic [1:0] ROB_ATOMIC_WRITE = 2'd2;

  typedef struct packed {
    logic                     spare;
    logic [TAG_WIDTH-1:0]     link;
    logic [7:0]               slot;
    logic                     fence;
    logic [1:0]               opcode;
    logic [QP_WIDTH-1:0]      qp;
    logic [1:0]               epoch;
    logic [ROB_PSN_WIDTH-1:0] psn;
  } rob_word_t;

  // low codeword of a QP context, data bits 25:0
  typedef struct packed {
    logic                 error;
    logic                 enable;
    logic [PSN_WIDTH-1:0] next_psn;
  } qp_context_t;

  localparam int CONTEXT_BITS = 26;

  // atomic-buffer word 1: operand bits 63:57 in bits 6:0, address bits 51:3 in bits 55:7
  localparam int BUFFER_ADDRESS_LSB = 7;

  // check bits 57 and 58 inverted
  localparam logic [CODE_BITS-1:0] POISON_MASK = 64'h0600_0000_0000_0000;

  localparam int EPOCHS = 4;

  // bits flipped by an error injection
  function automatic logic [CODE_BITS-1:0] inject_mask(logic [1:0] mode, logic [5:0] bit_index);
    inject_mask = '0;
    if (mode != 2'd0) begin
      inject_mask[bit_index] = 1'b1;
    end
    if (mode == 2'd2) begin
      inject_mask[bit_index + 6'd1] = 1'b1;
    end
  endfunction

endpackage
