// ============================================================================
// bist_faults_tb.sv
// Testbench BIST run with one stuck-at fault switched on
// ============================================================================

module bist_faults_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bist_faults_pkg::*;

  ttu_tb bench ();

  // The fault netlist adds the input fault_on, which the testbench leaves
  // open, so it is forced here for the whole run: fault k from 1, none at 0.
  int fault;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    if (fault > 0) begin
      force bench.dut.fault_on = FAULT_BITS'(1) << (fault - 1);
    end else begin
      force bench.dut.fault_on = '0;
    end
  end

  // --------------------------------------------------------------------------
  // BIST fail register reads
  // --------------------------------------------------------------------------
  // The testbench reports a read that differs from its expectation only
  // among its first 30 errors, which a fault on a read path can use up
  // before the BIST ends, so the register port is watched here. It is
  // sampled while ACLK is low, as the testbench does.
  localparam bit [11:0] ADDRESS_BIST_FAIL = 12'h00C;

  bit stop_after_read;

  initial stop_after_read = $test$plusargs("stop_after_read");

  always @(negedge bench.aclk_out) begin
    if (bench.s_axi_rvalid === 1'b1 && bench.s_axi_rready === 1'b1 && bench.s_axi_araddr == ADDRESS_BIST_FAIL) begin
      $display("BIST_FAIL_READ fault %0d value %h cycle %0d errors %0d", fault, bench.s_axi_rdata, bench.cycle,
               bench.errors);
      $fflush();
      if (stop_after_read) begin
        $display("STOPPED after the BIST fail register read");
        $finish;
      end
    end
  end

endmodule
