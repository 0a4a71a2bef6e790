// ============================================================================
// power_workload_tb.sv
// Traffic test with the design's activity dumped
// ============================================================================

module power_workload_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ttu_tb bench ();

  // The whole test is dumped, since the bench marks no traffic phase.
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "power_workload.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
