// ============================================================================
// ttu_delay.sv
// Stage valid bits and header delay line
// ============================================================================

module ttu_delay
  import ttu_pkg::*;
(
  input  logic                      clk,
  input  logic                      lane_clock,
  input  logic                      reset,

  input  logic                      accept,
  input  logic [8*WINDOW_BYTES-1:0] window,
  input  logic [1:0]                ntags,

  output logic                      occupied,
  output logic                      header_valid,
  output logic [8*WINDOW_BYTES-1:0] header_window,
  output logic [1:0]                header_ntags
);

  // Data stages 1 to 5 reach the edit; valid stage 6 follows the edit
  // registers so that the lane clock stays open for the output registers.
  localparam int DATA_STAGES  = 5;
  localparam int VALID_STAGES = 6;

  logic [VALID_STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[VALID_STAGES-2:0], accept};
  end

  logic [DATA_STAGES-1:0][8*WINDOW_BYTES-1:0] window_line;
  logic [DATA_STAGES-1:0][1:0]                ntags_line;

  always_ff @(posedge lane_clock) begin
    window_line <= {window_line[DATA_STAGES-2:0], window};
  end

  always_ff @(posedge lane_clock) begin
    if (reset)
      ntags_line <= '0;
    else
      ntags_line <= {ntags_line[DATA_STAGES-2:0], ntags};
  end

  assign occupied      = |valid;
  assign header_valid  = valid[DATA_STAGES-1];
  assign header_window = window_line[DATA_STAGES-1];
  assign header_ntags  = ntags_line[DATA_STAGES-1];

endmodule
