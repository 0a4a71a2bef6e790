// ============================================================================
// BUFx4_ASAP7_75t_L.v
// Simulation model of the kit's clock buffer cell
// ============================================================================

module BUFx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
