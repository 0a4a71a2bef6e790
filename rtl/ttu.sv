// ============================================================================
// ttu.sv
// VLAN tag translation unit, top level
// ============================================================================

module ttu
  import ttu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  // --------------------------------------------------------------------------
  // Parser, west edge
  // --------------------------------------------------------------------------
  input  logic         prs0_valid,
  input  logic [255:0] prs0_window,
  input  logic [6:0]   prs0_port,
  input  logic [1:0]   prs0_ntags,
  input  logic [15:0]  prs0_otag,
  input  logic [15:0]  prs0_itag,
  output logic         prs0_bubble_req,

  input  logic         prs1_valid,
  input  logic [255:0] prs1_window,
  input  logic [6:0]   prs1_port,
  input  logic [1:0]   prs1_ntags,
  input  logic [15:0]  prs1_otag,
  input  logic [15:0]  prs1_itag,
  output logic         prs1_bubble_req,

  // --------------------------------------------------------------------------
  // Downstream, east edge
  // --------------------------------------------------------------------------
  output logic         dn0_valid,
  output logic [319:0] dn0_window,
  output logic [4:0]   dn0_length_delta,
  output logic         dn0_hit,
  output logic         dn0_drop,
  output logic         dn0_mark,

  output logic         dn1_valid,
  output logic [319:0] dn1_window,
  output logic [4:0]   dn1_length_delta,
  output logic         dn1_hit,
  output logic         dn1_drop,
  output logic         dn1_mark,

  // --------------------------------------------------------------------------
  // Register port, south edge
  // --------------------------------------------------------------------------
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         aclk_out,

  // --------------------------------------------------------------------------
  // Test, south edge
  // --------------------------------------------------------------------------
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic aclk;
  logic core_reset;
  logic port_reset;
  logic port_quiet;

  ttu_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .aclk          (aclk),
    .aclk_out      (aclk_out),
    .core_reset    (core_reset),
    .port_reset    (port_reset),
    .port_quiet    (port_quiet)
  );

  // Chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic        command_push_toggle;
  logic [COMMAND_BITS-1:0] command_word;
  logic        bist_start_toggle;
  logic        error_clear_toggle;
  logic [ACTION_BITS-1:0]  default_action;

  logic        ready;
  logic        bist_busy;
  logic        bist_done;
  logic        command_error;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        queue_full;
  logic [19:0] bist_fail;
  logic [63:0] lookups;
  logic [63:0] hits;
  logic [63:0] drops;

  ttu_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk                (aclk),
    .port_reset          (port_reset),
    .port_quiet          (port_quiet),
    .core_reset          (core_reset),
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
    .ready               (ready),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .command_error       (command_error),
    .queue_count         (queue_count),
    .queue_empty         (queue_empty),
    .queue_full          (queue_full),
    .bist_fail           (bist_fail),
    .lookups             (lookups),
    .hits                (hits),
    .drops               (drops)
  );

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------
  logic [1:0]   lane_done;
  logic [1:0]   lane_error;
  logic [1:0]   head_valid;
  logic [159:0] head_command;
  logic [1:0]   pending_many;
  logic         bist_accept;
  logic [1:0]   bist_queue_applied;

  ttu_update #(
    .LANES (LANES)
  ) u_update (
    .clk                 (clk),
    .reset               (core_reset),
    .port_reset          (port_reset),
    .command_push_toggle (command_push_toggle),
    .command_word        (command_word),
    .error_clear_toggle  (error_clear_toggle),
    .lane_done           (lane_done),
    .lane_error          (lane_error),
    .bist_accept         (bist_accept),
    .bist_busy           (bist_busy),
    .bist_queue_applied  (bist_queue_applied),
    .queue_count         (queue_count),
    .queue_full          (queue_full),
    .queue_empty         (queue_empty),
    .command_error       (command_error),
    .head_valid          (head_valid),
    .head_command        (head_command),
    .pending_many        (pending_many)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  logic [1:0]  lanes_empty;
  logic [1:0]  executors_idle;
  logic [1:0]  clearing;
  logic        bist_request;
  logic        bist_running;
  logic        bist_row_enable;
  logic        bist_action_enable;
  logic        bist_write;
  logic        bist_data;
  logic [10:0] bist_address;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;

  ttu_mbist u_mbist (
    .clk                (clk),
    .reset              (core_reset),
    .port_reset         (port_reset),
    .start_toggle       (bist_start_toggle),
    .lanes_empty        (lanes_empty),
    .executors_idle     (executors_idle),
    .queue_applied      (bist_queue_applied),
    .bist_accept        (bist_accept),
    .bist_request       (bist_request),
    .bist_running       (bist_running),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_row_enable    (bist_row_enable),
    .bist_action_enable (bist_action_enable),
    .bist_write         (bist_write),
    .bist_data          (bist_data),
    .bist_address       (bist_address),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear)
  );

  assign ready = ~core_reset & ~(|clearing);

  // --------------------------------------------------------------------------
  // Lookup lanes
  // --------------------------------------------------------------------------
  logic [255:0] prs_window [2];
  logic [1:0]   prs_valid;
  logic [6:0]   prs_port [2];
  logic [1:0]   prs_ntags [2];
  logic [15:0]  prs_otag [2];
  logic [15:0]  prs_itag [2];
  logic [1:0]   prs_bubble_req;

  logic [1:0]   dn_valid;
  logic [319:0] dn_window [2];
  logic [4:0]   dn_length_delta [2];
  logic [1:0]   dn_hit;
  logic [1:0]   dn_drop;
  logic [1:0]   dn_mark;

  assign prs_valid     = {prs1_valid, prs0_valid};
  assign prs_window[0] = prs0_window;
  assign prs_window[1] = prs1_window;
  assign prs_port[0]   = prs0_port;
  assign prs_port[1]   = prs1_port;
  assign prs_ntags[0]  = prs0_ntags;
  assign prs_ntags[1]  = prs1_ntags;
  assign prs_otag[0]   = prs0_otag;
  assign prs_otag[1]   = prs1_otag;
  assign prs_itag[0]   = prs0_itag;
  assign prs_itag[1]   = prs1_itag;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      ttu_lane #(
        .LANE (lane)
      ) u_lane (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .prs_valid          (prs_valid[lane]),
        .prs_window         (prs_window[lane]),
        .prs_port           (prs_port[lane]),
        .prs_ntags          (prs_ntags[lane]),
        .prs_otag           (prs_otag[lane]),
        .prs_itag           (prs_itag[lane]),
        .prs_bubble_req     (prs_bubble_req[lane]),
        .dn_valid           (dn_valid[lane]),
        .dn_window          (dn_window[lane]),
        .dn_length_delta    (dn_length_delta[lane]),
        .dn_hit             (dn_hit[lane]),
        .dn_drop            (dn_drop[lane]),
        .dn_mark            (dn_mark[lane]),
        .default_action     (default_action),
        .head_valid         (head_valid[lane]),
        .head_command       (head_command[COMMAND_BITS*lane +: COMMAND_BITS]),
        .pending_many       (pending_many[lane]),
        .lane_done          (lane_done[lane]),
        .lane_error         (lane_error[lane]),
        .bist_request       (bist_request),
        .bist_running       (bist_running),
        .bist_row_enable    (bist_row_enable),
        .bist_action_enable (bist_action_enable),
        .bist_write         (bist_write),
        .bist_data          (bist_data),
        .bist_address       (bist_address),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[MACROS_PER_LANE*lane +: MACROS_PER_LANE]),
        .lane_empty         (lanes_empty[lane]),
        .executor_idle      (executors_idle[lane]),
        .clearing           (clearing[lane]),
        .lookups            (lookups[32*lane +: 32]),
        .hits               (hits[32*lane +: 32]),
        .drops              (drops[32*lane +: 32])
      );
    end else begin : g_absent
      assign prs_bubble_req[lane]  = 1'b0;
      assign dn_valid[lane]        = 1'b0;
      assign dn_window[lane]       = '0;
      assign dn_length_delta[lane] = '0;
      assign dn_hit[lane]          = 1'b0;
      assign dn_drop[lane]         = 1'b0;
      assign dn_mark[lane]         = 1'b0;
      assign lane_done[lane]       = 1'b0;
      assign lane_error[lane]      = 1'b0;
      assign bist_fail[MACROS_PER_LANE*lane +: MACROS_PER_LANE] = '0;
      assign lanes_empty[lane]     = 1'b1;
      assign executors_idle[lane]  = 1'b1;
      assign clearing[lane]        = 1'b0;
      assign lookups[32*lane +: 32] = '0;
      assign hits[32*lane +: 32]    = '0;
      assign drops[32*lane +: 32]   = '0;
    end
  end

  assign prs0_bubble_req  = prs_bubble_req[0];
  assign prs1_bubble_req  = prs_bubble_req[1];

  assign dn0_valid        = dn_valid[0];
  assign dn0_window       = dn_window[0];
  assign dn0_length_delta = dn_length_delta[0];
  assign dn0_hit          = dn_hit[0];
  assign dn0_drop         = dn_drop[0];
  assign dn0_mark         = dn_mark[0];

  assign dn1_valid        = dn_valid[1];
  assign dn1_window       = dn_window[1];
  assign dn1_length_delta = dn_length_delta[1];
  assign dn1_hit          = dn_hit[1];
  assign dn1_drop         = dn_drop[1];
  assign dn1_mark         = dn_mark[1];

endmodule
