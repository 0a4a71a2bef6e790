// ============================================================================
// ttu_lane_counters.sv
// Lookup, hit and drop counters of one lane
// ============================================================================

module ttu_lane_counters (
  input  logic        clk,
  input  logic        reset,

  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_drop,

  output logic [31:0] lookups,
  output logic [31:0] hits,
  output logic [31:0] drops
);

  always_ff @(posedge clk) begin
    if (reset)
      lookups <= '0;
    else if (count_lookup)
      lookups <= lookups + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      hits <= '0;
    else if (count_hit)
      hits <= hits + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      drops <= '0;
    else if (count_drop)
      drops <= drops + 32'd1;
  end

endmodule
