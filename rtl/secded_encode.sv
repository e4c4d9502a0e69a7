// ---------------------------------------------------------------------------
// secded_encode.sv    Hsiao (64,57) check bit encoder
// ---------------------------------------------------------------------------

module secded_encode
  import rdma_retire_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] codeword
);

  logic [CHECK_BITS-1:0][DATA_BITS-1:0] covered;
  logic [CHECK_BITS-1:0]                check;

  // data bits under each check bit
  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++)
      for (int i = 0; i < DATA_BITS; i++)
        covered[j][i] = data[i] & SECDED_COLUMNS[i][j];
  end

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    assign check[j] = ^covered[j];
  end

  assign codeword = {check, data};

endmodule
