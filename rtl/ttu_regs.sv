// ============================================================================
// ttu_regs.sv
// AXI4-Lite register port on ACLK
// ============================================================================

module ttu_regs
  import ttu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    aclk,
  input  logic                    port_reset,
  input  logic                    port_quiet,
  input  logic                    core_reset,

  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  output logic                    command_push_toggle,
  output logic [COMMAND_BITS-1:0] command_word,
  output logic                    bist_start_toggle,
  output logic                    error_clear_toggle,
  output logic [ACTION_BITS-1:0]  default_action,

  input  logic                    ready,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic                    command_error,
  input  logic [3:0]              queue_count,
  input  logic                    queue_empty,
  input  logic                    queue_full,
  input  logic [19:0]             bist_fail,
  input  logic [63:0]             lookups,
  input  logic [63:0]             hits,
  input  logic [63:0]             drops
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  typedef enum logic [3:0] {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_STATUS,
    REGISTER_BIST_CONTROL,
    REGISTER_BIST_FAIL,
    REGISTER_CMD_KEY,
    REGISTER_CMD_ACTION,
    REGISTER_CMD_CONTROL,
    REGISTER_DEFAULT_LO,
    REGISTER_DEFAULT_HI,
    REGISTER_LOOKUPS,
    REGISTER_HITS,
    REGISTER_DROPS
  } register_t;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] IDENTIFICATION = {16'h5454, 8'h03, 8'(LANES)};

  // Counters of lane L sit at 0x040 + 0x10 L.
  function automatic register_t decode(input logic [11:0] address);
    register_t found;
    found = REGISTER_NONE;
    case (address)
      12'h000: found = REGISTER_ID;
      12'h004: found = REGISTER_STATUS;
      12'h008: found = REGISTER_BIST_CONTROL;
      12'h00C: found = REGISTER_BIST_FAIL;
      12'h020: found = REGISTER_CMD_KEY;
      12'h024: found = REGISTER_CMD_ACTION;
      12'h028: found = REGISTER_CMD_CONTROL;
      12'h030: found = REGISTER_DEFAULT_LO;
      12'h034: found = REGISTER_DEFAULT_HI;
      default: found = REGISTER_NONE;
    endcase
    if (address[11:5] == 7'h02 && (int'(address[4]) < LANES)) begin
      case (address[3:0])
        4'h0:    found = REGISTER_LOOKUPS;
        4'h4:    found = REGISTER_HITS;
        4'h8:    found = REGISTER_DROPS;
        default: found = REGISTER_NONE;
      endcase
    end
    return found;
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        port_active;
  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      port_active <= 1'b0;
    end else begin
      port_active <= 1'b1;
    end
  end

  logic write_response_valid;
  logic read_response_valid;

  assign s_axi_awready = port_active & ~write_address_held & ~write_response_valid & ~port_quiet;
  assign s_axi_wready  = port_active & ~write_data_held & ~write_response_valid & ~port_quiet;

  logic write_perform;

  assign write_perform = write_address_held & write_data_held;

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end else if (write_perform) begin
        write_address_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_perform) begin
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write checks
  register_t write_register;
  logic      write_core_register;
  logic      write_read_only;
  logic      push_refused;
  logic      write_error;
  logic      write_accept;

  assign write_register = decode(write_address);

  assign write_core_register = (write_register == REGISTER_BIST_CONTROL)
                             | (write_register == REGISTER_CMD_CONTROL)
                             | (write_register == REGISTER_STATUS && write_data[3]);

  assign write_read_only = (write_register == REGISTER_ID)
                         | (write_register == REGISTER_BIST_FAIL)
                         | (write_register == REGISTER_LOOKUPS)
                         | (write_register == REGISTER_HITS)
                         | (write_register == REGISTER_DROPS);

  assign push_refused = (write_register == REGISTER_CMD_CONTROL)
                      & ((write_data[9:8] == 2'b00) | queue_full);

  assign write_error = (write_strobe != 4'hF)
                     | (write_register == REGISTER_NONE)
                     | write_read_only
                     | (write_core_register & core_reset)
                     | push_refused;

  assign write_accept = write_perform & ~write_error;

  // Write response
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      write_response_valid <= 1'b0;
      s_axi_bresp          <= RESPONSE_OKAY;
    end else if (write_perform) begin
      write_response_valid <= 1'b1;
      s_axi_bresp          <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response_valid & ~port_quiet;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [31:0] command_key;
  logic [31:0] command_action;
  logic [15:0] command_control;
  logic [31:0] default_shadow;
  logic [ACTION_BITS-1:0] default_value;
  logic        queue_overflow;

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      command_key     <= '0;
      command_action  <= '0;
      command_control <= '0;
      default_shadow  <= '0;
      default_value   <= '0;
    end else if (write_accept) begin
      case (write_register)
        REGISTER_CMD_KEY:     command_key     <= write_data;
        REGISTER_CMD_ACTION:  command_action  <= write_data;
        REGISTER_CMD_CONTROL: command_control <= {write_data[22:20], write_data[18:16], write_data[12], write_data[9:8], write_data[6:0]};
        REGISTER_DEFAULT_LO:  default_shadow  <= write_data;
        REGISTER_DEFAULT_HI:  default_value   <= {write_data[6:0], default_shadow};
        default:              ;
      endcase
    end
  end

  assign default_action = default_value & ~{ACTION_BITS{port_quiet}};

  // The core takes the command word one clk cycle after the push toggle
  // changes, long before the next write can reach a holding register.
  assign command_word = {command_control, command_action, command_key};

  // Sticky queue overflow
  logic push_overflow;

  assign push_overflow = write_perform
                       & (write_register == REGISTER_CMD_CONTROL)
                       & (write_strobe == 4'hF)
                       & ~core_reset
                       & (write_data[9:8] != 2'b00)
                       & queue_full;

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      queue_overflow <= 1'b0;
    end else if (push_overflow) begin
      queue_overflow <= 1'b1;
    end else if (write_accept && write_register == REGISTER_STATUS && write_data[4]) begin
      queue_overflow <= 1'b0;
    end
  end

  // Requests to the core
  // The toggles also clear in a core reset, together with the core's copies
  // of them, so a reset leaves no request half seen.
  always_ff @(posedge aclk) begin
    if (port_reset || core_reset) begin
      command_push_toggle <= 1'b0;
      bist_start_toggle   <= 1'b0;
      error_clear_toggle  <= 1'b0;
    end else if (write_accept) begin
      if (write_register == REGISTER_CMD_CONTROL) begin
        command_push_toggle <= ~command_push_toggle;
      end
      if (write_register == REGISTER_BIST_CONTROL && write_data[0]) begin
        bist_start_toggle <= ~bist_start_toggle;
      end
      if (write_register == REGISTER_STATUS && write_data[3]) begin
        error_clear_toggle <= ~error_clear_toggle;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  assign s_axi_arready = port_active & ~read_response_valid & ~port_quiet;

  register_t   read_register;
  logic        read_lane;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_core_register;
  logic        read_error;

  assign read_register = decode(s_axi_araddr);
  assign read_lane     = s_axi_araddr[4];

  // Only the core-in-reset and overflow bits are meaningful in a core reset.
  always_comb begin
    status     = '0;
    status[4]  = queue_overflow;
    status[16] = core_reset;
    if (!core_reset) begin
      status[0]    = ready;
      status[1]    = bist_busy;
      status[2]    = bist_done;
      status[3]    = command_error;
      status[5]    = queue_empty;
      status[11:8] = queue_count;
    end
  end

  always_comb begin
    case (read_register)
      REGISTER_ID:         read_value = IDENTIFICATION;
      REGISTER_STATUS:     read_value = status;
      REGISTER_BIST_FAIL:  read_value = {12'b0, bist_fail};
      REGISTER_CMD_KEY:    read_value = command_key;
      REGISTER_CMD_ACTION: read_value = command_action;
      REGISTER_DEFAULT_LO: read_value = default_value[31:0];
      REGISTER_DEFAULT_HI: read_value = {25'b0, default_value[38:32]};
      REGISTER_LOOKUPS:    read_value = read_lane ? lookups[63:32] : lookups[31:0];
      REGISTER_HITS:       read_value = read_lane ? hits[63:32] : hits[31:0];
      REGISTER_DROPS:      read_value = read_lane ? drops[63:32] : drops[31:0];
      default:             read_value = '0;
    endcase
  end

  assign read_core_register = (read_register == REGISTER_BIST_CONTROL)
                            | (read_register == REGISTER_BIST_FAIL)
                            | (read_register == REGISTER_CMD_CONTROL)
                            | (read_register == REGISTER_LOOKUPS)
                            | (read_register == REGISTER_HITS)
                            | (read_register == REGISTER_DROPS);

  assign read_error = (read_register == REGISTER_NONE) | (read_core_register & core_reset);

  // Read response
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      read_response_valid <= 1'b0;
      s_axi_rresp         <= RESPONSE_OKAY;
      s_axi_rdata         <= '0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_response_valid <= 1'b1;
      s_axi_rresp         <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axi_rdata         <= read_error ? 32'b0 : read_value;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_response_valid & ~port_quiet;

endmodule
