// ============================================================================
// ttu_mbist.sv
// March C- sequencer for every macro of both lanes
// ============================================================================

module ttu_mbist
  import ttu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           start_toggle,
  input  logic                           port_reset,

  input  logic [1:0]                     lanes_empty,
  input  logic [1:0]                     executors_idle,
  input  logic [1:0]                     queue_applied,

  output logic                           bist_accept,
  output logic                           bist_request,
  output logic                           bist_running,
  output logic                           bist_busy,
  output logic                           bist_done,

  output logic                           bist_row_enable,
  output logic                           bist_action_enable,
  output logic                           bist_write,
  output logic                           bist_data,
  output logic [ACTION_ADDRESS_BITS-1:0] bist_address,
  output logic                           bist_check,
  output logic                           bist_expect,
  output logic                           bist_clear
);

  localparam int LAST_ADDRESS = (1 << ACTION_ADDRESS_BITS) - 1;
  localparam int ROW_DEPTH    = 1 << ROW_ADDRESS_BITS;

  typedef logic [ACTION_ADDRESS_BITS-1:0] address_t;

  // Done waits four cycles after the last read, so that its compare has
  // reached every fail flag before software can read them.
  localparam int FINISH_CYCLES = 4;

  // ==========================================================================
  // Start request
  // ==========================================================================
  logic start_seen;
  logic start;

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_toggle;
    end
  end

  assign start = (start_toggle != start_seen) & ~port_reset;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN,
    STATE_FINISH
  } state_t;

  state_t state;

  // March C- elements
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0)
  logic [2:0] element;
  logic       second_access;
  address_t   address;
  logic [1:0] finish_count;

  logic drained;
  logic descending;
  logic two_accesses;
  logic last_address;
  logic address_done;
  logic run_done;

  assign drained      = (&lanes_empty) & (&executors_idle) & (&queue_applied);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign two_accesses = (element != 3'd0) & (element != 3'd5);
  assign last_address = descending ? (address == '0) : (address == address_t'(LAST_ADDRESS));
  assign address_done = ~two_accesses | second_access;
  assign run_done     = (element == 3'd5) & last_address;

  // Next access
  logic [2:0] next_element;
  logic       next_second_access;
  address_t   next_address;

  always_comb begin
    next_element       = element;
    next_second_access = ~address_done;
    next_address       = address;
    if (address_done) begin
      if (last_address) begin
        next_element = element + 3'd1;
        if (element == 3'd2 || element == 3'd3) begin
          next_address = address_t'(LAST_ADDRESS);
        end else begin
          next_address = '0;
        end
      end else if (descending) begin
        next_address = address - 1'b1;
      end else begin
        next_address = address + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= STATE_IDLE;
      element       <= '0;
      second_access <= 1'b0;
      address       <= '0;
      finish_count  <= '0;
      bist_done     <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state     <= STATE_DRAIN;
            bist_done <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state         <= STATE_RUN;
            element       <= '0;
            second_access <= 1'b0;
            address       <= '0;
          end
        end
        STATE_RUN: begin
          if (run_done) begin
            state        <= STATE_FINISH;
            finish_count <= 2'(FINISH_CYCLES - 1);
          end else begin
            element       <= next_element;
            second_access <= next_second_access;
            address       <= next_address;
          end
        end
        STATE_FINISH: begin
          finish_count <= finish_count - 2'd1;
          if (finish_count == '0) begin
            state     <= STATE_IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign bist_accept  = (state == STATE_IDLE) & start;
  assign bist_request = (state != STATE_IDLE);
  assign bist_busy    = (state != STATE_IDLE);
  assign bist_running = (state == STATE_RUN) | (state == STATE_FINISH);

  // ==========================================================================
  // Macro bus
  // ==========================================================================
  // The access controls are registered, since they reach every wrapper of
  // both lanes; the address register is the sequence's own.
  logic       bus_active;
  logic [2:0] bus_element;
  logic       bus_second_access;
  address_t   bus_address;

  assign bus_active        = (state == STATE_DRAIN && drained) || (state == STATE_RUN && !run_done);
  assign bus_element       = (state == STATE_RUN) ? next_element : '0;
  assign bus_second_access = (state == STATE_RUN) & next_second_access;
  assign bus_address       = (state == STATE_RUN) ? next_address : '0;

  assign bist_address = address;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_row_enable    <= 1'b0;
      bist_action_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_data          <= 1'b0;
      bist_check         <= 1'b0;
      bist_expect        <= 1'b0;
      bist_clear         <= 1'b0;
    end else begin
      bist_row_enable    <= bus_active & (bus_address < address_t'(ROW_DEPTH));
      bist_action_enable <= bus_active;
      bist_write         <= bus_active & ((bus_element == 3'd0) | bus_second_access);
      bist_data          <= bus_element[0];
      bist_check         <= bus_active & (bus_element != 3'd0) & ~bus_second_access;
      bist_expect        <= ~bus_element[0];
      bist_clear         <= (state == STATE_DRAIN) & drained;
    end
  end

endmodule
