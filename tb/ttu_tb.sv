// ============================================================================
// ttu_tb.sv
// Self-checking top-level testbench of the tag translation unit
// ============================================================================

module ttu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ttu_pkg::*;
  import ttu_model::*;

  // --------------------------------------------------------------------------
  // Specification figures
  // --------------------------------------------------------------------------
  localparam int LATENCY        = 8;
  localparam int LATENCY_LIMIT  = 10;
  localparam int RESET_CYCLES   = 16;
  localparam int CLEAR_CYCLES   = 256;
  localparam int COMMAND_BOUND  = 55;
  localparam int BIST_CYCLES    = 20480;
  localparam int FRAME_BITS     = 672;
  localparam int AXI_TIMEOUT    = 64;

  localparam bit [11:0] ADDRESS_ID           = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS       = 12'h004;
  localparam bit [11:0] ADDRESS_BIST_CONTROL = 12'h008;
  localparam bit [11:0] ADDRESS_BIST_FAIL    = 12'h00C;
  localparam bit [11:0] ADDRESS_CMD_KEY      = 12'h020;
  localparam bit [11:0] ADDRESS_CMD_ACTION   = 12'h024;
  localparam bit [11:0] ADDRESS_CMD_CONTROL  = 12'h028;
  localparam bit [11:0] ADDRESS_DEFAULT_LO   = 12'h030;
  localparam bit [11:0] ADDRESS_DEFAULT_HI   = 12'h034;
  localparam bit [11:0] ADDRESS_LOOKUPS      = 12'h040;
  localparam bit [11:0] ADDRESS_HITS         = 12'h044;
  localparam bit [11:0] ADDRESS_DROPS        = 12'h048;

  localparam int STATUS_READY          = 0;
  localparam int STATUS_BIST_BUSY      = 1;
  localparam int STATUS_BIST_DONE      = 2;
  localparam int STATUS_CMD_ERROR      = 3;
  localparam int STATUS_QUEUE_OVERFLOW = 4;
  localparam int STATUS_QUEUE_EMPTY    = 5;
  localparam int STATUS_CORE_IN_RESET  = 16;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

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
  logic [15:0]  prs_itag   [2] = '{'0, '0};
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

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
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
    .prs0_itag        (prs_itag[0]),
    .prs0_bubble_req  (prs_bubble_req[0]),
    .prs1_valid       (prs_valid[1]),
    .prs1_window      (prs_window[1]),
    .prs1_port        (prs_port[1]),
    .prs1_ntags       (prs_ntags[1]),
    .prs1_otag        (prs_otag[1]),
    .prs1_itag        (prs_itag[1]),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  real    period_ns       = 0.6667;
  real    clock_period_ns = 0.6667;
  longint cycle           = 0;

  // The test mode section runs clk at the scan clock's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period_ns = period_ns;
    forever begin
      #(clock_period_ns / 2.0) clk = 1'b1;
      #(clock_period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int     errors        = 0;
  longint watchdog      = 200000;
  string  test_name     = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void report_case(string name, int errors_before);
    $display("CASE %s %s", name, (errors == errors_before) ? "pass" : "fail");
  endfunction

  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  // images[i] is the table image after the first i pending commands, so a
  // lane may show any image from its floor to the last; floors only rise.
  ttu_reference images [$];
  command_t     pending [$];
  longint       pending_bvalid [$];
  longint       retired = 0;
  longint       floor [2] = '{0, 0};
  bit           error_expected = 1'b0;

  // A status read retires commands only for headers sent after it
  longint       retire_target = 0;
  longint       mark_cycle [$];
  longint       mark_count [$];

  bit [38:0]    defaults [$];
  longint       default_retired = 0;
  longint       default_floor [2] = '{0, 0};

  function automatic void model_reset();
    ttu_reference image;
    image = new();
    images.delete();
    images.push_back(image);
    retired += pending.size();
    pending.delete();
    pending_bvalid.delete();
    floor[0] = retired;
    floor[1] = retired;
    retire_target = retired;
    mark_cycle.delete();
    mark_count.delete();
  endfunction

  function automatic void model_push(command_t command, longint bvalid_cycle);
    ttu_reference image;
    image = images[images.size() - 1].copy();
    if (image.apply(command)) error_expected = 1'b1;
    images.push_back(image);
    pending.push_back(command);
    pending_bvalid.push_back(bvalid_cycle);
  endfunction

  function automatic void model_retire(longint count);
    while (retired < count && pending.size() > 0) begin
      void'(images.pop_front());
      void'(pending.pop_front());
      void'(pending_bvalid.pop_front());
      retired++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (floor[lane] < retired) floor[lane] = retired;
    end
  endfunction

  function automatic void apply_marks();
    while (mark_cycle.size() > 0 && mark_cycle[0] + LATENCY <= cycle) begin
      model_retire(mark_count.pop_front());
      void'(mark_cycle.pop_front());
    end
  endfunction

  function automatic ttu_reference final_image();
    return images[images.size() - 1];
  endfunction

  function automatic void default_change(bit [38:0] value);
    defaults.push_back(value);
  endfunction

  function automatic void default_settle();
    while (defaults.size() > 1) begin
      void'(defaults.pop_front());
      default_retired++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (default_floor[lane] < default_retired) default_floor[lane] = default_retired;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output checking
  // --------------------------------------------------------------------------
  typedef struct {
    longint  sent;
    header_t header;
    bit      may_drop;
    bit      uncounted;
    int      probe;
  } expect_t;

  expect_t expected [2][$];
  bit      check_enable = 1'b0;
  bit      drop_window [2] = '{1'b0, 1'b0};
  bit      uncounted_window = 1'b0;

  longint  seen_lookups [2] = '{0, 0};
  longint  seen_hits    [2] = '{0, 0};
  longint  seen_drops   [2] = '{0, 0};
  longint  seen_unsure  [2] = '{0, 0};
  longint  kept_cycles  [2][$];
  longint  dropped_cycles [2][$];

  result_t probe_result [64];
  int      probe_state  [64];
  int      probe_next = 0;

  function automatic string describe(header_t header);
    return $sformatf("port %h ntags %0d otag %h itag %h window %h",
                     header.port, header.ntags, header.otag, header.itag, header.window);
  endfunction

  function automatic string show(result_t result);
    return $sformatf("hit %b drop %b mark %b delta %0d window %h",
                     result.hit, result.drop, result.mark, $signed(result.length_delta), result.window);
  endfunction

  function automatic bit match_result(int lane, header_t header, result_t seen);
    for (longint k = floor[lane]; k <= retired + pending.size(); k++) begin
      ttu_reference image;
      match_t       match;
      image = images[k - retired];
      match = image.lookup(header);
      if (match.hit) begin
        if (edit(header, image.action[match.key_type][match.address], 1'b1) == seen) begin
          floor[lane] = k;
          return 1'b1;
        end
      end
      else begin
        for (longint d = default_floor[lane]; d < default_retired + defaults.size(); d++) begin
          if (edit(header, defaults[d - default_retired], 1'b0) == seen) begin
            floor[lane] = k;
            default_floor[lane] = d;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_lane(int lane);
    expect_t item;
    bit      have_item;
    result_t seen;

    have_item = 1'b0;
    if (expected[lane].size() > 0 && expected[lane][0].sent + LATENCY <= cycle) begin
      item = expected[lane].pop_front();
      have_item = 1'b1;
      if (item.sent + LATENCY != cycle) fail($sformatf("lane %0d: header of cycle %0d passed unseen", lane, item.sent));
    end

    if ($isunknown(dn_valid[lane])) begin
      fail($sformatf("lane %0d: dn_valid unknown", lane));
      return;
    end

    if (!have_item) begin
      if (dn_valid[lane]) fail($sformatf("lane %0d: output with no header %0d cycles earlier", lane, LATENCY));
      return;
    end

    if (!dn_valid[lane]) begin
      if (item.probe >= 0) probe_state[item.probe] = 2;
      if (!item.may_drop) begin
        fail($sformatf("lane %0d: no output for header of cycle %0d (%s)", lane, item.sent, describe(item.header)));
      end
      else begin
        dropped_cycles[lane].push_back(item.sent);
        if (item.uncounted) seen_unsure[lane]++;
        else seen_drops[lane]++;
      end
      return;
    end

    seen.window       = dn_window[lane];
    seen.length_delta = dn_length_delta[lane];
    seen.hit          = dn_hit[lane];
    seen.drop         = dn_drop[lane];
    seen.mark         = dn_mark[lane];

    if (item.may_drop) kept_cycles[lane].push_back(item.sent);
    if (!item.uncounted) begin
      seen_lookups[lane]++;
      if (seen.hit) seen_hits[lane]++;
    end

    if ($isunknown({dn_window[lane], dn_length_delta[lane], dn_hit[lane], dn_drop[lane], dn_mark[lane]})) begin
      fail($sformatf("lane %0d: unknown output bits for header of cycle %0d", lane, item.sent));
      return;
    end

    if (item.probe >= 0) begin
      probe_result[item.probe] = seen;
      probe_state[item.probe]  = 1;
      return;
    end

    if (!match_result(lane, item.header, seen)) begin
      ttu_reference image;
      match_t       match;
      result_t      want;
      image = images[floor[lane] - retired];
      match = image.lookup(item.header);
      want  = match.hit ? edit(item.header, image.action[match.key_type][match.address], 1'b1)
                        : edit(item.header, defaults[default_floor[lane] - default_retired], 1'b0);
      fail($sformatf("lane %0d: wrong output for header of cycle %0d (%s, %0d commands pending)\n  expected %s\n  seen     %s",
                     lane, item.sent, describe(item.header), pending.size(), show(want), show(seen)));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Parser traffic
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit        key_type;
    bit [31:0] key;
  } entry_t;

  typedef enum int {
    TRAFFIC_POOL,
    TRAFFIC_UNTAGGED,
    TRAFFIC_VIRUS,
    TRAFFIC_KEY
  } traffic_t;

  int       traffic_load   [2] = '{0, 0};
  bit       traffic_honour [2] = '{1'b1, 1'b1};
  traffic_t traffic_kind   [2] = '{TRAFFIC_POOL, TRAFFIC_POOL};
  entry_t   traffic_key    [2];
  int       gap_period     [2] = '{0, 0};
  bit       gap_once       [2] = '{1'b0, 1'b0};
  header_t  directed       [2][$];
  int       directed_probe [2][$];
  entry_t   pool [$];
  int       valid_run      [2] = '{0, 0};
  longint   sent_count     [2] = '{0, 0};
  longint   valid_cycles   [2] = '{0, 0};

  function automatic bit [255:0] random_window();
    bit [255:0] window;
    for (int i = 0; i < 8; i++) window[32 * i +: 32] = $urandom();
    return window;
  endfunction

  function automatic bit [255:0] put_tag(bit [255:0] window, int first_byte, bit [15:0] tpid, bit [15:0] tci);
    window[8 * first_byte +: 8]       = tpid[15:8];
    window[8 * (first_byte + 1) +: 8] = tpid[7:0];
    window[8 * (first_byte + 2) +: 8] = tci[15:8];
    window[8 * (first_byte + 3) +: 8] = tci[7:0];
    return window;
  endfunction

  function automatic bit [15:0] random_s_tpid();
    case ($urandom_range(2))
      0:       return 16'h88A8;
      1:       return 16'h8100;
      default: return 16'h9100;
    endcase
  endfunction

  function automatic header_t tagged_header(bit [6:0] port, int ntags, bit [15:0] otag, bit [15:0] itag);
    header_t header;
    header.window = random_window();
    header.port   = port;
    header.ntags  = 2'(ntags);
    header.otag   = otag;
    header.itag   = itag;
    if (ntags >= 2) begin
      header.window = put_tag(header.window, 12, random_s_tpid(), otag);
      header.window = put_tag(header.window, 16, TPID_C, itag);
    end
    else if (ntags == 1) begin
      header.window = put_tag(header.window, 12, TPID_C, otag);
    end
    return header;
  endfunction

  function automatic header_t header_for(entry_t entry);
    bit [15:0] otag;
    bit [15:0] itag;
    int        ntags;
    otag = {4'($urandom()), entry.key[23:12]};
    if (entry.key_type == TYPE_DOUBLE) begin
      itag  = {4'($urandom()), entry.key[11:0]};
      ntags = ($urandom_range(9) == 0) ? 3 : 2;
    end
    else begin
      itag  = 16'($urandom());
      ntags = ($urandom_range(3) == 0) ? 2 : 1;
    end
    return tagged_header(entry.key[30:24], ntags, otag, itag);
  endfunction

  function automatic header_t random_header();
    return tagged_header(7'($urandom()), $urandom_range(3), 16'($urandom()), 16'($urandom()));
  endfunction

  function automatic header_t untagged_header();
    return tagged_header(7'($urandom()), 0, 16'($urandom()), 16'($urandom()));
  endfunction

  function automatic header_t next_header(int lane);
    case (traffic_kind[lane])
      TRAFFIC_UNTAGGED: return untagged_header();
      TRAFFIC_KEY:      return header_for(traffic_key[lane]);
      TRAFFIC_VIRUS: begin
        header_t header;
        if (pool.size() == 0) header = random_header();
        else header = header_for(pool[$urandom_range(pool.size() - 1)]);
        header.ntags = 2'd2;
        return header;
      end
      default: begin
        if (pool.size() == 0 || $urandom_range(9) == 0) return random_header();
        return header_for(pool[$urandom_range(pool.size() - 1)]);
      end
    endcase
  endfunction

  function automatic void drive_lane(int lane);
    bit      bubble;
    bit      send;
    int      probe;
    header_t header;

    bubble = traffic_honour[lane] && (prs_bubble_req[lane] !== 1'b0) && valid_run[lane] >= 3;
    if (gap_period[lane] > 0 && cycle % gap_period[lane] == 0) bubble = 1'b1;
    if (gap_once[lane]) begin
      bubble         = 1'b1;
      gap_once[lane] = 1'b0;
    end
    send   = 1'b0;
    probe  = -1;
    if (directed[lane].size() > 0) begin
      if (!bubble) begin
        send   = 1'b1;
        header = directed[lane].pop_front();
        probe  = directed_probe[lane].pop_front();
      end
    end
    else if (traffic_load[lane] > 0 && !bubble && $urandom_range(99) < traffic_load[lane]) begin
      send   = 1'b1;
      header = next_header(lane);
    end

    prs_valid[lane] = send;
    if (!send) begin
      valid_run[lane] = 0;
      return;
    end

    valid_run[lane]++;
    sent_count[lane]++;
    prs_window[lane] = header.window;
    prs_port[lane]   = header.port;
    prs_ntags[lane]  = header.ntags;
    prs_otag[lane]   = header.otag;
    prs_itag[lane]   = header.itag;
    expected[lane].push_back('{sent: cycle, header: header, may_drop: drop_window[lane] || !rst_n,
                               uncounted: uncounted_window || !rst_n, probe: probe});
  endfunction

  always @(negedge clk) begin
    apply_marks();
    if (check_enable) begin
      check_lane(0);
      check_lane(1);
    end
    drive_lane(0);
    drive_lane(1);
    if (prs_valid[0] && prs_valid[1]) valid_cycles[0]++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
  end

  function automatic void traffic(int load, bit honour = 1'b1, traffic_t kind = TRAFFIC_POOL);
    for (int lane = 0; lane < 2; lane++) begin
      traffic_load[lane]   = load;
      traffic_honour[lane] = honour;
      traffic_kind[lane]   = kind;
      gap_period[lane]     = 0;
    end
  endfunction

  // Every header probes one key, with no idle cycle but every period-th
  function automatic void key_traffic(int lane, entry_t entry, int period = 0);
    traffic_key[lane]    = entry;
    traffic_kind[lane]   = TRAFFIC_KEY;
    traffic_load[lane]   = 100;
    traffic_honour[lane] = 1'b0;
    gap_period[lane]     = period;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every header sent so far has left the pipeline
  task automatic drain();
    traffic(0);
    while (expected[0].size() > 0 || expected[1].size() > 0 || directed[0].size() > 0 || directed[1].size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic send_probe(int lane, header_t header, output int probe);
    probe = probe_next;
    probe_next = (probe_next + 1) % 64;
    probe_state[probe] = 0;
    directed[lane].push_back(header);
    directed_probe[lane].push_back(probe);
  endtask

  task automatic send_directed(int lane, header_t header);
    directed[lane].push_back(header);
    directed_probe[lane].push_back(-1);
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  // In test mode aclk_out is clk itself
  bit test_clock_check = 1'b0;

  always @(clk) begin
    if (test_clock_check) begin
      #(clock_period_ns / 4.0);
      if (test_clock_check && aclk_out !== clk) fail($sformatf("aclk_out %b with clk %b in test mode", aclk_out, clk));
    end
  end

  // Inputs change half a core cycle after an ACLK edge, and outputs are
  // sampled half a core cycle before the next one.
  // In test mode ACLK is clk itself, so the master waits a quarter period
  // after each edge of aclk_out instead.
  bit     axi_abort          = 1'b0;
  bit     axi_test_clock     = 1'b0;
  longint last_bvalid_cycle  = -1;
  longint last_accept_cycle  = -1;

  task automatic aclk_high();
    if (axi_test_clock) begin
      @(posedge aclk_out);
      #(clock_period_ns / 4.0);
    end
    else begin
      do @(negedge clk); while (aclk_out !== 1'b1 && !axi_abort);
    end
  endtask

  task automatic aclk_low();
    if (axi_test_clock) begin
      @(negedge aclk_out);
      #(clock_period_ns / 4.0);
    end
    else begin
      do @(negedge clk); while (aclk_out !== 1'b0 && !axi_abort);
    end
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                           input bit start_now = 1'b0);
    bit       aw_done;
    bit       w_done;
    bit       b_done;
    logic     aw_ready;
    logic     w_ready;
    logic     b_valid;
    logic [1:0] b_resp;
    int       tick;

    aw_done  = 1'b0;
    w_done   = 1'b0;
    b_done   = 1'b0;
    tick     = 0;
    response = 2'b11;
    last_bvalid_cycle = -1;
    if (!start_now) aclk_high();
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    while (!b_done && !axi_abort) begin
      s_axi_awvalid = !aw_done && tick >= aw_delay;
      s_axi_wvalid  = !w_done && tick >= w_delay;
      s_axi_bready  = tick >= b_delay;
      aclk_low();
      aw_ready = s_axi_awready;
      w_ready  = s_axi_wready;
      b_valid  = s_axi_bvalid;
      b_resp   = s_axi_bresp;
      if (axi_abort) break;
      if (b_valid === 1'b1 && last_bvalid_cycle < 0) begin
        last_bvalid_cycle = cycle;
        if (!(aw_done && w_done)) fail($sformatf("write %h: bvalid before both address and data", address));
      end
      aclk_high();
      if (axi_abort) break;
      if (s_axi_awvalid && aw_ready === 1'b1) begin
        aw_done = 1'b1;
        last_accept_cycle = cycle;
      end
      if (s_axi_wvalid && w_ready === 1'b1) w_done = 1'b1;
      if (s_axi_bready && b_valid === 1'b1) begin
        b_done   = 1'b1;
        response = b_resp;
      end
      tick++;
      if (tick > AXI_TIMEOUT + aw_delay + w_delay + b_delay) begin
        fail($sformatf("write %h: no response", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          input bit start_now = 1'b0);
    bit         ar_done;
    bit         r_done;
    logic       ar_ready;
    logic       r_valid;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    int         tick;

    ar_done  = 1'b0;
    r_done   = 1'b0;
    tick     = 0;
    data     = '0;
    response = 2'b11;
    if (!start_now) aclk_high();
    s_axi_araddr = address;
    while (!r_done && !axi_abort) begin
      s_axi_arvalid = !ar_done;
      s_axi_rready  = 1'b1;
      aclk_low();
      ar_ready = s_axi_arready;
      r_valid  = s_axi_rvalid;
      r_data   = s_axi_rdata;
      r_resp   = s_axi_rresp;
      if (axi_abort) break;
      if (r_valid === 1'b1 && !ar_done) fail($sformatf("read %h: rvalid before the address", address));
      aclk_high();
      if (axi_abort) break;
      if (s_axi_arvalid && ar_ready === 1'b1) begin
        ar_done = 1'b1;
        last_accept_cycle = cycle;
      end
      if (r_valid === 1'b1) begin
        r_done   = 1'b1;
        data     = r_data;
        response = r_resp;
        if ($isunknown({r_data, r_resp})) fail($sformatf("read %h: unknown bits in data %h or response %b", address, r_data, r_resp));
      end
      tick++;
      if (tick > AXI_TIMEOUT) begin
        fail($sformatf("read %h: no response", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [1:0] want, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== want) fail($sformatf("write %h = %h: response %0d, expected %0d", address, data, response, want));
  endtask

  task automatic read_expect(bit [11:0] address, output bit [31:0] data, input bit [1:0] want);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response !== want) fail($sformatf("read %h: response %0d, expected %0d", address, response, want));
    if (want == SLVERR && data !== '0) fail($sformatf("read %h: SLVERR with data %h", address, data));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    read_expect(address, data, OKAY);
  endtask

  task automatic read_check(bit [11:0] address, bit [31:0] want, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("read %h = %h, expected %h (mask %h)", address, data, want, mask));
  endtask

  // --------------------------------------------------------------------------
  // Status and command completion
  // --------------------------------------------------------------------------
  bit     bound_check      = 1'b0;
  longint last_retire_seen = 0;
  longint command_b_cycle [$];
  longint pushed           = 0;
  longint bound_worst      = 0;
  longint last_poll        = 0;

  // Commands whose response came at least this many cycles before a status
  // read are certainly counted by it.
  localparam int STATUS_SETTLE = 8;

  task automatic read_status(output bit [31:0] status);
    longint  accepted;
    longint  counted;
    reg_read(ADDRESS_STATUS, status);
    accepted = last_accept_cycle;
    counted  = retired;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending_bvalid[i] + STATUS_SETTLE <= accepted) counted = retired + i + 1;
    end
    if (status[11:8] > retired + pending.size() - retire_target) begin
      fail($sformatf("queue_count %0d with %0d commands outstanding", status[11:8], retired + pending.size() - retire_target));
    end
    if (status[STATUS_QUEUE_EMPTY] !== (status[11:8] == 0)) fail($sformatf("STATUS %h: queue_empty and queue_count disagree", status));
    if (counted - status[11:8] > retire_target) begin
      // A command retired now was still outstanding at the previous read,
      // and had reached the head of its lane by its push or the retirement
      // of the command ahead of it, whichever came later.
      for (longint k = retire_target; k < counted - status[11:8]; k++) begin
        longint start;
        start = pending_bvalid[k - retired];
        if (last_retire_seen > start) start = last_retire_seen;
        if (bound_check && last_poll - start > bound_worst) bound_worst = last_poll - start;
      end
      last_retire_seen = accepted;
      retire_target    = counted - status[11:8];
      mark_cycle.push_back(accepted);
      mark_count.push_back(retire_target);
    end
    last_poll = accepted;
  endtask

  // Waits for an empty queue; with bounds on, every command must finish in time
  task automatic wait_queue_empty(int limit = 4000);
    bit [31:0] status;
    longint    start;
    start = cycle;
    wait_cycles(STATUS_SETTLE + 2);
    forever begin
      read_status(status);
      if (status[STATUS_QUEUE_EMPTY] && retire_target == retired + pending.size()) break;
      if (cycle - start > limit) begin
        fail($sformatf("queue not empty after %0d cycles, STATUS %h", limit, status));
        break;
      end
    end
  endtask

  function automatic void check_bound(string what);
    if (bound_worst > COMMAND_BOUND + STATUS_SETTLE) fail($sformatf("%s: a command took %0d cycles, bound %0d", what, bound_worst, COMMAND_BOUND));
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  bit [31:0] key_register     = '0;
  bit [31:0] action_register  = '0;

  function automatic bit [31:0] control_word(command_t command);
    bit [31:0] word;
    word        = '0;
    word[6:0]   = command.action[38:32];
    word[9:8]   = command.op;
    word[12]    = command.key_type;
    word[16]    = command.subtable;
    word[18:17] = command.way;
    word[20]    = command.old_subtable;
    word[22:21] = command.old_way;
    return word;
  endfunction

  // Writes the three command registers; the model follows an accepted push
  task automatic send_command(command_t command, output bit [1:0] response, input bit track = 1'b1);
    if (key_register != command.key) begin
      reg_write(ADDRESS_CMD_KEY, command.key);
      key_register = command.key;
    end
    if (action_register != command.action[31:0]) begin
      reg_write(ADDRESS_CMD_ACTION, command.action[31:0]);
      action_register = command.action[31:0];
    end
    axi_write(ADDRESS_CMD_CONTROL, control_word(command), 4'hF, response);
    if (response == OKAY && track) begin
      model_push(command, last_bvalid_cycle);
      pushed++;
    end
  endtask

  task automatic command(command_t command);
    bit [1:0] response;
    send_command(command, response);
    if (response !== OKAY) fail($sformatf("command %h: response %0d", control_word(command), response));
  endtask

  function automatic command_t make_command(bit [1:0] op, entry_t entry, bit [38:0] action,
                                            bit subtable, bit [1:0] way,
                                            bit old_subtable = 1'b0, bit [1:0] old_way = 2'd0);
    command_t c;
    c.key          = entry.key;
    c.action       = action;
    c.op           = op;
    c.key_type     = entry.key_type;
    c.subtable     = subtable;
    c.way          = way;
    c.old_subtable = old_subtable;
    c.old_way      = old_way;
    return c;
  endfunction

  function automatic bit [38:0] random_action();
    bit [38:0] action;
    action = {7'($urandom()), 32'($urandom())};
    action[ACTION_DROP] = ($urandom_range(7) == 0);
    return action;
  endfunction

  function automatic entry_t random_entry(bit key_type);
    entry_t   entry;
    bit       subtable;
    bit [1:0] way;
    entry.key_type = key_type;
    do begin
      entry.key = {1'b1, 31'($urandom())};
      if (key_type == TYPE_SINGLE) entry.key[11:0] = '0;
    end while (final_image().find(key_type, entry.key, subtable, way));
    return entry;
  endfunction

  // Picks a free way in either subtable of the final image
  function automatic bit free_slot(entry_t entry, output bit subtable, output bit [1:0] way);
    int start;
    start = $urandom_range(7);
    for (int i = 0; i < 8; i++) begin
      int slot;
      slot     = (start + i) % 8;
      subtable = slot[2];
      way      = slot[1:0];
      if (final_image().way_free(entry.key_type, entry.key, subtable, way)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic insert(entry_t entry, bit [38:0] action);
    bit       subtable;
    bit [1:0] way;
    if (!free_slot(entry, subtable, way)) return;
    command(make_command(COMMAND_INSERT, entry, action, subtable, way));
  endtask

  task automatic insert_at(entry_t entry, bit [38:0] action, bit subtable, bit [1:0] way);
    command(make_command(COMMAND_INSERT, entry, action, subtable, way));
  endtask

  task automatic remove(entry_t entry);
    bit       subtable;
    bit [1:0] way;
    if (!final_image().find(entry.key_type, entry.key, subtable, way)) return;
    command(make_command(COMMAND_DELETE, entry, '0, subtable, way));
  endtask

  task automatic relocate(entry_t entry, bit [38:0] action, bit subtable, bit [1:0] way);
    bit       old_subtable;
    bit [1:0] old_way;
    void'(final_image().find(entry.key_type, entry.key, old_subtable, old_way));
    command(make_command(COMMAND_RELOCATE, entry, action, subtable, way, old_subtable, old_way));
  endtask

  function automatic bit [38:0] action_of(entry_t entry);
    bit       subtable;
    bit [1:0] way;
    if (!final_image().find(entry.key_type, entry.key, subtable, way)) return '0;
    return final_image().action[entry.key_type][action_address(subtable, bucket_index(entry.key, subtable), way)];
  endfunction

  // Keys that share a filter bank's counter with a given key
  function automatic entry_t sharing_entry(entry_t entry, bit bank = 1'b0);
    entry_t other;
    other.key_type = entry.key_type;
    do begin
      other.key = {1'b1, 31'($urandom())};
      if (entry.key_type == TYPE_SINGLE) other.key[11:0] = '0;
    end while (filter_index(other.key, bank) != filter_index(entry.key, bank) || other.key == entry.key);
    return other;
  endfunction

  // Keys with another counter in the same row of filter bank 0
  function automatic entry_t filter_row_entry(entry_t entry);
    entry_t other;
    other.key_type = entry.key_type;
    do begin
      other.key = {1'b1, 31'($urandom())};
      if (entry.key_type == TYPE_SINGLE) other.key[11:0] = '0;
    end while (filter_index(other.key, 0) >> 5 != filter_index(entry.key, 0) >> 5
               || filter_index(other.key, 0) == filter_index(entry.key, 0));
    return other;
  endfunction

  // Keys that share a subtable's bucket row with a given key
  function automatic entry_t row_entry(entry_t entry, bit subtable);
    entry_t other;
    other.key_type = entry.key_type;
    do begin
      other.key = {1'b1, 31'($urandom())};
      if (entry.key_type == TYPE_SINGLE) other.key[11:0] = '0;
    end while (bucket_index(other.key, subtable) != bucket_index(entry.key, subtable) || other.key == entry.key);
    return other;
  endfunction

  // --------------------------------------------------------------------------
  // Resets and start-up
  // --------------------------------------------------------------------------
  task automatic wait_ready(int limit = CLEAR_CYCLES + 400);
    bit [31:0] status;
    longint    start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_READY] === 1'b1) break;
      if (cycle - start > limit) begin
        fail($sformatf("not ready %0d cycles after reset, STATUS %h", limit, status));
        break;
      end
    end
  endtask

  function automatic void counts_clear();
    for (int lane = 0; lane < 2; lane++) begin
      seen_lookups[lane] = 0;
      seen_hits[lane]    = 0;
      seen_drops[lane]   = 0;
      seen_unsure[lane]  = 0;
    end
  endfunction

  function automatic void pipeline_may_drop();
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < expected[lane].size(); i++) begin
        expected[lane][i].may_drop  = 1'b1;
        expected[lane][i].uncounted = 1'b1;
      end
    end
  endfunction

  task automatic power_up();
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(RESET_CYCLES + 4);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(4);
    check_enable  = 1'b1;
    key_register    = '0;
    action_register = '0;
    defaults.delete();
    defaults.push_back('0);
    model_reset();
    wait_ready();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
  endtask

  // Core reset alone; headers in flight and during the clear sequence may vanish
  task automatic core_reset_begin();
    drop_window[0] = 1'b1;
    drop_window[1] = 1'b1;
    pipeline_may_drop();
    uncounted_window = 1'b1;
    rst_n = 1'b0;
    wait_cycles(LATENCY + 4);
    model_reset();
    error_expected = 1'b0;
    counts_clear();
  endtask

  task automatic core_reset_pulse(bit first_access = 1'b0, bit [31:0] key = '0);
    core_reset_begin();
    wait_cycles(RESET_CYCLES - LATENCY - 5);
    core_reset_end(first_access, key);
  endtask

  task automatic core_reset_end(bit first_access = 1'b0, bit [31:0] key = '0);
    bit [31:0] data;
    bit [1:0]  response;
    if (first_access) aclk_high();
    else @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait_cycles(4);
        uncounted_window = 1'b0;
      end
    join_none
    if (first_access) begin
      axi_read(ADDRESS_CMD_KEY, data, response, 1'b1);
      if (response !== OKAY || data !== key) fail($sformatf("first read after the core reset: %h, response %0d", data, response));
    end
    wait_cycles(4);
  endtask

  function automatic void drop_window_close();
    drop_window[0] = 1'b0;
    drop_window[1] = 1'b0;
  endfunction

  // Counters against what the outputs showed since the last core reset
  task automatic check_counters();
    for (int lane = 0; lane < 2; lane++) begin
      bit [31:0] lookups;
      bit [31:0] hits;
      bit [31:0] drops;
      reg_read(ADDRESS_LOOKUPS + 12'(16 * lane), lookups);
      reg_read(ADDRESS_HITS + 12'(16 * lane), hits);
      reg_read(ADDRESS_DROPS + 12'(16 * lane), drops);
      if (lookups != 32'(seen_lookups[lane])) fail($sformatf("LOOKUPS%0d = %0d, outputs seen %0d", lane, lookups, seen_lookups[lane]));
      if (hits != 32'(seen_hits[lane])) fail($sformatf("HITS%0d = %0d, hits seen %0d", lane, hits, seen_hits[lane]));
      if (drops < 32'(seen_drops[lane]) || drops > 32'(seen_drops[lane] + seen_unsure[lane])) begin
        fail($sformatf("DROPS%0d = %0d, dropped headers seen %0d to %0d", lane, drops, seen_drops[lane], seen_drops[lane] + seen_unsure[lane]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: virus
  // --------------------------------------------------------------------------
  function automatic bit [38:0] double_push_action();
    bit [38:0] action;
    action = random_action();
    action[ACTION_S_OP +: 2] = OP_PUSH;
    action[ACTION_C_OP +: 2] = OP_PUSH;
    action[ACTION_DROP]      = 1'b0;
    return action;
  endfunction

  task automatic measure_latency(output int latency);
    header_t header;
    longint  start;
    drain();
    wait_cycles(LATENCY_LIMIT + 2);
    header = header_for(pool[0]);
    send_directed(0, header);
    @(negedge clk);
    start = cycle - 1;
    while (dn_valid[0] !== 1'b1 && cycle - start <= LATENCY_LIMIT + 4) @(negedge clk);
    latency = int'(cycle - start);
    if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d over the limit of %0d", latency, LATENCY_LIMIT));
  endtask

  task automatic test_virus();
    entry_t   single_entry;
    entry_t   double_entry;
    entry_t   doubles [$];
    bit       subtable;
    bit [1:0] way;
    longint   start;
    longint   outputs;
    longint   hits;
    longint   lanes_busy;
    int       latency;
    real      gbps;

    traffic(80);
    for (int i = 0; i < 32; i++) begin
      double_entry = random_entry(TYPE_DOUBLE);
      single_entry.key_type = TYPE_SINGLE;
      single_entry.key      = single_key(double_entry.key[30:24], {4'h0, double_entry.key[23:12]});
      if (!final_image().find(TYPE_SINGLE, single_entry.key, subtable, way)) insert(single_entry, random_action());
      insert(double_entry, double_push_action());
      doubles.push_back(double_entry);
      pool.push_back(double_entry);
    end
    wait_queue_empty();
    drain();

    // Full load
    pool = doubles;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    wait_cycles(LATENCY + 2);

    // Counts are taken away from the falling edge, where the checker runs
    @(posedge clk);
    outputs    = seen_lookups[0] + seen_lookups[1];
    hits       = seen_hits[0] + seen_hits[1];
    lanes_busy = valid_cycles[0];
    start      = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(2400);
    @(posedge clk);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    outputs    = seen_lookups[0] + seen_lookups[1] - outputs;
    hits       = seen_hits[0] + seen_hits[1] - hits;
    lanes_busy = valid_cycles[0] - lanes_busy;
    start      = cycle - start;
    if (lanes_busy != start) fail($sformatf("both lanes valid in %0d of %0d cycles", lanes_busy, start));
    if (hits != outputs) fail($sformatf("%0d of %0d headers hit", hits, outputs));
    if (prs_bubble_req[0] !== 1'b0 || prs_bubble_req[1] !== 1'b0) fail("bubble request during the workload");
    gbps = real'(outputs) / real'(start) * FRAME_BITS / period_ns;
    $display("FIGURE lookup_gbps %0d", longint'(gbps));

    measure_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: traffic
  // --------------------------------------------------------------------------
  task automatic test_traffic();
    entry_t    live [$];
    entry_t    entry;
    bit        subtable;
    bit [1:0]  way;
    bit [31:0] status;

    bound_check = 1'b1;
    traffic(80);
    for (int i = 0; i < 24; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      if (i < 16) begin
        insert(entry, random_action());
        live.push_back(entry);
      end
    end
    wait_queue_empty();
    check_bound("initial rules");

    for (int round = 0; round < 30; round++) begin
      int burst;
      burst = 1 + $urandom_range(5);
      for (int i = 0; i < burst; i++) begin
        case ($urandom_range(3))
          0: begin
            entry = random_entry($urandom_range(1));
            pool.push_back(entry);
            insert(entry, random_action());
            live.push_back(entry);
          end
          1: begin
            if (live.size() > 4) begin
              int index;
              index = $urandom_range(live.size() - 1);
              remove(live[index]);
              live.delete(index);
            end
          end
          default: begin
            entry = live[$urandom_range(live.size() - 1)];
            if (free_slot(entry, subtable, way)) relocate(entry, random_action(), subtable, way);
          end
        endcase
        if ($urandom_range(2) == 0) read_status(status);
      end
      wait_queue_empty();
    end
    check_bound("rule updates under 80% load");
    if (bound_worst == 0) fail("no command completion was timed");
    $display("NOTE slowest command %0d cycles", bound_worst);
    bound_check = 1'b0;
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: commands
  // --------------------------------------------------------------------------
  task automatic expect_error(bit want);
    bit [31:0] status;
    wait_queue_empty();
    read_status(status);
    if (status[STATUS_CMD_ERROR] !== want) fail($sformatf("cmd_error = %b, expected %b", status[STATUS_CMD_ERROR], want));
    if (error_expected !== want) fail("model and bench disagree on the expected command error");
  endtask

  task automatic clear_error();
    reg_write(ADDRESS_STATUS, 32'h0000_0008);
    error_expected = 1'b0;
    expect_error(1'b0);
  endtask

  task automatic test_commands();
    entry_t   a;
    entry_t   b;
    entry_t   c;
    entry_t   d;
    entry_t   e;
    entry_t   f;
    int       errors_before;

    traffic(100);

    // Insert, delete, relocate to another subtable
    errors_before = errors;
    a = random_entry(TYPE_SINGLE);
    b = random_entry(TYPE_DOUBLE);
    pool = '{a, b};
    insert_at(a, random_action(), 1'b0, 2'd1);
    insert_at(b, random_action(), 1'b1, 2'd3);
    wait_queue_empty();
    remove(a);
    wait_queue_empty();
    relocate(b, random_action(), 1'b0, 2'd0);
    wait_queue_empty();
    relocate(b, random_action(), 1'b1, 2'd2);
    expect_error(1'b0);
    report_case("insert_delete_relocate", errors_before);

    // R1: a move within one row, {0, c1, k, c3} to {k, c1, 0, c3}
    errors_before = errors;
    c = random_entry(TYPE_DOUBLE);
    d = row_entry(c, 1'b0);
    e = row_entry(c, 1'b0);
    pool = '{c, d, e};
    insert_at(d, random_action(), 1'b0, 2'd1);
    insert_at(c, random_action(), 1'b0, 2'd2);
    insert_at(e, random_action(), 1'b0, 2'd3);
    wait_queue_empty();
    relocate(c, random_action(), 1'b0, 2'd0);
    wait_queue_empty();
    relocate(c, random_action(), 1'b0, 2'd2);
    expect_error(1'b0);
    report_case("R1", errors_before);

    // R9: a move to the same slot rewrites the action only
    errors_before = errors;
    relocate(c, random_action(), 1'b0, 2'd2);
    wait_queue_empty();
    relocate(d, random_action(), 1'b0, 2'd1);
    expect_error(1'b0);
    report_case("R9", errors_before);

    // S4: a move onto an occupied way is refused
    errors_before = errors;
    relocate(c, random_action(), 1'b0, 2'd3);
    expect_error(1'b1);
    clear_error();
    report_case("S4", errors_before);

    // R10: insert into an occupied way, repeated delete, delete of an absent key
    errors_before = errors;
    f = row_entry(d, 1'b0);
    pool = '{c, d, e, f};
    insert_at(f, random_action(), 1'b0, 2'd1);
    expect_error(1'b1);
    clear_error();
    remove(e);
    command(make_command(COMMAND_DELETE, e, '0, 1'b0, 2'd3));
    expect_error(1'b1);
    insert_at(f, random_action(), 1'b0, 2'd3);
    command(make_command(COMMAND_DELETE, e, '0, 1'b0, 2'd3));
    wait_queue_empty();
    read_check(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_0008);
    clear_error();

    a = random_entry(TYPE_SINGLE);
    b = sharing_entry(a);
    pool = '{a, b, c, d, f};
    insert(a, random_action());
    wait_queue_empty();
    command(make_command(COMMAND_DELETE, b, '0, 1'b0, 2'd0));
    command(make_command(COMMAND_DELETE, b, '0, 1'b1, 2'd0));
    expect_error(1'b1);

    // Sticky through good commands, then cleared by writing one
    remove(a);
    expect_error(1'b1);
    reg_write(ADDRESS_STATUS, 32'h0000_0000);
    expect_error(1'b1);

    // A clear refused with SLVERR has no effect
    write_expect(ADDRESS_STATUS, 32'h0000_0008, SLVERR, 4'h7);
    expect_error(1'b1);
    clear_error();
    report_case("R10", errors_before);

    // R5: two keys on one counter, one moved and one deleted while both
    // lanes look both up in every cycle
    errors_before = errors;
    a = random_entry(TYPE_DOUBLE);
    b = sharing_entry(a);
    pool = '{a, b};
    insert_at(a, random_action(), 1'b0, 2'd0);
    insert_at(b, random_action(), 1'b1, 2'd1);
    wait_queue_empty();
    relocate(a, random_action(), 1'b1, 2'd0);
    remove(b);
    insert_at(b, random_action(), 1'b0, 2'd3);
    relocate(a, random_action(), 1'b0, 2'd1);
    expect_error(1'b0);
    report_case("R5", errors_before);

    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: ordering
  // --------------------------------------------------------------------------
  task automatic test_ordering();
    entry_t    a;
    entry_t    b;
    entry_t    shared [$];
    int        errors_before;
    header_t   header;

    // R2: lookups of a key in every cycle across its delete
    errors_before = errors;
    a = random_entry(TYPE_SINGLE);
    b = random_entry(TYPE_DOUBLE);
    pool = '{a, b};
    traffic(100);
    insert(a, random_action());
    insert(b, random_action());
    wait_queue_empty();
    for (int i = 0; i < 4; i++) begin
      remove(a);
      remove(b);
      wait_queue_empty();
      insert(a, random_action());
      insert(b, random_action());
      wait_queue_empty();
    end
    report_case("R2", errors_before);

    // R3: lane 0 full, lane 1 idle, one command at a time
    errors_before = errors;
    bound_check = 1'b1;
    bound_worst = 0;
    traffic_load[0] = 100;
    traffic_load[1] = 0;
    for (int i = 0; i < 4; i++) begin
      a = random_entry(i % 2);
      pool.push_back(a);
      insert(a, random_action());
      wait_queue_empty(COMMAND_BOUND * 4);
    end
    check_bound("one lane fully loaded");
    $display("NOTE slowest command with lane 0 full %0d cycles", bound_worst);
    bound_check = 1'b0;
    report_case("R3", errors_before);

    // R15: a header after 50 idle cycles
    errors_before = errors;
    drain();
    wait_cycles(50);
    header = header_for(b);
    send_directed(0, header);
    send_directed(1, header);
    wait_cycles(LATENCY + 2);
    if (seen_hits[0] == 0 || seen_hits[1] == 0) fail("no hit seen");
    report_case("R15", errors_before);

    // Counter saturation: 17 keys on one counter, then all but one deleted
    errors_before = errors;
    a = random_entry(TYPE_SINGLE);
    shared = '{a};
    while (shared.size() < 17) begin
      b = sharing_entry(a);
      if (final_image().way_free(TYPE_SINGLE, b.key, 1'b0, 2'd0) || final_image().way_free(TYPE_SINGLE, b.key, 1'b1, 2'd0)) shared.push_back(b);
    end
    pool = shared;
    traffic(100);
    foreach (shared[i]) insert(shared[i], random_action());
    wait_queue_empty();
    if (final_image().counter[TYPE_SINGLE][0][filter_index(a.key, 0)] != 4'd15) fail("saturation case did not reach 15");
    for (int i = 1; i < 17; i++) remove(shared[i]);
    wait_queue_empty();
    pool = '{a};
    wait_cycles(40);
    report_case("counter_saturation", errors_before);

    // Two keys on one bank B counter: the delete of one waits for the few
    // idle cycles between lookups of the other, which keeps hitting
    errors_before = errors;
    drain();
    a = random_entry(TYPE_DOUBLE);
    b = sharing_entry(a, 1'b1);
    pool = '{b};
    insert(a, random_action());
    insert(b, random_action());
    wait_queue_empty();
    key_traffic(0, b, 12);
    key_traffic(1, b, 12);
    remove(a);
    wait_queue_empty();
    wait_cycles(40);
    report_case("shared_counter_delete", errors_before);

    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: edit
  // --------------------------------------------------------------------------
  function automatic bit [38:0] edit_action(int s_op, int c_op);
    bit [38:0] action;
    action = random_action();
    action[ACTION_S_OP +: 2] = 2'(s_op);
    action[ACTION_C_OP +: 2] = 2'(c_op);
    action[ACTION_DROP]      = $urandom_range(1);
    return action;
  endfunction

  task automatic set_default(bit [38:0] value);
    reg_write(ADDRESS_DEFAULT_LO, value[31:0]);
    default_change(value);
    reg_write(ADDRESS_DEFAULT_HI, {25'b0, value[38:32]});
    wait_cycles(LATENCY + 4);
    default_settle();
  endtask

  task automatic test_edit();
    entry_t   singles [16];
    entry_t   doubles [16];
    int       errors_before;
    bit [1:0] tags;

    errors_before = errors;
    for (int op = 0; op < 16; op++) begin
      bit [38:0] action;
      singles[op] = random_entry(TYPE_SINGLE);
      doubles[op] = random_entry(TYPE_DOUBLE);
      action = edit_action(op / 4, op % 4);
      action[ACTION_TPID_SEL] = op[0];
      action[ACTION_MARK]     = op[1];
      insert(singles[op], action);
      action = edit_action(op / 4, op % 4);
      action[ACTION_TPID_SEL] = op[1];
      action[ACTION_MARK]     = op[0];
      insert(doubles[op], action);
    end
    wait_queue_empty();

    // Tagged headers take rule actions, untagged ones the default
    for (int op = 0; op < 16; op++) begin
      bit [38:0] action;
      action = edit_action(op / 4, op % 4);
      action[ACTION_TPID_SEL] = op[2];
      action[ACTION_MARK]     = op[3];
      set_default(action);
      for (int n = 0; n < 4; n++) begin
        for (int lane = 0; lane < 2; lane++) begin
          header_t header;
          tags = 2'(n);
          case (n)
            0:       header = untagged_header();
            1:       header = tagged_header(singles[op].key[30:24], 1, {4'($urandom()), singles[op].key[23:12]}, 16'($urandom()));
            default: header = tagged_header(doubles[op].key[30:24], n, {4'($urandom()), doubles[op].key[23:12]},
                                            {4'($urandom()), doubles[op].key[11:0]});
          endcase
          send_directed(lane, header);
          header = tagged_header(singles[op].key[30:24], n == 0 ? 2 : n, {4'($urandom()), singles[op].key[23:12]}, 16'($urandom()));
          send_directed(lane, header);
          header = random_header();
          header.ntags = tags;
          send_directed(lane, header);
        end
      end
      wait_cycles(4);
    end
    drain();
    if (seen_hits[0] < 64 || seen_hits[1] < 64) fail($sformatf("too few rule hits: %0d, %0d", seen_hits[0], seen_hits[1]));
    report_case("S5", errors_before);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: default
  // --------------------------------------------------------------------------
  task automatic test_default();
    int        errors_before;
    bit [38:0] value;
    entry_t    a;
    entry_t    b;

    // R4: the low word waits in a shadow until the high word's write
    errors_before = errors;
    traffic(100, 1'b1, TRAFFIC_UNTAGGED);
    for (int i = 0; i < 6; i++) begin
      bit [38:0] old_value;
      old_value = defaults[defaults.size() - 1];
      value = {7'($urandom()), 32'($urandom())};
      value[38:32] = ~old_value[38:32];
      value[31:0]  = ~old_value[31:0];
      reg_write(ADDRESS_DEFAULT_LO, value[31:0]);
      wait_cycles(2 * LATENCY);
      read_check(ADDRESS_DEFAULT_LO, old_value[31:0]);
      default_change(value);
      reg_write(ADDRESS_DEFAULT_HI, {25'b0, value[38:32]});
      wait_cycles(LATENCY + 4);
      default_settle();
      read_check(ADDRESS_DEFAULT_LO, value[31:0]);
      read_check(ADDRESS_DEFAULT_HI, {25'b0, value[38:32]});
    end
    report_case("R4", errors_before);

    // S6: tagged misses, one of them passing its filter
    errors_before = errors;
    a = random_entry(TYPE_DOUBLE);
    b = sharing_entry(a);
    insert(a, random_action());
    wait_queue_empty();
    pool = '{b};
    traffic(100);
    wait_cycles(100);
    pool.delete();
    wait_cycles(100);
    drain();
    if (seen_hits[0] != 0 || seen_hits[1] != 0) fail("a miss reported as a hit");
    report_case("S6", errors_before);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: regs
  // --------------------------------------------------------------------------
  task automatic test_regs();
    int        errors_before;
    bit [31:0] data;
    bit [1:0]  write_response;
    bit [1:0]  read_response;
    entry_t    entry;
    command_t  c;

    errors_before = errors;
    read_check(ADDRESS_ID, 32'h5454_0102);
    read_check(ADDRESS_STATUS, 32'h0000_0021);
    read_check(ADDRESS_BIST_FAIL, 32'h0000_0000);

    // Error responses
    read_expect(12'h010, data, SLVERR);
    read_expect(12'h100, data, SLVERR);
    read_expect(12'hFFC, data, SLVERR);
    read_expect(12'h022, data, SLVERR);
    write_expect(12'h050, 32'h1234_5678, SLVERR);
    write_expect(12'hFFC, 32'h1234_5678, SLVERR);
    reg_write(ADDRESS_CMD_KEY, 32'hA5A5_0001);
    write_expect(ADDRESS_CMD_KEY, 32'h0000_FFFF, SLVERR, 4'h7);
    write_expect(ADDRESS_CMD_KEY, 32'h0000_FFFF, SLVERR, 4'h0);
    read_check(ADDRESS_CMD_KEY, 32'hA5A5_0001);
    write_expect(ADDRESS_ID, 32'h0, SLVERR);
    write_expect(ADDRESS_BIST_FAIL, 32'h0, SLVERR);
    write_expect(ADDRESS_LOOKUPS, 32'h0, SLVERR);
    write_expect(ADDRESS_HITS + 12'h10, 32'h0, SLVERR);
    write_expect(ADDRESS_CMD_CONTROL, 32'h0000_1000, SLVERR);
    read_check(ADDRESS_ID, 32'h5454_0102);
    read_check(ADDRESS_STATUS, 32'h0000_0021);
    key_register = 32'hA5A5_0001;
    report_case("slverr", errors_before);

    // Same-cycle write and read of one register, then W before AW
    errors_before = errors;
    reg_write(ADDRESS_CMD_ACTION, 32'h1111_2222);
    fork
      axi_write(ADDRESS_CMD_ACTION, 32'h3333_4444, 4'hF, write_response);
      axi_read(ADDRESS_CMD_ACTION, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY) fail("same-cycle write and read: error response");
    if (data !== 32'h1111_2222) fail($sformatf("same-cycle read returned %h, expected the old value", data));
    read_check(ADDRESS_CMD_ACTION, 32'h3333_4444);
    axi_write(ADDRESS_CMD_ACTION, 32'h5555_6666, 4'hF, write_response, 3, 0);
    if (write_response !== OKAY) fail("W before AW: error response");
    axi_write(ADDRESS_CMD_KEY, 32'h8000_0077, 4'hF, write_response, 0, 2, 3);
    if (write_response !== OKAY) fail("AW before W: error response");
    read_check(ADDRESS_CMD_ACTION, 32'h5555_6666);
    read_check(ADDRESS_CMD_KEY, 32'h8000_0077);
    action_register = 32'h5555_6666;
    key_register    = 32'h8000_0077;

    // Back-to-back
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_DEFAULT_LO, 32'(i * 32'h0101_0101));
      axi_write(ADDRESS_CMD_KEY, 32'(i) | 32'h8000_0000, 4'hF, write_response, 0, 0, 0, 1'b1);
      axi_read(ADDRESS_CMD_KEY, data, read_response, 1'b1);
      if (data !== (32'(i) | 32'h8000_0000)) fail($sformatf("back-to-back read %h", data));
    end
    key_register = 32'h8000_0003;
    read_check(ADDRESS_DEFAULT_LO, 32'h0);
    report_case("access_order", errors_before);

    // R7: a full queue answers SLVERR at once and keeps the port alive
    errors_before = errors;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_cycles(4 * COMMAND_BOUND);
    read_check(ADDRESS_STATUS, 32'h0000_0800, 32'h0000_0F30);
    entry = random_entry(TYPE_DOUBLE);
    c = make_command(COMMAND_INSERT, entry, random_action(), 1'b0, 2'd0);
    send_command(c, write_response, 1'b0);
    if (write_response !== SLVERR) fail($sformatf("push to a full queue: response %0d", write_response));
    read_check(ADDRESS_STATUS, 32'h0000_0810, 32'h0000_0F30);
    reg_write(ADDRESS_DEFAULT_LO, 32'hCAFE_F00D);
    read_check(ADDRESS_CMD_KEY, entry.key);
    traffic(100, 1'b1);
    wait_queue_empty();
    read_check(ADDRESS_STATUS, 32'h0000_0031, 32'h0000_0F3F);
    reg_write(ADDRESS_STATUS, 32'h0000_0010);
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0000_0F3F);
    report_case("R7", errors_before);

    // Capture mode: with test_mode at 1 and scan_en at 0, clk at the scan
    // clock's period runs the register port and leaves on aclk_out
    errors_before = errors;
    drain();
    clock_period_ns = 5.0;
    test_mode       = 1'b1;
    wait_cycles(4);
    axi_test_clock   = 1'b1;
    test_clock_check = 1'b1;
    read_check(ADDRESS_ID, 32'h5454_0102);
    entry = random_entry(TYPE_SINGLE);
    pool  = '{entry};
    insert(entry, random_action());
    set_default(random_action());
    read_check(ADDRESS_DEFAULT_HI, {25'b0, defaults[defaults.size() - 1][38:32]});
    wait_queue_empty();
    traffic(100);
    wait_cycles(100);
    drain();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0000_0F3F);
    test_clock_check = 1'b0;
    wait_cycles(2);
    test_mode        = 1'b0;
    clock_period_ns  = period_ns;
    axi_test_clock   = 1'b0;
    wait_cycles(8);
    read_check(ADDRESS_ID, 32'h5454_0102);
    report_case("test_mode_capture", errors_before);

    // Counters
    errors_before = errors;
    wait_cycles(200);
    drain();
    check_counters();
    report_case("counters", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: bist
  // --------------------------------------------------------------------------
  // Relocations leave the filter alone: keys moved many times keep their
  // counters through inserts into the same filter rows
  task automatic relocation_filter_rows();
    entry_t    a;
    entry_t    c;
    entry_t    movers [$];
    bit        subtable;
    bit [1:0]  way;

    traffic(100);
    movers.delete();
    pool.delete();
    while (movers.size() < 4) begin
      bit used;
      a = random_entry(TYPE_DOUBLE);
      used = 1'b0;
      foreach (movers[k]) used |= filter_index(movers[k].key, 0) % 32 == filter_index(a.key, 0) % 32;
      if (!used) begin
        movers.push_back(a);
        pool.push_back(a);
        insert(a, random_action());
      end
    end
    for (int round = 0; round < 16; round++) begin
      foreach (movers[k]) begin
        if (free_slot(movers[k], subtable, way)) relocate(movers[k], random_action(), subtable, way);
      end
      wait_queue_empty();
    end
    foreach (movers[k]) begin
      c = filter_row_entry(movers[k]);
      pool.push_back(c);
      insert(c, random_action());
    end
    wait_queue_empty();
    wait_cycles(100);
  endtask

  task automatic test_bist();
    entry_t    earlier [$];
    entry_t    later   [$];
    entry_t    entry;
    int        errors_before;
    bit [31:0] status;
    longint    start;
    longint    running_from;
    longint    running_until;
    longint    done;
    longint    hits;
    header_t   header;

    errors_before = errors;
    traffic(80);
    for (int i = 0; i < 8; i++) begin
      entry = random_entry(i % 2);
      earlier.push_back(entry);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();

    // Queue commands behind a parser that ignores bubble requests
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < 4; i++) begin
      entry = random_entry(i % 2);
      earlier.push_back(entry);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    remove(earlier[0]);
    read_status(status);
    if (status[11:8] == 0) fail("no commands queued when BIST starts");

    drop_window[0] = 1'b1;
    drop_window[1] = 1'b1;
    reg_write(ADDRESS_BIST_CONTROL, 32'h1);
    start = last_bvalid_cycle;
    wait_cycles(LATENCY + 4);
    running_from = cycle;
    wait_cycles(600);
    read_status(status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("BIST not busy, STATUS %h", status));
    if (status[11:8] != 0) fail($sformatf("BIST running with %0d commands queued", status[11:8]));
    model_reset();
    reg_write(ADDRESS_BIST_CONTROL, 32'h1);

    // Commands written during the run wait for its end
    for (int i = 0; i < 3; i++) begin
      entry = random_entry(i % 2);
      later.push_back(entry);
      insert(entry, random_action());
    end
    running_until = cycle;
    do begin
      wait_cycles(1000);
      read_status(status);
      if (status[STATUS_BIST_BUSY]) running_until = last_accept_cycle - 4;
    end while (status[STATUS_BIST_BUSY] && cycle - start < BIST_CYCLES - 1000);

    // Lane 0 looks up the first waiting command's key in every cycle across
    // the end of the run. With one idle cycle after the first output, the
    // insert cannot make its five accesses, so the key still misses.
    hits = seen_hits[0];
    key_traffic(0, later[0]);
    while (dn_valid[0] !== 1'b1 && cycle - start < BIST_CYCLES + 4000) @(negedge clk);
    gap_once[0] = 1'b1;
    wait_cycles(LATENCY + 24);
    if (seen_hits[0] != hits) fail("a command written during the BIST run was applied as the run ended");
    traffic_load[0] = 0;
    do begin
      read_status(status);
    end while (status[STATUS_BIST_BUSY] && cycle - start < BIST_CYCLES + 4000);
    done = last_accept_cycle - start;
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("BIST did not end, STATUS %h", status));
    if (done < BIST_CYCLES) fail($sformatf("BIST ended after %0d cycles, shorter than the March test", done));
    if (done > BIST_CYCLES + 1000) fail($sformatf("BIST took %0d cycles", done));
    $display("NOTE BIST ended within %0d cycles of its start", done);
    read_check(ADDRESS_BIST_FAIL, 32'h0000_0000, 32'h000F_FFFF);
    drop_window_close();
    traffic(80);
    pool = earlier;
    foreach (later[i]) pool.push_back(later[i]);
    wait_queue_empty();
    wait_cycles(300);
    drain();

    foreach (kept_cycles[lane]) begin
      for (int i = 0; i < kept_cycles[lane].size(); i++) begin
        if (kept_cycles[lane][i] >= running_from && kept_cycles[lane][i] <= running_until) begin
          fail($sformatf("lane %0d: header of cycle %0d looked up during BIST", lane, kept_cycles[lane][i]));
        end
      end
    end
    if (seen_drops[0] == 0 || seen_drops[1] == 0) fail("no header dropped during BIST");
    read_check(ADDRESS_STATUS, 32'h0000_0025, 32'h0000_0F27);
    check_counters();
    report_case("R6", errors_before);

    // Relocations and inserts after a core reset that follows the run
    errors_before = errors;
    traffic(0);
    drain();
    header = tagged_header(7'($urandom()), 2, 16'($urandom()), 16'($urandom()));
    send_directed(0, header);
    send_directed(1, header);
    drain();
    core_reset_pulse();
    clear_sequence_check();
    relocation_filter_rows();
    drain();
    check_counters();
    report_case("relocation_filter_row", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_core
  // --------------------------------------------------------------------------
  // Headers well inside the clear sequence must be dropped
  task automatic clear_sequence_check();
    longint first;
    longint last;
    drop_window[0] = 1'b1;
    drop_window[1] = 1'b1;
    first = cycle + 4;
    last  = cycle + CLEAR_CYCLES - 40;
    wait_ready();
    wait_cycles(4);
    drop_window_close();
    wait_cycles(LATENCY + 2);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < kept_cycles[lane].size(); i++) begin
        if (kept_cycles[lane][i] >= first && kept_cycles[lane][i] <= last) begin
          fail($sformatf("lane %0d: header of cycle %0d looked up during the clear sequence", lane, kept_cycles[lane][i]));
        end
      end
      kept_cycles[lane].delete();
    end
  endtask

  task automatic test_reset_core();
    int        errors_before;
    entry_t    entry;
    entry_t    live [$];
    bit [31:0] status;
    bit [1:0]  response;
    command_t  c;

    // Mid-traffic
    errors_before = errors;
    traffic(80);
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      live.push_back(entry);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    entry = random_entry(TYPE_DOUBLE);
    pool.push_back(entry);
    insert(entry, random_action());
    core_reset_pulse();
    traffic(100, 1'b1);
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    wait_cycles(100);
    drain();
    check_counters();
    if (seen_drops[0] + seen_unsure[0] < CLEAR_CYCLES / 2) fail("headers in the clear sequence were not dropped");
    report_case("R8", errors_before);

    // Reset in every cycle of a command write: every accepted transfer is
    // answered, and a command queued before the reset is lost
    errors_before = errors;
    traffic(50);
    for (int offset = 0; offset < 14; offset++) begin
      longint   reset_cycle;
      longint   release_cycle;
      entry = random_entry(offset % 2);
      c = make_command(COMMAND_INSERT, entry, random_action(), 1'b0, 2'(offset % 4));
      reg_write(ADDRESS_CMD_KEY, c.key);
      reg_write(ADDRESS_CMD_ACTION, c.action[31:0]);
      key_register    = c.key;
      action_register = c.action[31:0];
      reset_cycle   = cycle + offset;
      release_cycle = reset_cycle + RESET_CYCLES;
      fork
        axi_write(ADDRESS_CMD_CONTROL, control_word(c), 4'hF, response, 0, 2, 4);
        begin
          wait_cycles(offset);
          core_reset_pulse();
        end
      join
      if (response !== OKAY && response !== SLVERR) fail($sformatf("offset %0d: command write response %0d", offset, response));
      if (response == OKAY && last_bvalid_cycle > reset_cycle + 6 && last_bvalid_cycle <= release_cycle + 2) begin
        fail($sformatf("offset %0d: OKAY for a command written during the core reset", offset));
      end
      clear_sequence_check();
      if (response == OKAY && last_bvalid_cycle > release_cycle) model_push(c, last_bvalid_cycle);
      pool = '{entry};
      wait_cycles(40);
      read_status(status);
      if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_CMD_ERROR]) fail($sformatf("offset %0d: STATUS %h after the reset", offset, status));
      wait_queue_empty();
      wait_cycles(20);
    end
    report_case("S2", errors_before);

    // S2: during a long core reset the port answers, with SLVERR for the
    // core's registers
    errors_before = errors;
    c = make_command(COMMAND_INSERT, random_entry(TYPE_DOUBLE), random_action(), 1'b0, 2'd0);
    core_reset_begin();
    reg_read(ADDRESS_STATUS, status);
    if ((status & ~(32'h1 << STATUS_QUEUE_OVERFLOW)) !== (32'h1 << STATUS_CORE_IN_RESET)) fail($sformatf("STATUS %h during the core reset", status));
    read_expect(ADDRESS_LOOKUPS, status, SLVERR);
    read_expect(ADDRESS_BIST_FAIL, status, SLVERR);
    write_expect(ADDRESS_BIST_CONTROL, 32'h1, SLVERR);
    write_expect(ADDRESS_CMD_CONTROL, control_word(c), SLVERR);
    write_expect(ADDRESS_STATUS, 32'h8, SLVERR);
    reg_write(ADDRESS_CMD_KEY, c.key);
    read_check(ADDRESS_CMD_KEY, c.key);
    key_register = c.key;
    core_reset_end();
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    report_case("core_registers_in_reset", errors_before);

    // S1: the command registers hold a full command across the reset, and
    // the first access after the release completes
    errors_before = errors;
    traffic(100);
    entry = random_entry(TYPE_SINGLE);
    pool = '{entry};
    reg_write(ADDRESS_CMD_KEY, entry.key);
    key_register = entry.key;
    core_reset_pulse(1'b1, entry.key);
    clear_sequence_check();
    wait_cycles(100);
    read_status(status);
    if (status[11:8] != 0 || status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE]) fail($sformatf("STATUS %h after the core reset", status));
    drain();
    check_counters();
    report_case("S1", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_axi
  // --------------------------------------------------------------------------
  task automatic axi_reset_pulse();
    s_axi_aresetn = 1'b0;
    axi_abort     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    default_change('0);
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      if (i >= 5 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail($sformatf("register port ready or valid %0d cycles into its reset", i));
      end
    end
    s_axi_aresetn = 1'b1;
    axi_abort     = 1'b0;
    key_register    = '0;
    action_register = '0;
  endtask

  // Settles a command that a reset may or may not have let through, by
  // looking its key up in both lanes
  task automatic resolve_command(command_t c);
    header_t header;
    int      probes [2];
    entry_t  entry;
    ttu_reference with_command;
    bit      applied [2];

    wait_queue_empty();
    entry.key_type = c.key_type;
    entry.key      = c.key;
    header = header_for(entry);
    header.ntags = c.key_type ? 2'd2 : 2'd1;
    with_command = final_image().copy();
    void'(with_command.apply(c));
    for (int lane = 0; lane < 2; lane++) send_probe(lane, header, probes[lane]);
    wait_cycles(LATENCY + 8);
    while (directed[0].size() > 0 || directed[1].size() > 0) @(negedge clk);
    wait_cycles(LATENCY + 2);
    for (int lane = 0; lane < 2; lane++) begin
      if (probe_state[probes[lane]] != 1) fail($sformatf("probe of lane %0d not seen", lane));
      applied[lane] = (probe_result[probes[lane]] == with_command.process(header, defaults[defaults.size() - 1]));
      if (!applied[lane] && probe_result[probes[lane]] != final_image().process(header, defaults[defaults.size() - 1])) begin
        fail($sformatf("lane %0d: probe matches neither outcome of an interrupted command", lane));
      end
    end
    if (applied[0] != applied[1]) fail("the lanes disagree on an interrupted command");
    if (applied[0]) model_push(c, cycle);
    model_retire(retired + pending.size());
  endtask

  task automatic test_reset_axi();
    int        errors_before;
    entry_t    entry;
    bit [31:0] data;
    bit [1:0]  response;
    command_t  c;

    // Mid-traffic with commands queued
    errors_before = errors;
    traffic(80);
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    set_default(random_action());
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < 4; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    axi_reset_pulse();
    axi_read(ADDRESS_ID, data, response, 1'b1);
    if (response !== OKAY || data !== 32'h5454_0102) fail($sformatf("first read after the port reset: %h, response %0d", data, response));
    default_settle();
    read_check(ADDRESS_STATUS, 32'h0000_0400, 32'h0000_0F20);
    read_check(ADDRESS_DEFAULT_LO, 32'h0);
    read_check(ADDRESS_CMD_KEY, 32'h0);
    traffic(80, 1'b1);
    wait_queue_empty();
    wait_cycles(100);
    report_case("R8", errors_before);

    // Reset in every cycle of a command write
    errors_before = errors;
    for (int offset = 0; offset < 14; offset++) begin
      entry = random_entry(offset % 2);
      c = make_command(COMMAND_INSERT, entry, random_action(), 1'b1, 2'(offset % 4));
      reg_write(ADDRESS_CMD_KEY, c.key);
      reg_write(ADDRESS_CMD_ACTION, c.action[31:0]);
      fork
        axi_write(ADDRESS_CMD_CONTROL, control_word(c), 4'hF, response, 0, 2, 4);
        begin
          wait_cycles(offset);
          axi_reset_pulse();
        end
      join
      default_settle();
      axi_write(ADDRESS_DEFAULT_LO, 32'h0, 4'hF, response, 0, 0, 0, 1'b1);
      if (response !== OKAY) fail($sformatf("offset %0d: first write after the port reset: response %0d", offset, response));
      resolve_command(c);
      pool.push_back(entry);
      wait_cycles(30);
    end
    drain();
    check_counters();
    report_case("port_reset_in_transfer", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_both
  // --------------------------------------------------------------------------
  task automatic test_reset_both();
    int        errors_before;
    entry_t    entry;
    bit [31:0] data;
    bit [1:0]  response;

    errors_before = errors;
    traffic(80);
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    set_default(random_action());
    for (int round = 0; round < 2; round++) begin
      drop_window[0] = 1'b1;
      drop_window[1] = 1'b1;
      pipeline_may_drop();
      uncounted_window = 1'b1;
      default_change('0);
      rst_n         = 1'b0;
      s_axi_aresetn = 1'b0;
      wait_cycles(LATENCY + 4);
      model_reset();
      error_expected = 1'b0;
      counts_clear();
      wait_cycles(RESET_CYCLES - LATENCY - 4);
      rst_n         = 1'b1;
      s_axi_aresetn = 1'b1;
      fork
        begin
          wait_cycles(4);
          uncounted_window = 1'b0;
        end
      join_none
      axi_read(ADDRESS_STATUS, data, response, 1'b1);
      default_settle();
      if (response !== OKAY) fail($sformatf("first read after both resets: response %0d", response));
      if (data[STATUS_BIST_BUSY] || data[STATUS_CMD_ERROR] || data[STATUS_QUEUE_OVERFLOW] || data[11:8] != 0) fail($sformatf("STATUS %h after both resets", data));
      clear_sequence_check();
      key_register    = '0;
      action_register = '0;
      read_check(ADDRESS_DEFAULT_HI, 32'h0);
      wait_cycles(50);
    end

    // Normal operation afterwards
    pool.delete();
    for (int i = 0; i < 8; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    wait_cycles(200);
    drain();
    check_counters();
    report_case("R8", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    foreach (probe_state[i]) probe_state[i] = 0;

    case (test_name)
      "virus":      watchdog = 12000;
      "traffic":    watchdog = 16000;
      "commands":   watchdog = 12000;
      "ordering":   watchdog = 12000;
      "edit":       watchdog = 12000;
      "default":    watchdog = 8000;
      "regs":       watchdog = 8000;
      "bist":       watchdog = 30000;
      "reset_core": watchdog = 20000;
      "reset_axi":  watchdog = 16000;
      "reset_both": watchdog = 8000;
      default:      watchdog = 1000;
    endcase

    power_up();
    case (test_name)
      "virus":      test_virus();
      "traffic":    test_traffic();
      "commands":   test_commands();
      "ordering":   test_ordering();
      "edit":       test_edit();
      "default":    test_default();
      "regs":       test_regs();
      "bist":       test_bist();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
