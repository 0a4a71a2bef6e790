// ============================================================================
// scan_shift_tb.sv
// Shifts a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real HALF_PERIOD = 2.5;
  localparam int  TRAILER     = 16;

  // The clock starts high, so the first edge is a falling one and the
  // inputs are set before the first shift.
  logic              clk      = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  ttu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain] + TRAILER; position++) begin
        pattern[chain].push_back(1'($urandom_range(1, 0)));
      end
      mismatches[chain] = 0;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    // After a shift count equal to its length, a chain shows the pattern's
    // first bit, inverted where the chain holds an odd number of inversions.
    for (int shifts = 0; shifts < longest + TRAILER; shifts++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        bit expected;
        position = shifts - LENGTH[chain];
        if (position >= 0 && position < TRAILER) begin
          expected = pattern[chain][position] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1) begin
              $display("chain %0d: bit %0d out as %b after %0d shifts, expected %b",
                       chain, position, scan_out[chain], shifts, expected);
            end
          end
        end
        scan_in[chain] = shifts < pattern[chain].size() ? pattern[chain][shifts] : 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  length %5d  %s  %2d of %0d bits wrong", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "direct  ", mismatches[chain], TRAILER);
        failed += mismatches[chain] > 0;
      end
      if (failed > 0) begin
        $error("FAIL: %0d chains do not shift their pattern", failed);
      end else begin
        $display("PASS");
      end
    end
    $finish;
  end

endmodule
