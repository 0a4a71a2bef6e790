// ============================================================================
// ttu_reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

module ttu_reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS      = 0.6667;
  localparam int  RESET_CYCLES   = 16;
  localparam int  CHECK_CYCLES   = 400;
  localparam int  CONTROLS       = 16;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic         prs0_bubble_req;
  logic         prs1_bubble_req;
  logic         dn0_valid;
  logic         dn0_hit;
  logic         dn0_drop;
  logic         dn0_mark;
  logic         dn1_valid;
  logic         dn1_hit;
  logic         dn1_drop;
  logic         dn1_mark;
  logic [319:0] dn0_window;
  logic [319:0] dn1_window;
  logic [4:0]   dn0_length_delta;
  logic [4:0]   dn1_length_delta;

  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready  = 1'b0;

  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         aclk_out;
  logic [15:0]  scan_out;

  ttu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .prs0_valid       (1'b0),
    .prs0_window      ('0),
    .prs0_port        ('0),
    .prs0_ntags       ('0),
    .prs0_otag        ('0),
    .prs0_itag        ('0),
    .prs0_bubble_req  (prs0_bubble_req),
    .prs1_valid       (1'b0),
    .prs1_window      ('0),
    .prs1_port        ('0),
    .prs1_ntags       ('0),
    .prs1_otag        ('0),
    .prs1_itag        ('0),
    .prs1_bubble_req  (prs1_bubble_req),
    .dn0_valid        (dn0_valid),
    .dn0_window       (dn0_window),
    .dn0_length_delta (dn0_length_delta),
    .dn0_hit          (dn0_hit),
    .dn0_drop         (dn0_drop),
    .dn0_mark         (dn0_mark),
    .dn1_valid        (dn1_valid),
    .dn1_window       (dn1_window),
    .dn1_length_delta (dn1_length_delta),
    .dn1_hit          (dn1_hit),
    .dn1_drop         (dn1_drop),
    .dn1_mark         (dn1_mark),
    .s_axi_awaddr     ('0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      ('0),
    .s_axi_wstrb      ('0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .aclk_out         (aclk_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [CONTROLS-1:0] control;
  assign control = {prs0_bubble_req, prs1_bubble_req,
                    dn0_valid, dn0_hit, dn0_drop, dn0_mark,
                    dn1_valid, dn1_hit, dn1_drop, dn1_mark,
                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                    aclk_out};

  localparam string NAMES [CONTROLS] = '{
    "prs0_bubble_req", "prs1_bubble_req",
    "dn0_valid", "dn0_hit", "dn0_drop", "dn0_mark",
    "dn1_valid", "dn1_hit", "dn1_drop", "dn1_mark",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "aclk_out"
  };

  // Outputs as each clk edge samples them
  clocking sample @(posedge clk);
    input control;
  endclocking

  int unknown    = 0;
  int aclk_edges = 0;

  always @(posedge aclk_out) aclk_edges <= aclk_edges + 1;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;

    for (int edge_count = 1; edge_count <= CHECK_CYCLES; edge_count++) begin
      @(sample);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(sample.control[CONTROLS - 1 - i])) begin
          if (unknown < 20) $display("unknown %s at clk edge %0d after both resets", NAMES[i], edge_count);
          unknown++;
        end
      end
    end

    // A stopped ACLK would pass the check above while the port stays dead
    if (aclk_edges < CHECK_CYCLES / 4) begin
      $display("aclk_out gave %0d edges in %0d cycles", aclk_edges, CHECK_CYCLES);
      unknown++;
    end

    // Status read, which shows core state that no output carries
    s_axi_araddr  = 12'h004;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (int i = 0; i < 64 && s_axi_rvalid !== 1'b1; i++) begin
      @(negedge clk);
      if (aclk_out === 1'b0 && s_axi_arready === 1'b1) begin
        @(negedge clk);
        s_axi_arvalid = 1'b0;
      end
    end
    if (s_axi_rvalid !== 1'b1 || $isunknown({s_axi_rdata, s_axi_rresp})) begin
      $display("status read: rvalid %b, data %h, response %b", s_axi_rvalid, s_axi_rdata, s_axi_rresp);
      unknown++;
    end

    if (unknown == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL");
      $error("%0d unknown outputs after reset", unknown);
    end
    $finish;
  end

endmodule
