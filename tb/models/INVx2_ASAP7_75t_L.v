// ============================================================================
// INVx2_ASAP7_75t_L.v
// Simulation model of the kit's inverter cell
// ============================================================================

module INVx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
