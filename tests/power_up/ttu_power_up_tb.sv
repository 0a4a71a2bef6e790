// ============================================================================
// ttu_power_up_tb.sv
// Power-up of the register port from a random start state
// ============================================================================
// The design starts in a two-state state drawn by the simulator, so every
// flip-flop, synchronizer stage and memory word holds a value at time 0.
//
// The last line is POWER_UP PASS or POWER_UP FAIL.

module ttu_power_up_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS    = 0.6667;
  localparam int  RESET_CYCLES = 16;
  localparam int  RELEASE_GAP  = 12;
  localparam int  TIMEOUT      = 64;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
  localparam logic [11:0] ADDRESS_CMD_KEY     = 12'h020;
  localparam logic [11:0] ADDRESS_CMD_ACTION  = 12'h024;
  localparam logic [11:0] ADDRESS_CMD_CONTROL = 12'h028;

  localparam logic [1:0]  OKAY = 2'b00;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic         prs_valid  [2] = '{1'b0, 1'b0};
  logic [255:0] prs_window [2] = '{'0, '0};
  logic [6:0]   prs_port   [2] = '{'0, '0};
  logic [1:0]   prs_ntags  [2] = '{'0, '0};
  logic [15:0]  prs_otag   [2] = '{'0, '0};
  logic         prs_bubble_req [2];

  logic         dn_valid        [2];
  logic [319:0] dn_window       [2];
  logic [4:0]   dn_length_delta [2];
  logic         dn_hit          [2];
  logic         dn_drop         [2];
  logic         dn_mark         [2];

  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic         aclk_out;
  logic [15:0]  scan_out;

  ttu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .prs0_valid       (prs_valid[0]),
    .prs0_window      (prs_window[0]),
    .prs0_port        (prs_port[0]),
    .prs0_ntags       (prs_ntags[0]),
    .prs0_otag        (prs_otag[0]),
    .prs0_itag        (16'h0),
    .prs0_bubble_req  (prs_bubble_req[0]),
    .prs1_valid       (prs_valid[1]),
    .prs1_window      (prs_window[1]),
    .prs1_port        (prs_port[1]),
    .prs1_ntags       (prs_ntags[1]),
    .prs1_otag        (prs_otag[1]),
    .prs1_itag        (16'h0),
    .prs1_bubble_req  (prs_bubble_req[1]),
    .dn0_valid        (dn_valid[0]),
    .dn0_window       (dn_window[0]),
    .dn0_length_delta (dn_length_delta[0]),
    .dn0_hit          (dn_hit[0]),
    .dn0_drop         (dn_drop[0]),
    .dn0_mark         (dn_mark[0]),
    .dn1_valid        (dn_valid[1]),
    .dn1_window       (dn_window[1]),
    .dn1_length_delta (dn_length_delta[1]),
    .dn1_hit          (dn_hit[1]),
    .dn1_drop         (dn_drop[1]),
    .dn1_mark         (dn_mark[1]),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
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
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Five handshake outputs, awready in bit 0
  function automatic logic [4:0] outputs();
    return {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready};
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int    errors = 0;
  int    cycle  = 0;
  string order  = "together";
  string phase  = "power-up";

  always @(posedge clk) cycle <= cycle + 1;

  int printed = 0;

  function automatic void fail(string text);
    errors++;
    printed++;
    if (printed <= 20) $display("ERROR %s, clk edge %0d: %s", phase, cycle, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Power-up reset: clk edges are counted from time 0
  // --------------------------------------------------------------------------
  // The drawn start of the divider's hold, the AXI synchronizer and the
  // outputs, before the first clk edge
  initial begin
    #(PERIOD_NS / 4.0);
    $display("START hold_shift %b, axi synchronizer %b%b, divider %b, outputs %b",
             dut.u_clock_reset.hold_shift, dut.u_clock_reset.u_sync_axi.first_stage, dut.u_clock_reset.u_sync_axi.q,
             dut.u_clock_reset.aclk_divider, outputs());
  end

  // From clk edge 7 of the reset to the AXI reset's end, ACLK is low and
  // the five outputs and the default action are 0. The first failure of
  // each is reported, and the others counted.
  bit power_up_watch = 1'b1;
  bit reported [3]   = '{1'b0, 1'b0, 1'b0};

  function automatic void fail_once(int kind, string text);
    if (reported[kind]) errors++;
    else fail(text);
    reported[kind] = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (power_up_watch && s_axi_aresetn === 1'b0 && cycle >= 7) begin
      if (aclk_out !== 1'b0) fail_once(0, $sformatf("ACLK at %b in the power-up reset", aclk_out));
      if (outputs() !== 5'b0) fail_once(1, $sformatf("handshake outputs %b in the power-up reset", outputs()));
      if (dut.default_action !== '0) fail_once(2, $sformatf("default action %h in the power-up reset", dut.default_action));
    end
  end

  // --------------------------------------------------------------------------
  // AXI master: inputs change half a clk cycle after an ACLK edge, outputs
  // are read half a clk cycle before the next one
  // --------------------------------------------------------------------------
  task automatic aclk_high();
    int count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (aclk_out !== 1'b1 && count < TIMEOUT);
    if (aclk_out !== 1'b1) fail("ACLK does not rise");
  endtask

  task automatic aclk_low();
    int count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (aclk_out !== 1'b0 && count < TIMEOUT);
    if (aclk_out !== 1'b0) fail("ACLK does not fall");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit   address_done = 1'b0;
    bit   done         = 1'b0;
    logic ready;
    logic valid;
    int   tick         = 0;
    aclk_high();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!done && tick < TIMEOUT) begin
      aclk_low();
      ready    = s_axi_arready;
      valid    = s_axi_rvalid;
      data     = s_axi_rdata;
      response = s_axi_rresp;
      if (s_axi_bvalid !== 1'b0) fail($sformatf("bvalid %b during a read", s_axi_bvalid));
      aclk_high();
      if (valid === 1'b1) begin
        if (!address_done) fail($sformatf("rvalid before the address of read %h", address));
        done = 1'b1;
      end
      if (s_axi_arvalid && ready === 1'b1) begin
        address_done  = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      tick++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (!done) fail($sformatf("read %h: no response", address));
    if ($isunknown({data, response})) fail($sformatf("read %h: data %h response %b", address, data, response));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit   address_done = 1'b0;
    bit   data_done    = 1'b0;
    bit   done         = 1'b0;
    logic address_ready;
    logic data_ready;
    logic valid;
    int   tick         = 0;
    aclk_high();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!done && tick < TIMEOUT) begin
      aclk_low();
      address_ready = s_axi_awready;
      data_ready    = s_axi_wready;
      valid         = s_axi_bvalid;
      response      = s_axi_bresp;
      if (s_axi_rvalid !== 1'b0) fail($sformatf("rvalid %b during a write", s_axi_rvalid));
      aclk_high();
      if (valid === 1'b1) begin
        if (!(address_done && data_done)) fail($sformatf("bvalid before the address and data of write %h", address));
        done = 1'b1;
      end
      if (s_axi_awvalid && address_ready === 1'b1) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && data_ready === 1'b1) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      tick++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (!done) fail($sformatf("write %h: no response", address));
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write %h = %h: response %b", address, data, response));
  endtask

  task automatic read_okay(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read %h: response %b", address, response));
  endtask

  // --------------------------------------------------------------------------
  // AXI reset's end: every clk edge up to the first transfer
  // --------------------------------------------------------------------------
  // Called at the falling clk edge at which s_axi_aresetn rises. The master
  // presents a read of STATUS at once and keeps RREADY at 1. Counting clk
  // edges from the rise: ACLK is low until clk edge 4 and rises there; the
  // outputs are 00000 up to ACLK edge 3, 00111 after it, 10011 after edge
  // 4, where the read is accepted and answered, and 00111 after edge 5,
  // where the master takes the response.
  logic [31:0] first_data;
  logic [1:0]  first_response;

  task automatic axi_rise_check();
    logic [4:0] now;
    logic       aclk_before;
    int         rises   = 0;
    int         restart = 0;
    logic [4:0] want;

    if (aclk_out !== 1'b0) fail($sformatf("ACLK at %b as s_axi_aresetn rises", aclk_out));
    if (outputs() !== 5'b0) fail($sformatf("handshake outputs %b as s_axi_aresetn rises", outputs()));
    s_axi_araddr   = ADDRESS_STATUS;
    s_axi_arvalid  = 1'b1;
    s_axi_rready   = 1'b1;
    first_data     = 'x;
    first_response = 'x;
    aclk_before    = aclk_out;
    for (int clock_edge = 1; clock_edge <= 20 && rises < 6; clock_edge++) begin
      @(negedge clk);
      if (aclk_out === 1'b1 && aclk_before === 1'b0) begin
        rises++;
        if (rises == 1) restart = clock_edge;
      end
      else if (aclk_out !== 1'b0 && aclk_out !== 1'b1) begin
        fail($sformatf("ACLK at %b, clk edge %0d after s_axi_aresetn rose", aclk_out, clock_edge));
      end
      if (rises == 0 && aclk_out !== 1'b0) fail($sformatf("ACLK at %b before its restart, clk edge %0d after s_axi_aresetn rose", aclk_out, clock_edge));
      aclk_before = aclk_out;
      now = outputs();
      case (rises)
        0, 1, 2: want = 5'b00000;
        3:       want = 5'b00111;
        4:       want = 5'b10011;
        default: want = 5'b00111;
      endcase
      if (now !== want) begin
        fail($sformatf("handshake outputs %b after ACLK edge %0d (clk edge %0d) from the AXI reset's end, expected %b", now, rises, clock_edge, want));
      end
      if (dut.default_action !== '0) fail($sformatf("default action %h after ACLK edge %0d from the AXI reset's end", dut.default_action, rises));
      // The address is taken at ACLK edge 4 and the response at edge 5
      if (rises == 4 && aclk_out === 1'b1) s_axi_arvalid = 1'b0;
      if (rises == 4 && aclk_out === 1'b0) begin
        first_data     = s_axi_rdata;
        first_response = s_axi_rresp;
      end
      if (rises == 5 && aclk_out === 1'b1) s_axi_rready = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (restart != 4) fail($sformatf("ACLK restarted at clk edge %0d after s_axi_aresetn rose, expected 4", restart));
    if (rises < 6) fail($sformatf("ACLK rose %0d times in 20 clk edges after s_axi_aresetn rose", rises));
    if (first_response !== OKAY || $isunknown(first_data)) begin
      fail($sformatf("first read: data %h response %b", first_data, first_response));
    end
  endtask

  // --------------------------------------------------------------------------
  // Core and rules
  // --------------------------------------------------------------------------
  task automatic wait_ready();
    logic [31:0] status;
    int          reads = 0;
    do begin
      read_okay(ADDRESS_STATUS, status);
      reads++;
    end while (status[0] !== 1'b1 && reads < 80);
    if (status !== 32'h0000_0021 && status !== 32'h0000_0025) fail($sformatf("STATUS %h once ready", status));
  endtask

  // A single-type insert of a new key at subtable 0, way 0, and a lookup of
  // it in both lanes
  task automatic command_check(logic [6:0] port, logic [11:0] vid);
    logic [31:0] key;
    logic [31:0] status;
    int          reads = 0;
    key = {1'b1, port, vid, 12'h000};
    write_okay(ADDRESS_CMD_KEY, key);
    write_okay(ADDRESS_CMD_ACTION, 32'h0000_0000);
    write_okay(ADDRESS_CMD_CONTROL, 32'h0000_0100);
    do begin
      read_okay(ADDRESS_STATUS, status);
      reads++;
    end while (status[5] !== 1'b1 && reads < 40);
    if (status[11:0] !== 12'h021 && status[11:0] !== 12'h025) fail($sformatf("STATUS %h after a command write", status));
    read_okay(ADDRESS_CMD_KEY, status);
    if (status !== key) fail($sformatf("CMD_KEY %h, written %h", status, key));
    for (int lane = 0; lane < 2; lane++) begin
      @(negedge clk);
      prs_valid[lane]  = 1'b1;
      prs_port[lane]   = port;
      prs_ntags[lane]  = 2'd1;
      prs_otag[lane]   = {4'h0, vid};
      prs_window[lane] = '0;
      prs_window[lane][96 +: 32] = {vid[7:0], 4'h0, vid[11:8], 16'h0081};
      @(negedge clk);
      prs_valid[lane] = 1'b0;
      for (int i = 0; i < 16 && dn_valid[lane] !== 1'b1; i++) @(negedge clk);
      if (dn_valid[lane] !== 1'b1) fail($sformatf("lane %0d: no output for the lookup of the key", lane));
      else if (dn_hit[lane] !== 1'b1) fail($sformatf("lane %0d: the key written by the command misses", lane));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  // Each asserts and releases the two resets at falling clk edges, at the
  // given cycles, counted from the sequence's start. An AXI reset's end is
  // followed by axi_rise_check; a sequence ends with the core ready and a
  // read of ID.
  task automatic reset_sequence(string name, int core_fall, int core_rise, int axi_fall, int axi_rise);
    logic [31:0] data;
    int          last;
    phase = name;
    last  = (core_rise > axi_rise) ? core_rise : axi_rise;
    fork
      if (core_fall >= 0) begin
        cycles(core_fall);
        rst_n = 1'b0;
        cycles(core_rise - core_fall);
        rst_n = 1'b1;
      end
      if (axi_fall >= 0) begin
        cycles(axi_fall);
        s_axi_aresetn = 1'b0;
        cycles(axi_rise - axi_fall);
        s_axi_aresetn = 1'b1;
        axi_rise_check();
      end
    join
    if (core_fall >= 0) wait_ready();
    read_okay(ADDRESS_ID, data);
    if ((data & 32'hFFFF_00FF) !== 32'h5454_0002) fail($sformatf("ID %h", data));
    cycles(20);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] status;
    int          core_rise;
    int          axi_rise;

    void'($value$plusargs("order=%s", order));
    case (order)
      "together":   begin core_rise = RESET_CYCLES;               axi_rise = RESET_CYCLES;               end
      "core_first": begin core_rise = RESET_CYCLES;               axi_rise = RESET_CYCLES + RELEASE_GAP; end
      "axi_first":  begin core_rise = RESET_CYCLES + RELEASE_GAP; axi_rise = RESET_CYCLES;               end
      default: begin
        fail($sformatf("unknown order %s", order));
        core_rise = RESET_CYCLES;
        axi_rise  = RESET_CYCLES;
      end
    endcase

    // Power-up, both resets low from time 0
    phase = $sformatf("power-up %s", order);
    fork
      begin
        cycles(core_rise);
        rst_n = 1'b1;
      end
      begin
        cycles(axi_rise);
        s_axi_aresetn = 1'b1;
        axi_rise_check();
      end
    join
    power_up_watch = 1'b0;
    if (order == "axi_first") begin
      if (first_data !== 32'h0001_0000) fail($sformatf("first STATUS read %h with the core in reset", first_data));
    end
    else if ((first_data & 32'h0001_0F1F) !== 32'h0) begin
      fail($sformatf("first STATUS read %h in the clear sequence", first_data));
    end
    wait_ready();
    command_check(7'h15, 12'h0A5);

    // Resets after power-up: core edges, then AXI edges, from the start
    reset_sequence("AXI reset alone", -1, 0, 2, 18);
    reset_sequence("core reset alone", 2, 18, -1, 0);
    reset_sequence("both together", 2, 18, 2, 18);
    reset_sequence("core first, AXI released first", 2, 36, 8, 24);
    reset_sequence("core first, core released first", 2, 24, 8, 36);
    reset_sequence("AXI first, AXI released first", 8, 36, 2, 24);
    reset_sequence("AXI first, core released first", 8, 24, 2, 36);
    for (int k = 0; k <= 8; k++) begin
      reset_sequence($sformatf("core reset %0d cycles after the AXI reset's end", k), 18 + k, 34 + k, 2, 18);
    end

    phase = "after the sequences";
    command_check(7'h2A, 12'h35C);

    if (errors == 0) $display("POWER_UP PASS order %s", order);
    else begin
      $display("POWER_UP FAIL order %s, %0d errors", order, errors);
      $error("power-up check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    fail("watchdog");
    $display("POWER_UP FAIL order %s, watchdog", order);
    $error("power-up check stalled");
    $finish;
  end

endmodule
