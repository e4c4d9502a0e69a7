// ---------------------------------------------------------------------------
// scan_shift_tb.sv    scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Written by tb/make_scan_table.py from the netlist and the stitch report.
  `include "scan_chain_table.svh"

  localparam real CLK_PERIOD   = 10.0;
  localparam real TSCLK_PERIOD = 10.0;
  localparam real TSCLK_OFFSET = 3.3;
  localparam int  WINDOW       = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = 2 * longest_chain() + WINDOW;

  // ---------------------------------------------------------------------------
  // Clocks and static inputs
  // ---------------------------------------------------------------------------

  bit clk   = 1'b0;
  bit tsclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(TSCLK_OFFSET);
    forever #(TSCLK_PERIOD / 2) tsclk = ~tsclk;
  end

  // Both resets are synchronous and every flop takes SI while scan_en is
  // high, so the resets are simply held asserted.
  bit                rst_n    = 1'b0;
  bit                ts_rst_n = 1'b0;
  bit                scan_en  = 1'b1;
  bit   [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  rdma_retire u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tsclk     (tsclk),
    .ts_rst_n  (ts_rst_n),
    .ts_time   ('0),
    .req_valid (1'b0),
    .req_data  ('0),
    .req_ready (),
    .cpl_valid (1'b0),
    .cpl_data  ('0),
    .cpl_ready (),
    .dma_valid (),
    .dma_data  (),
    .dma_ready (1'b0),
    .ack_valid (),
    .ack_data  (),
    .ack_ready (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  bit   stimulus [CHAINS][SHIFT_CYCLES];
  logic response [CHAINS][SHIFT_CYCLES];

  // Each cycle samples scan_out before the next bit goes in, so on a good
  // chain of length L the response of cycle N is the stimulus of cycle N-L.
  task automatic shift(input string clock);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          response[chain][cycle] = scan_out[chain];
          scan_in[chain]         = stimulus[chain][cycle];
        end
      end
      if (clock == "tsclk") @(negedge tsclk);
      else                  @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Delay and polarity at which the last WINDOW responses repeat the
  // stimulus, or -1 when none does.
  function automatic int measured_length(int chain, output bit inverted);
    for (int delay = 1; delay <= SHIFT_CYCLES - WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int cycle = SHIFT_CYCLES - WINDOW; cycle < SHIFT_CYCLES && same; cycle++) begin
          same = response[chain][cycle] === (stimulus[chain][cycle - delay] ^ polarity[0]);
        end
        if (same) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  function automatic bit check_chain(int chain);
    int   length = CHAIN_LENGTH[chain];
    bit   invert = CHAIN_INVERTED[chain];
    int   checked = 0;
    int   mismatches = 0;
    int   unknown = 0;
    int   first_error = -1;
    int   measured;
    bit   measured_invert;
    bit   pass;
    logic expected;
    string clock = CHAIN_CLOCK[chain];

    for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
      expected = stimulus[chain][cycle - length] ^ invert;
      checked++;
      if ($isunknown(response[chain][cycle])) unknown++;
      else if (response[chain][cycle] !== expected) mismatches++;
      if (response[chain][cycle] !== expected && first_error < 0) first_error = cycle;
    end
    measured = measured_length(chain, measured_invert);

    while (clock.len() < 5) clock = {clock, " "};
    pass = CHAIN_TRACED[chain] && checked > length && mismatches == 0 && unknown == 0 &&
           measured == length && measured_invert == invert;
    $display("chain %2d  %s  length %5d  measured %5d  inverted %0d  bits %5d  mismatches %5d  unknown %5d  %s",
             chain, clock, length, measured, invert, checked, mismatches, unknown,
             pass ? "PASS" : "FAIL");
    if (!CHAIN_TRACED[chain])
      $display("  no path from scan_in[%0d] in the netlist, so the polarity is not known", chain);
    if (first_error >= 0)
      $display("  first error in cycle %0d: expected %b, got %b",
               first_error, stimulus[chain][first_error - length] ^ invert, response[chain][first_error]);
    return pass;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    automatic int failed = 0;

    foreach (stimulus[chain, cycle]) stimulus[chain][cycle] = $urandom() & 1;
    $display("shifting %0d cycles into %0d chains", SHIFT_CYCLES, CHAINS);
    fork
      shift("clk");
      shift("tsclk");
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

  // time-out
  initial begin
    #((SHIFT_CYCLES + 16) * (CLK_PERIOD + TSCLK_PERIOD));
    $display("SCAN FAIL");
    $fatal(1, "time-out after %0d cycles", SHIFT_CYCLES + 16);
  end

endmodule
