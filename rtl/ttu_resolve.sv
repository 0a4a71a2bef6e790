// ============================================================================
// ttu_resolve.sv
// Key type priority and action register
// ============================================================================

module ttu_resolve
  import ttu_pkg::*;
(
  input  logic                   clk,
  input  logic                   lane_clock,
  input  logic                   reset,

  input  logic [1:0]             hit,
  output logic [1:0]             action_enable,

  input  logic [1:0]             selected,
  input  logic [ACTION_BITS-1:0] action_single,
  input  logic [ACTION_BITS-1:0] action_double,
  input  logic [ACTION_BITS-1:0] default_action,
  output logic                   lookup_hit,

  output logic                   action_hit,
  output logic [ACTION_BITS-1:0] action
);

  // Type priority
  assign action_enable[TYPE_DOUBLE] = hit[TYPE_DOUBLE];
  assign action_enable[TYPE_SINGLE] = hit[TYPE_SINGLE] & ~hit[TYPE_DOUBLE];

  // Action register
  assign lookup_hit = |selected;

  always_ff @(posedge clk) begin
    if (reset)
      action_hit <= 1'b0;
    else
      action_hit <= lookup_hit;
  end

  always_ff @(posedge lane_clock) begin
    if (reset)
      action <= '0;
    else
      action <= action_single | action_double | ({ACTION_BITS{~lookup_hit}} & default_action);
  end

endmodule
