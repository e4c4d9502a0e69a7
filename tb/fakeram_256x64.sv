// ---------------------------------------------------------------------------
// fakeram_256x64.sv    256x64 SRAM macro model with stored-word faults
// ---------------------------------------------------------------------------

// Read before write, one access a cycle, as the kit's macro. The write of a
// word that memory_fault_pkg names is stored with some bits inverted, so that
// the testbench can put errors into words that the design's own injection
// cannot reach. The faults match on data, not on instance names, and work the
// same on the RTL and on netlists.
module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int row = 0; row < 256; row++)
          mem[row] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in ^ stored_flip(wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  function automatic [63:0] stored_flip(input [63:0] word);
    stored_flip = '0;
    for (int i = 0; i < memory_fault_pkg::FAULTS; i++)
      if (memory_fault_pkg::armed[i] && word[56:0] === memory_fault_pkg::data[i]) begin
        stored_flip = stored_flip ^ memory_fault_pkg::flip[i];
        memory_fault_pkg::hits[i]++;
      end
  endfunction

endmodule
