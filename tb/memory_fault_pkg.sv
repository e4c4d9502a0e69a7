// ---------------------------------------------------------------------------
// memory_fault_pkg.sv    stored-word faults of the SRAM model
// ---------------------------------------------------------------------------

package memory_fault_pkg;

  localparam int FAULTS = 2;

  // A write whose data bits 56:0 equal data[i] while armed[i] is set stores
  // the codeword with the bits of flip[i] inverted, and counts in hits[i].
  bit         armed [FAULTS] = '{default: 1'b0};
  bit [56:0]  data  [FAULTS] = '{default: '0};
  bit [63:0]  flip  [FAULTS] = '{default: '0};
  int         hits  [FAULTS] = '{default: 0};

  function automatic void clear();
    for (int i = 0; i < FAULTS; i++) begin
      armed[i] = 0;
      data[i]  = '0;
      flip[i]  = '0;
      hits[i]  = 0;
    end
  endfunction

endpackage
