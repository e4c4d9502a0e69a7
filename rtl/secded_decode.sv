// ---------------------------------------------------------------------------
// secded_decode.sv    Hsiao (64,57) syndrome and single-bit correction
// ---------------------------------------------------------------------------

module secded_decode
  import rdma_retire_pkg::*;
(
  input  logic [CODE_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable,
  output logic [6:0]           syndrome
);

  logic [CHECK_BITS-1:0][DATA_BITS-1:0] covered;
  logic                                  odd_parity;

  // syndrome bits
  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++)
      for (int i = 0; i < DATA_BITS; i++)
        covered[j][i] = codeword[i] & SECDED_COLUMNS[i][j];
  end

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_syndrome
    assign syndrome[j] = ^covered[j] ^ codeword[DATA_BITS + j];
  end

  // Every odd-weight syndrome is a column of the code, so parity alone tells a
  // single error from a double one. All columns have odd weight, so the
  // syndrome's parity is the codeword's, which is taken straight from the
  // input to keep the flags short.
  assign odd_parity    = ^codeword;
  assign corrected     = odd_parity;
  assign uncorrectable = (|syndrome) & ~odd_parity;

  // single-bit correction
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_correct
    assign data[i] = codeword[i] ^ (syndrome == SECDED_COLUMNS[i]);
  end

endmodule
