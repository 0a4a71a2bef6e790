// ============================================================================
// ttu_update.sv
// Rule command queue shared by the lanes
// ============================================================================

module ttu_update
  import ttu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_reset,

  input  logic                      command_push_toggle,
  input  logic [COMMAND_BITS-1:0]   command_word,
  input  logic                      error_clear_toggle,

  input  logic [1:0]                lane_done,
  input  logic [1:0]                lane_error,

  input  logic                      bist_accept,
  input  logic                      bist_busy,
  output logic [1:0]                bist_queue_applied,

  output logic [3:0]                queue_count,
  output logic                      queue_full,
  output logic                      queue_empty,
  output logic                      command_error,

  output logic [1:0]                head_valid,
  output logic [2*COMMAND_BITS-1:0] head_command,
  output logic [1:0]                pending_many
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Requests from the register port
  // --------------------------------------------------------------------------
  // The toggles come from ACLK registers, which are timed against clk, so a
  // change is seen at the next clk edge without a synchronizer.
  logic push_seen;
  logic clear_seen;
  logic push;
  logic error_clear;

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      push_seen  <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      push_seen  <= command_push_toggle;
      clear_seen <= error_clear_toggle;
    end
  end

  assign push        = (command_push_toggle ^ push_seen) & ~queue_full & ~port_reset;
  assign error_clear = (error_clear_toggle ^ clear_seen) & ~port_reset;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [COMMAND_BITS-1:0] entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] tail;

  always_ff @(posedge clk) begin
    if (push)
      entry[tail] <= command_word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tail <= '0;
    else if (push)
      tail <= tail + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Per-lane heads
  // --------------------------------------------------------------------------
  // pending counts the entries that a lane has not applied yet. An entry is
  // freed once both lanes have applied it, so the occupancy is the larger
  // count. An absent lane keeps a count of zero.
  //
  // before_bist counts the entries that a lane had not applied when a BIST
  // start was accepted. While the BIST is busy the head is offered only
  // while that count is above zero, so a command written after the start
  // waits in the queue until the run ends.
  logic [3:0] pending [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      logic [POINTER_BITS-1:0] head;
      logic [3:0]              count;
      logic [3:0]              before_bist;
      logic                    done;

      assign done = lane_done[lane] & head_valid[lane];

      always_ff @(posedge clk) begin
        if (reset) begin
          head  <= '0;
          count <= '0;
        end else begin
          if (done)
            head <= head + 1'b1;
          count <= count + {3'b000, push} - {3'b000, done};
        end
      end

      always_ff @(posedge clk) begin
        if (reset)
          before_bist <= '0;
        else if (bist_accept)
          before_bist <= count - {3'b000, done};
        else if (done && before_bist != '0)
          before_bist <= before_bist - 1'b1;
      end

      assign pending[lane]            = count;
      assign head_valid[lane]         = (count != '0) & (~bist_busy | (before_bist != '0));
      assign pending_many[lane]       = count > 4'(BUBBLE_PENDING_LIMIT);
      assign bist_queue_applied[lane] = before_bist == '0;
      assign head_command[COMMAND_BITS*lane +: COMMAND_BITS] = entry[head];
    end else begin : g_absent
      assign pending[lane]            = '0;
      assign head_valid[lane]         = 1'b0;
      assign pending_many[lane]       = 1'b0;
      assign bist_queue_applied[lane] = 1'b1;
      assign head_command[COMMAND_BITS*lane +: COMMAND_BITS] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign queue_count = (pending[1] > pending[0]) ? pending[1] : pending[0];
  assign queue_full  = queue_count == 4'(QUEUE_DEPTH);
  assign queue_empty = queue_count == '0;

  // --------------------------------------------------------------------------
  // Sticky command error
  // --------------------------------------------------------------------------
  // An error reported in the cycle of a clear request stays set.
  always_ff @(posedge clk) begin
    if (reset)
      command_error <= 1'b0;
    else if (|lane_error)
      command_error <= 1'b1;
    else if (error_clear)
      command_error <= 1'b0;
  end

endmodule
