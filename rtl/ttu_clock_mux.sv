// ============================================================================
// ttu_clock_mux.sv
// Test clock multiplexer
// ============================================================================

module ttu_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  assign clock = select ? clock_1 : clock_0;

endmodule
