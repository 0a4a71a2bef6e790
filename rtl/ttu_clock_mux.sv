// ============================================================================
// ttu_clock_mux.sv
// Test clock mux built from fixed kit cells
// ============================================================================

module ttu_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  // Kit cells, not a behavioural mux: synthesis otherwise adds a consensus
  // term (clock_0 & clock_1) through which the timer sees clk reach the
  // register port with the select at 0.
  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clock_1),
    .A2 (select),
    .B1 (clock_0),
    .B2 (select_n),
    .Y  (clock)
  );

endmodule
