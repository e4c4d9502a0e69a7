// ---------------------------------------------------------------------------
// retire_tb_pkg.sv    descriptor fields and builders for the testbench
// ---------------------------------------------------------------------------

package retire_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

`ifndef BENCH_BANKS
  `define BENCH_BANKS 8
`endif

  localparam int BANKS    = `BENCH_BANKS;
  localparam int TAGS     = 256 * BANKS;
  localparam int QPS      = 512;
  localparam int RECORDS  = 16;

  // ---------------------------------------------------------------------------
  // Request opcodes
  // ---------------------------------------------------------------------------

  localparam bit [3:0] OP_WRITE      = 4'd0;
  localparam bit [3:0] OP_FLUSH      = 4'd1;
  localparam bit [3:0] OP_ATOMIC     = 4'd2;
  localparam bit [3:0] OP_CFG_WRITE  = 4'd8;
  localparam bit [3:0] OP_CFG_READ   = 4'd9;

  // ---------------------------------------------------------------------------
  // ACK stream descriptor types and syndromes
  // ---------------------------------------------------------------------------

  localparam bit [3:0] T_ACK            = 4'd0;
  localparam bit [3:0] T_NAK            = 4'd1;
  localparam bit [3:0] T_DRAINED        = 4'd2;
  localparam bit [3:0] T_REJECT         = 4'd3;
  localparam bit [3:0] T_CPL_ERROR      = 4'd4;
  localparam bit [3:0] T_FATAL          = 4'd5;
  localparam bit [3:0] T_CFG_WRITE_RSP  = 4'd8;
  localparam bit [3:0] T_CFG_READ_RSP   = 4'd9;

  localparam bit [3:0] NAK_CONTEXT      = 4'd1;
  localparam bit [3:0] NAK_ATOMIC       = 4'd2;
  localparam bit [3:0] NAK_SEQUENCE     = 4'd3;

  localparam bit [3:0] REJ_DISABLED     = 4'd1;
  localparam bit [3:0] REJ_QP           = 4'd2;
  localparam bit [3:0] REJ_TAG_BUSY     = 4'd3;
  localparam bit [3:0] REJ_TAG_RANGE    = 4'd4;
  localparam bit [3:0] REJ_OPCODE       = 4'd5;
  localparam bit [3:0] REJ_FATAL        = 4'd6;

  localparam bit [3:0] CPE_TAG_RANGE    = 4'd1;
  localparam bit [3:0] CPE_NOT_BUSY     = 4'd2;
  localparam bit [3:0] CPE_UNEXPECTED   = 4'd3;

  localparam bit [1:0] ST_DONE          = 2'd0;
  localparam bit [1:0] ST_BUSY          = 2'd1;
  localparam bit [1:0] ST_NO_REGISTER   = 2'd2;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam bit [15:0] REG_CONTROL            = 16'h0000;
  localparam bit [15:0] REG_STATUS             = 16'h0001;
  localparam bit [15:0] REG_COALESCE           = 16'h0002;
  localparam bit [15:0] REG_QP_SETUP           = 16'h0003;
  localparam bit [15:0] REG_INJECT             = 16'h0004;
  localparam bit [15:0] REG_RETIRED            = 16'h0008;
  localparam bit [15:0] REG_REJECTED           = 16'h0009;
  localparam bit [15:0] REG_CPL_ERRORS         = 16'h000A;
  localparam bit [15:0] REG_CPL_DISCARDED      = 16'h000B;
  localparam bit [15:0] REG_ECC_CORRECTED      = 16'h000C;
  localparam bit [15:0] REG_ECC_UNCORRECTABLE  = 16'h000D;
  localparam bit [15:0] REG_ECC_LOST           = 16'h000E;
  localparam bit [15:0] REG_ECC_RECORD         = 16'h0010;
  localparam bit [15:0] REG_ECC_TIME           = 16'h0011;

  localparam bit [63:0] COALESCE_MASK  = 64'hFFFF_FFFF_0000_001F;
  localparam bit [63:0] INJECT_MASK    = 64'h0000_0000_0000_7F3F;
  localparam bit [63:0] INJECT_MODE    = 64'h0000_0000_0000_0030;
  localparam bit [63:0] COALESCE_RESET = {32'd2000, 32'd16};

  // ---------------------------------------------------------------------------
  // Memories for injection and ECC records
  // ---------------------------------------------------------------------------

  localparam int MEM_CONTEXT  = 12;
  localparam int MEM_ATOMIC   = 14;

  localparam bit [7:0] EC_CORRECTED      = 8'h20;
  localparam bit [7:0] EC_UNCORRECTABLE  = 8'h21;

  // ---------------------------------------------------------------------------
  // Descriptor builders
  // ---------------------------------------------------------------------------

  function automatic bit [255:0] make_op(bit [3:0] opcode, bit fence, bit [11:0] tag, bit [8:0] qp,
                                         bit [23:0] psn, bit [63:0] address, bit [63:0] operand);
    bit [255:0] d;
    d            = '0;
    d[3:0]       = opcode;
    d[4]         = fence;
    d[19:8]      = tag;
    d[40:32]     = qp;
    d[87:64]     = psn;
    d[159:96]    = address;
    d[223:160]   = operand;
    return d;
  endfunction

  function automatic bit [255:0] make_cfg(bit [3:0] opcode, bit [15:0] register, bit [63:0] data);
    bit [255:0] d;
    d          = '0;
    d[3:0]     = opcode;
    d[47:32]   = register;
    d[127:64]  = data;
    return d;
  endfunction

  function automatic bit [127:0] make_cpl(bit [1:0] kind, bit [11:0] tag);
    bit [127:0] c;
    c        = '0;
    c[1:0]   = kind;
    c[15:4]  = tag;
    return c;
  endfunction

  function automatic bit [63:0] make_setup(bit [8:0] qp, bit enable, bit [23:0] psn);
    bit [63:0] d;
    d          = '0;
    d[8:0]     = qp;
    d[16]      = enable;
    d[63:40]   = psn;
    return d;
  endfunction

  function automatic bit [63:0] make_inject(int memory, int mode, int bit_index, bit codeword);
    bit [63:0] d;
    d         = '0;
    d[3:0]    = memory[3:0];
    d[5:4]    = mode[1:0];
    d[13:8]   = bit_index[5:0];
    d[14]     = codeword;
    return d;
  endfunction

  function automatic bit [255:0] make_dma(bit [3:0] kind, bit [11:0] tag, bit [8:0] qp, bit [23:0] psn,
                                          bit [63:0] address, bit [63:0] operand);
    bit [255:0] d;
    d            = '0;
    d[3:0]       = kind;
    d[15:4]      = tag;
    d[24:16]     = qp;
    d[55:32]     = psn;
    d[127:64]    = address & 64'h000F_FFFF_FFFF_FFF8;
    d[191:128]   = operand;
    return d;
  endfunction

  // ---------------------------------------------------------------------------
  // ECC record fields
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] record_info(bit uncorrectable, int memory);
    bit [31:0] w;
    w         = '0;
    w[0]      = 1'b1;
    w[3:1]    = 3'b011;
    w[6:4]    = uncorrectable ? 3'd2 : 3'd1;
    w[8:7]    = 2'd0;
    w[12:9]   = 4'd4;
    w[15:13]  = 3'd2;
    w[23:16]  = uncorrectable ? EC_UNCORRECTABLE : EC_CORRECTED;
    w[31:24]  = memory[7:0];
    return w;
  endfunction

  // The context macro of a QP is the XOR of its nine bits, which the design
  // specification gives and the port specification leaves open.
  function automatic int rob_bank(int tag);
    return tag % BANKS;
  endfunction

  function automatic int rob_row(int tag);
    return tag / BANKS;
  endfunction

  function automatic int context_memory(int qp);
    bit [8:0] q;
    q = qp[8:0];
    return MEM_CONTEXT + int'(^q);
  endfunction

  function automatic int context_row(int qp);
    return qp % 256;
  endfunction

  // ---------------------------------------------------------------------------
  // PSN arithmetic
  // ---------------------------------------------------------------------------

  function automatic bit [23:0] psn_add(bit [23:0] psn, int n);
    return psn + n[23:0];
  endfunction

  function automatic int psn_span(bit [23:0] first, bit [23:0] last);
    bit [23:0] d;
    d = last - first;
    return int'(d) + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that both simulators draw the same sequence from a seed.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    if (random_state == 0)
      random_state = 64'h1;
    repeat (4)
      void'(random_next());
  endfunction

  function automatic bit [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    bit [63:0] r;
    r = random_next();
    return int'(r[62:32] % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

endpackage
