// ============================================================================
// ttu_regs_old_value.sv
// Register port with its clk-domain inputs taken late
// ============================================================================

// Stands in for ttu_regs, which run.sh renames ttu_regs_core. With
// +crossing_old_value the ACLK registers take each clk-domain input 1 ps
// late, so that at a shared edge they take the value from before it, as the
// hardware does.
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

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Late copies
  // --------------------------------------------------------------------------
  localparam int SOURCE_BITS = 1 + 1 + 1 + 1 + 1 + 1 + 4 + 1 + 1 + 20 + 64 + 64 + 64;

  logic [SOURCE_BITS-1:0] source;
  logic [SOURCE_BITS-1:0] source_late;
  logic [SOURCE_BITS-1:0] source_taken;
  bit                     old_value;

  initial old_value = $test$plusargs("crossing_old_value");

  assign source = {port_reset, core_reset, ready, bist_busy, bist_done, command_error,
                   queue_count, queue_empty, queue_full, bist_fail, lookups, hits, drops};

  assign #0.001 source_late = source;

  assign source_taken = old_value ? source_late : source;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic        port_reset_taken;
  logic        core_reset_taken;
  logic        ready_taken;
  logic        bist_busy_taken;
  logic        bist_done_taken;
  logic        command_error_taken;
  logic [3:0]  queue_count_taken;
  logic        queue_empty_taken;
  logic        queue_full_taken;
  logic [19:0] bist_fail_taken;
  logic [63:0] lookups_taken;
  logic [63:0] hits_taken;
  logic [63:0] drops_taken;

  assign {port_reset_taken, core_reset_taken, ready_taken, bist_busy_taken, bist_done_taken,
          command_error_taken, queue_count_taken, queue_empty_taken, queue_full_taken,
          bist_fail_taken, lookups_taken, hits_taken, drops_taken} = source_taken;

  ttu_regs_core #(
    .LANES (LANES)
  ) u_core (
    .aclk                (aclk),
    .port_reset          (port_reset_taken),
    .port_quiet          (port_quiet),
    .core_reset          (core_reset_taken),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .command_push_toggle (command_push_toggle),
    .command_word        (command_word),
    .bist_start_toggle   (bist_start_toggle),
    .error_clear_toggle  (error_clear_toggle),
    .default_action      (default_action),
    .ready               (ready_taken),
    .bist_busy           (bist_busy_taken),
    .bist_done           (bist_done_taken),
    .command_error       (command_error_taken),
    .queue_count         (queue_count_taken),
    .queue_empty         (queue_empty_taken),
    .queue_full          (queue_full_taken),
    .bist_fail           (bist_fail_taken),
    .lookups             (lookups_taken),
    .hits                (hits_taken),
    .drops               (drops_taken)
  );

  // --------------------------------------------------------------------------
  // Crossings met at an ACLK edge
  // --------------------------------------------------------------------------
  typedef enum int {
    CROSSING_PORT_RESET,
    CROSSING_CORE_RESET,
    CROSSING_QUEUE_FULL,
    CROSSING_READY,
    CROSSING_BIST_BUSY,
    CROSSING_BIST_DONE,
    CROSSING_COMMAND_ERROR,
    CROSSING_QUEUE_COUNT,
    CROSSING_BIST_FAIL,
    CROSSING_LOOKUPS,
    CROSSING_HITS,
    CROSSING_DROPS,
    CROSSINGS
  } crossing_t;

  localparam string CROSSING_NAME [CROSSINGS] = '{
    "port_reset", "core_reset", "queue_full", "ready", "bist_busy", "bist_done",
    "command_error", "queue_count", "bist_fail", "lookups", "hits", "drops"
  };

  int changed [CROSSINGS];
  int sampled [CROSSINGS];

  initial begin
    foreach (changed[i]) changed[i] = 0;
    foreach (sampled[i]) sampled[i] = 0;
  end

  // Port signals as they stood before the edge
  logic [11:0] awaddr_late;
  logic [11:0] araddr_late;
  logic        aw_handshake_late;
  logic        ar_handshake_late;

  assign #0.001 awaddr_late       = s_axi_awaddr;
  assign #0.001 araddr_late       = s_axi_araddr;
  assign #0.001 aw_handshake_late = s_axi_awvalid & s_axi_awready;
  assign #0.001 ar_handshake_late = s_axi_arvalid & s_axi_arready;

  logic [11:0] write_address = '0;

  function automatic bit moved(input int low, input int width);
    logic [SOURCE_BITS-1:0] mask;
    mask = ({SOURCE_BITS{1'b1}} >> (SOURCE_BITS - width)) << low;
    if ($isunknown(source_late & mask)) return 1'b0;
    return (source & mask) !== (source_late & mask);
  endfunction

  // Bit positions within source, from the lowest field
  localparam int AT_DROPS         = 0;
  localparam int AT_HITS          = 64;
  localparam int AT_LOOKUPS       = 128;
  localparam int AT_BIST_FAIL     = 192;
  localparam int AT_QUEUE_FULL    = 212;
  localparam int AT_QUEUE_EMPTY   = 213;
  localparam int AT_QUEUE_COUNT   = 214;
  localparam int AT_COMMAND_ERROR = 218;
  localparam int AT_BIST_DONE     = 219;
  localparam int AT_BIST_BUSY     = 220;
  localparam int AT_READY         = 221;
  localparam int AT_CORE_RESET    = 222;
  localparam int AT_PORT_RESET    = 223;

  always @(posedge aclk) begin
    bit        read;
    bit [11:0] address;
    int        lane;
    bit [2:0]  moves;

    read    = ar_handshake_late === 1'b1;
    address = araddr_late;
    lane    = address[4];
    if (aw_handshake_late === 1'b1) write_address = awaddr_late;

    if (moved(AT_PORT_RESET, 1)) begin
      changed[CROSSING_PORT_RESET]++;
      sampled[CROSSING_PORT_RESET]++;
    end
    if (moved(AT_CORE_RESET, 1)) begin
      changed[CROSSING_CORE_RESET]++;
      if (read) sampled[CROSSING_CORE_RESET]++;
    end
    if (moved(AT_QUEUE_FULL, 1)) changed[CROSSING_QUEUE_FULL]++;
    if (moved(AT_READY, 1)) begin
      changed[CROSSING_READY]++;
      if (read && address == 12'h004) sampled[CROSSING_READY]++;
    end
    if (moved(AT_BIST_BUSY, 1)) begin
      changed[CROSSING_BIST_BUSY]++;
      if (read && address == 12'h004) sampled[CROSSING_BIST_BUSY]++;
    end
    if (moved(AT_BIST_DONE, 1)) begin
      changed[CROSSING_BIST_DONE]++;
      if (read && address == 12'h004) sampled[CROSSING_BIST_DONE]++;
    end
    if (moved(AT_COMMAND_ERROR, 1)) begin
      changed[CROSSING_COMMAND_ERROR]++;
      if (read && address == 12'h004) sampled[CROSSING_COMMAND_ERROR]++;
    end
    if (moved(AT_QUEUE_EMPTY, 1) || moved(AT_QUEUE_COUNT, 4)) begin
      changed[CROSSING_QUEUE_COUNT]++;
      if (read && address == 12'h004) sampled[CROSSING_QUEUE_COUNT]++;
    end
    if (moved(AT_BIST_FAIL, 20)) begin
      changed[CROSSING_BIST_FAIL]++;
      if (read && address == 12'h00C) sampled[CROSSING_BIST_FAIL]++;
    end
    moves = {moved(AT_DROPS + 32 * lane, 32), moved(AT_HITS + 32 * lane, 32), moved(AT_LOOKUPS + 32 * lane, 32)};
    if (moved(AT_LOOKUPS, 64)) changed[CROSSING_LOOKUPS]++;
    if (moved(AT_HITS, 64)) changed[CROSSING_HITS]++;
    if (moved(AT_DROPS, 64)) changed[CROSSING_DROPS]++;
    if (read && address[11:5] == 7'h02) begin
      if (address[3:0] == 4'h0 && moves[0]) sampled[CROSSING_LOOKUPS]++;
      if (address[3:0] == 4'h4 && moves[1]) sampled[CROSSING_HITS]++;
      if (address[3:0] == 4'h8 && moves[2]) sampled[CROSSING_DROPS]++;
    end
  end

  // A write takes effect at the edge at which bvalid rises
  always @(posedge s_axi_bvalid) begin
    if (moved(AT_CORE_RESET, 1)) sampled[CROSSING_CORE_RESET]++;
    if (moved(AT_QUEUE_FULL, 1) && write_address == 12'h028) sampled[CROSSING_QUEUE_FULL]++;
  end

  final begin
    $display("CROSSING order %s", old_value ? "old" : "new");
    foreach (changed[i]) $display("CROSSING %s changed %0d sampled %0d", CROSSING_NAME[i], changed[i], sampled[i]);
  end

endmodule
