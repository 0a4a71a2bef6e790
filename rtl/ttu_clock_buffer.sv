// ============================================================================
// ttu_clock_buffer.sv
// Clock buffer wrapper around one kit cell
// ============================================================================

module ttu_clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A (clock_in),
    .Y (clock_out)
  );

endmodule
