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

  // Errors counted without a message (expect_waiting) do not use up the
  // messages
  int     printed       = 0;

  function automatic void fail(string text);
    errors++;
    printed++;
    if (printed <= 30) $display("ERROR cycle %0d: %s", cycle, text);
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

  // BIST: commands pushed after the start request follow the run
  longint bist_mark        = 0;
  bit     bist_error       = 1'b0;
  bit     waiting_reported = 1'b0;

  function automatic void model_bist_start();
    bist_mark        = retired + pending.size();
    bist_error       = error_expected;
    waiting_reported = 1'b0;
  endfunction

  // Called once the run has taken the macros and before it ends
  function automatic void model_bist_run();
    command_t later [$];
    bit       error;
    model_retire(bist_mark);
    later = pending;
    images = bist_images(later, error);
    error_expected = bist_error | error;
    for (int lane = 0; lane < 2; lane++) floor[lane] = retired;
    if (retire_target < retired) retire_target = retired;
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
  longint  hit_sent     [2][$];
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
      if (seen.hit) hit_sent[lane].push_back(item.sent);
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

  // Headers sent up to each cycle, while a case reads counters under traffic
  bit     counts_logged = 1'b0;
  longint sent_at [2][longint];

  typedef struct {
    int        lane;
    bit [31:0] value;
    longint    accepted;
  } counter_read_t;

  counter_read_t hit_reads [$];

  always @(negedge clk) begin
    apply_marks();
    if (check_enable) begin
      check_lane(0);
      check_lane(1);
    end
    drive_lane(0);
    drive_lane(1);
    if (counts_logged) begin
      sent_at[0][cycle] = sent_count[0];
      sent_at[1][cycle] = sent_count[1];
    end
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

  // Port outputs as one vector, awready in bit 0
  localparam int PORT_OUTPUTS = 5;

  localparam string PORT_OUTPUT_NAME [PORT_OUTPUTS] = '{"awready", "wready", "arready", "bvalid", "rvalid"};

  function automatic logic [PORT_OUTPUTS-1:0] port_outputs();
    return {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready};
  endfunction

  // Waits for the clk edge before which ACLK is low (phase 1) or high
  // (phase 0), so that ACLK rises at the first or second clk edge after
  // a reset input changes at the falling edge.
  task automatic aclk_phase(int phase);
    do @(negedge clk); while (aclk_out !== (phase == 1 ? 1'b0 : 1'b1));
  endtask

  // One ACLK cycle of the master, which reads the outputs before the edge
  logic [PORT_OUTPUTS-1:0] seen_outputs;
  logic [1:0]              seen_bresp;
  logic [31:0]             seen_rdata;
  logic [1:0]              seen_rresp;

  task automatic master_cycle();
    aclk_low();
    seen_outputs = port_outputs();
    seen_bresp   = s_axi_bresp;
    seen_rdata   = s_axi_rdata;
    seen_rresp   = s_axi_rresp;
    aclk_high();
  endtask

  // A write whose response the master then holds with BREADY at 0
  task automatic held_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit aw_done;
    bit w_done;
    int tick;

    aw_done = 1'b0;
    w_done  = 1'b0;
    tick    = 0;
    aclk_high();
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_bready = 1'b0;
    while (!(aw_done && w_done) && tick < AXI_TIMEOUT) begin
      s_axi_awvalid = !aw_done;
      s_axi_wvalid  = !w_done;
      master_cycle();
      if (s_axi_awvalid && seen_outputs[0] === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && seen_outputs[1] === 1'b1) w_done = 1'b1;
      tick++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      master_cycle();
      tick++;
    end while (seen_outputs[3] !== 1'b1 && tick < AXI_TIMEOUT);
    if (seen_outputs[3] !== 1'b1) fail($sformatf("held write %h: no response", address));
  endtask

  // A read whose response the master then holds with RREADY at 0
  task automatic held_read(bit [11:0] address);
    int tick;

    tick = 0;
    aclk_high();
    s_axi_araddr  = address;
    s_axi_rready  = 1'b0;
    s_axi_arvalid = 1'b1;
    do begin
      master_cycle();
      tick++;
    end while (seen_outputs[2] !== 1'b1 && tick < AXI_TIMEOUT);
    s_axi_arvalid = 1'b0;
    do begin
      master_cycle();
      tick++;
    end while (seen_outputs[4] !== 1'b1 && tick < AXI_TIMEOUT);
    if (seen_outputs[4] !== 1'b1) fail($sformatf("held read %h: no response", address));
  endtask

  task automatic hold_responses(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address);
    held_write(write_address, data, 4'hF);
    held_read(read_address);
    aclk_high();
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail($sformatf("held responses: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
  endtask

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------
  // Edges are counted on clk's rising edges and read at the falling edge
  // after each.
  bit     port_idle        = 1'b0;
  int     port_fall_edge   [2][PORT_OUTPUTS];
  int     aclk_stop_edge   [2] = '{0, 0};
  int     aclk_fall_rises  [2] = '{0, 0};
  int     aclk_restart     = 0;
  int     ready_rise_edge  = 0;
  int     first_response   = 0;
  int     first_read_edge  = 0;
  int     first_write_edge = 0;
  longint core_low_edges   = 0;
  longint core_high_edges  = 0;
  longint axi_low_edges    = 0;
  longint axi_high_edges   = 0;
  longint test_mode_edges  = 0;
  logic   aclk_last        = 1'b0;

  initial begin
    foreach (port_fall_edge[phase, i]) port_fall_edge[phase][i] = 0;
  end

  // Fall: the port's outputs are 0 from the second ACLK edge, or from the
  // third where ACLK rises at the first clk edge. ACLK rises three times
  // and then stops low. Where the core is already in reset, or both resets
  // fall together, ACLK stops the same way, but the outputs are 0 from clk
  // edge 4, one ACLK edge earlier (Interface, section 9.3). A core reset
  // that begins later in the AXI reset ends the check of the outputs.
  task automatic track_axi_fall();
    logic [PORT_OUTPUTS-1:0] at_fall;
    logic [PORT_OUTPUTS-1:0] previous;
    logic [PORT_OUTPUTS-1:0] now;
    logic                    aclk_before;
    bit                      idle;
    bit                      core_down;
    bit                      outputs_checked;
    int                      rises;
    int                      phase;
    int                      expected;
    int                      stop;

    idle            = port_idle;
    core_down       = (rst_n !== 1'b1);
    outputs_checked = 1'b1;
    at_fall         = port_outputs();
    previous        = at_fall;
    aclk_before     = aclk_out;
    rises           = 0;
    phase           = 0;
    expected        = 2;
    stop            = 0;
    for (int clock_edge = 1; s_axi_aresetn === 1'b0; clock_edge++) begin
      @(negedge clk);
      if (!core_down && rst_n !== 1'b1) outputs_checked = 1'b0;
      if (aclk_out === 1'b1 && aclk_before === 1'b0) begin
        rises++;
        if (rises == 1) phase = (clock_edge == 1);
        expected = 2 + phase;
      end
      if (aclk_out === 1'b0 && aclk_before === 1'b1) stop = clock_edge;
      if (aclk_out !== 1'b0 && clock_edge > 7) fail($sformatf("ACLK at %b %0d clk edges into the AXI reset", aclk_out, clock_edge));
      aclk_before = aclk_out;
      now = port_outputs();
      if (core_down) begin
        if (clock_edge >= 4 && now !== '0) begin
          fail($sformatf("port outputs %b %0d clk edges into an AXI reset that met a core reset", now, clock_edge));
        end
        if (idle && clock_edge < 3 && now !== at_fall) begin
          fail($sformatf("port outputs %b changed at clk edge %0d of an AXI reset that met a core reset", now, clock_edge));
        end
      end
      else if (outputs_checked) begin
        for (int i = 0; i < PORT_OUTPUTS; i++) begin
          if (rises >= expected && now[i] !== 1'b0) begin
            fail($sformatf("%s at %b after ACLK edge %0d of the AXI reset", PORT_OUTPUT_NAME[i], now[i], rises));
          end
          if (idle && rises < expected && now[i] !== at_fall[i]) begin
            fail($sformatf("%s changed after ACLK edge %0d of the AXI reset, expected at edge %0d", PORT_OUTPUT_NAME[i], rises, expected));
          end
          if (rises == expected && previous[i] === 1'b1 && now[i] === 1'b0) port_fall_edge[phase][i] = rises;
        end
      end
      previous = now;
      if (clock_edge == 10) begin
        if (rises != 3) fail($sformatf("ACLK rose %0d times in the AXI reset, expected 3", rises));
        if (stop != 7 - phase) fail($sformatf("ACLK stopped at clk edge %0d of the AXI reset, expected %0d", stop, 7 - phase));
        if (!core_down) begin
          aclk_fall_rises[phase] = rises;
          aclk_stop_edge[phase]  = stop;
        end
      end
    end
  endtask

  // Rise: ACLK is low until the fourth clk edge, at which it restarts,
  // whatever rst_n does, and at power-up in every order of release. The
  // port is in reset at the first two ACLK edges after the restart, and its
  // outputs are 0 at every clk edge up to ACLK edge 3, after which the
  // ready outputs are 1. The outputs are then followed up to the first
  // response, the first edge with a valid output at 1.
  logic [PORT_OUTPUTS-1:0] first_response_outputs;

  task automatic track_axi_rise();
    logic [PORT_OUTPUTS-1:0] now;
    logic                    aclk_before;
    bit                      ready_seen;
    int                      rises;
    int                      restart;
    int                      ready_rise;

    aclk_before            = aclk_out;
    rises                  = 0;
    restart                = 0;
    ready_seen             = 1'b0;
    ready_rise             = 0;
    first_response         = 0;
    first_response_outputs = 'x;
    now = port_outputs();
    if (now !== '0) fail($sformatf("port outputs %b as the AXI reset ends", now));
    if (aclk_out !== 1'b0) fail($sformatf("ACLK at %b as the AXI reset ends", aclk_out));
    for (int clock_edge = 1; clock_edge <= 16 && s_axi_aresetn === 1'b1; clock_edge++) begin
      @(negedge clk);
      if (aclk_out === 1'b1 && aclk_before === 1'b0) begin
        rises++;
        if (rises == 1) restart = clock_edge;
      end
      if (rises == 0 && aclk_out !== 1'b0) fail($sformatf("ACLK at %b before its restart, clk edge %0d after the AXI reset", aclk_out, clock_edge));
      aclk_before = aclk_out;
      now = port_outputs();
      if ($isunknown(now)) fail($sformatf("port outputs %b after ACLK edge %0d from the AXI reset's end", now, rises));
      if (!ready_seen && now !== '0) begin
        ready_seen = 1'b1;
        ready_rise = rises;
        if (now !== 5'b00111) fail($sformatf("port outputs %b after ACLK edge %0d from the AXI reset's end, expected 00111", now, rises));
      end
      if (ready_seen && first_response == 0 && (now[3] !== 1'b0 || now[4] !== 1'b0)) begin
        first_response         = rises;
        first_response_outputs = now;
      end
    end
    if (restart != 4) fail($sformatf("ACLK restarted at clk edge %0d after the AXI reset, expected 4", restart));
    if (ready_rise != 3) fail($sformatf("ready outputs rose at ACLK edge %0d after the AXI reset, expected 3", ready_rise));
    aclk_restart    = restart;
    ready_rise_edge = ready_rise;
  endtask

  always @(negedge s_axi_aresetn) begin
    if (cycle > 0) fork track_axi_fall(); join_none
  end

  always @(posedge s_axi_aresetn) begin
    fork track_axi_rise(); join_none
  end

  // Edge counts since each reset input changed
  always @(posedge clk) begin
    core_low_edges  = (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    core_high_edges = (rst_n === 1'b1) ? core_high_edges + 1 : 0;
    axi_low_edges   = (s_axi_aresetn === 1'b0) ? axi_low_edges + 1 : 0;
    axi_high_edges  = (s_axi_aresetn === 1'b1) ? axi_high_edges + 1 : 0;
    test_mode_edges = (test_mode === 1'b0) ? test_mode_edges + 1 : 0;
  end

  // In a core reset the lanes are silent from the fourth clk edge until
  // headers presented after it could leave, and ACLK keeps running. In an
  // AXI reset ACLK stops whatever rst_n does: it is low from clk edge 7 of
  // the reset, and the port's outputs are 0 from there too, at power-up
  // from every start state (Interface, sections 9.2 and 9.3).
  int core_silent_after = 0;

  always @(negedge clk) begin
    if (core_low_edges >= 4) core_silent_after = LATENCY + 2;
    else if (core_high_edges > core_silent_after) core_silent_after = 0;
    if (core_silent_after > 0 && (dn_valid[0] !== 1'b0 || dn_valid[1] !== 1'b0)) begin
      fail($sformatf("output during a core reset, %0d clk edges in, %0d out", core_low_edges, core_high_edges));
    end
    if (axi_high_edges >= 5 && test_mode === 1'b0 && test_mode_edges >= 8 && aclk_out === aclk_last) begin
      fail($sformatf("ACLK at %b for two clk edges with the register port out of reset", aclk_out));
    end
    if (axi_low_edges >= 7 && port_outputs() !== '0) begin
      fail($sformatf("port outputs %b %0d clk edges into the AXI reset", port_outputs(), axi_low_edges));
    end
    if (axi_low_edges >= 7 && test_mode === 1'b0 && aclk_out !== 1'b0) begin
      fail($sformatf("ACLK at %b %0d clk edges into the AXI reset", aclk_out, axi_low_edges));
    end
    aclk_last = aclk_out;
  end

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
      hit_sent[lane].delete();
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

  // Power-up order of releasing the resets, chosen by the run
  typedef enum int {
    RELEASE_TOGETHER,
    RELEASE_CORE_FIRST,
    RELEASE_AXI_FIRST
  } release_t;

  localparam int RELEASE_GAP = 12;

  release_t release_order = RELEASE_TOGETHER;

  // Both resets are low from time 0 for exactly the minimum length, and
  // are released together, the core reset first or the AXI reset first.
  // ACLK stays stopped while s_axi_aresetn is low, so in every order the
  // AXI reset's end is followed as in an AXI reset alone (track_axi_rise):
  // the port's outputs are 0 at every clk edge up to ACLK edge 3 after the
  // restart and the ready outputs are 1 after it. The master reads STATUS
  // from the restart on, and the first response is the read's, at ACLK
  // edge 4, with no write response beside it. Where the core reset ends
  // last, the read sees the core in reset.
  task automatic power_up();
    bit [31:0] data;
    bit [1:0]  response;

    wait_cycles(RESET_CYCLES);
    case (release_order)
      RELEASE_CORE_FIRST: begin
        rst_n = 1'b1;
        wait_cycles(RELEASE_GAP);
        s_axi_aresetn = 1'b1;
      end
      RELEASE_AXI_FIRST: begin
        s_axi_aresetn = 1'b1;
      end
      default: begin
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
      end
    endcase
    axi_read(ADDRESS_STATUS, data, response, 1'b1);
    if (response !== OKAY) fail($sformatf("first read after power-up: response %0d", response));
    if (first_response != 4) fail($sformatf("first read after power-up answered at ACLK edge %0d, expected 4", first_response));
    if (first_response_outputs !== 5'b10011) begin
      fail($sformatf("port outputs %b at the first response after power-up, expected 10011", first_response_outputs));
    end
    if (release_order == RELEASE_AXI_FIRST) begin
      if (data !== 32'h0001_0000) fail($sformatf("STATUS %h read after power-up with the core still in reset", data));
      rst_n = 1'b1;
    end
    else if ((data & 32'h0001_0F3F) !== 32'h0000_0020) begin
      fail($sformatf("STATUS %h read after power-up in the clear sequence", data));
    end
    wait_cycles(4);
    check_enable  = 1'b1;
    key_register    = '0;
    action_register = '0;
    defaults.delete();
    defaults.push_back('0);
    model_reset();
    wait_ready();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    $display("NOTE power-up, %s: ACLK restarts at clk edge %0d, the ready outputs rise at ACLK edge %0d, the first read is answered at ACLK edge %0d",
             release_order.name(), aclk_restart, ready_rise_edge, first_response);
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
    int        errors_before;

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

    // Counter reads while headers are counted: a header presented in cycle
    // n is counted at the edge that ends cycle n + 1, and a read accepted
    // at an edge returns the count at that edge or the one before
    errors_before = errors;
    counts_logged = 1'b1;
    traffic(80);
    wait_cycles(20);
    for (int i = 0; i < 24; i++) begin
      int        lane;
      bit [31:0] value;
      longint    edge_cycle;
      lane = i % 2;
      reg_read(ADDRESS_LOOKUPS + 12'(16 * lane), value);
      edge_cycle = last_accept_cycle;
      if (!sent_at[lane].exists(edge_cycle - 3) || !sent_at[lane].exists(edge_cycle - 2)) begin
        fail($sformatf("LOOKUPS%0d read at cycle %0d outside the logged span", lane, edge_cycle));
      end
      else if (value != 32'(sent_at[lane][edge_cycle - 2]) && value != 32'(sent_at[lane][edge_cycle - 3])) begin
        fail($sformatf("LOOKUPS%0d = %0d read at cycle %0d, counts %0d and %0d at the edges",
                       lane, value, edge_cycle, sent_at[lane][edge_cycle - 3], sent_at[lane][edge_cycle - 2]));
      end
      reg_read(ADDRESS_HITS + 12'(16 * lane), value);
      hit_reads.push_back('{lane: lane, value: value, accepted: last_accept_cycle});
    end
    counts_logged = 1'b0;
    drain();

    // A hit is counted at the edge that ends cycle n + 5
    foreach (hit_reads[i]) begin
      longint before_edge;
      longint at_edge;
      before_edge = 0;
      at_edge     = 0;
      for (int k = 0; k < hit_sent[hit_reads[i].lane].size(); k++) begin
        if (hit_sent[hit_reads[i].lane][k] <= hit_reads[i].accepted - 7) before_edge++;
        if (hit_sent[hit_reads[i].lane][k] <= hit_reads[i].accepted - 6) at_edge++;
      end
      if (hit_reads[i].value != 32'(before_edge) && hit_reads[i].value != 32'(at_edge)) begin
        fail($sformatf("HITS%0d = %0d read at cycle %0d, counts %0d and %0d at the edges",
                       hit_reads[i].lane, hit_reads[i].value, hit_reads[i].accepted, before_edge, at_edge));
      end
    end
    report_case("counter_reads", errors_before);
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

    // A cmd_error clear that meets a failing command: the executors wait
    // behind headers that use the filter in every cycle, and the headers
    // stop one clk cycle later in each round, so the failure moves past
    // the clear one cycle at a time. The bit stays set unless the clear
    // comes after the failure.
    errors_before = errors;
    begin
      bit [31:0] status;
      bit        kept [$];
      int        first_kept;
      e = random_entry(TYPE_SINGLE);
      pool.delete();
      first_kept = -1;
      for (int offset = 0; offset < 20; offset++) begin
        traffic(100, 1'b0, TRAFFIC_VIRUS);
        wait_cycles(LATENCY);
        command(make_command(COMMAND_DELETE, e, '0, 1'b0, 2'd0));
        wait_cycles(8);
        aclk_high();
        fork
          begin
            wait_cycles(10);
            reg_write(ADDRESS_STATUS, 32'h0000_0008);
          end
          begin
            wait_cycles(offset);
            traffic_load[0] = 0;
            traffic_load[1] = 0;
          end
          begin
            bit [31:0] poll;
            repeat (6) reg_read(ADDRESS_STATUS, poll);
          end
        join
        wait_queue_empty();
        read_status(status);
        kept.push_back(status[STATUS_CMD_ERROR]);
        if (status[STATUS_CMD_ERROR] && first_kept < 0) first_kept = offset;
        if (!status[STATUS_CMD_ERROR] && first_kept >= 0) fail($sformatf("offset %0d: cmd_error cleared by a clear written before the failure", offset));
        error_expected = status[STATUS_CMD_ERROR];
        if (status[STATUS_CMD_ERROR]) clear_error();
      end
      if (kept[0] || !kept[kept.size() - 1]) fail($sformatf("cmd_error after the clear: %p, expected 0 for early failures and 1 for late ones", kept));
      $display("NOTE cmd_error clear against a failure: kept from offset %0d of 0 to 19", first_kept);
    end
    traffic(100);
    report_case("error_clear_meets_failure", errors_before);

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
    read_check(ADDRESS_ID, 32'h5454_0302);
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
    read_check(ADDRESS_ID, 32'h5454_0302);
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

    // Responses held: while BREADY holds a write response no new write is
    // taken and reads go on, and while RREADY holds a read response no new
    // read is taken and writes go on
    errors_before = errors;
    reg_write(ADDRESS_CMD_ACTION, 32'h1357_9BDF);
    held_write(ADDRESS_ID, 32'h0, 4'hF);
    if (seen_bresp !== SLVERR) fail($sformatf("held write to ID: response %0d", seen_bresp));
    begin
      bit read_done;
      bit aw_done;
      bit w_done;
      read_done     = 1'b0;
      s_axi_awaddr  = ADDRESS_CMD_ACTION;
      s_axi_wdata   = 32'h2468_ACE0;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_araddr  = ADDRESS_CMD_ACTION;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
      for (int i = 0; i < 6; i++) begin
        master_cycle();
        if (seen_outputs[0] !== 1'b0 || seen_outputs[1] !== 1'b0) fail($sformatf("write taken with its response held, ACLK cycle %0d", i));
        if (seen_outputs[3] !== 1'b1 || seen_bresp !== SLVERR) fail($sformatf("held write response changed to %b %0d", seen_outputs[3], seen_bresp));
        if (seen_outputs[2] === 1'b1) s_axi_arvalid = 1'b0;
        if (seen_outputs[4] === 1'b1) begin
          read_done = 1'b1;
          if (seen_rdata !== 32'h1357_9BDF || seen_rresp !== OKAY) fail($sformatf("read with a write response held: %h, response %0d", seen_rdata, seen_rresp));
        end
      end
      if (!read_done) fail("no read completed with a write response held");
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
      s_axi_bready  = 1'b1;
      master_cycle();
      s_axi_bready = 1'b0;
      aw_done = 1'b0;
      w_done  = 1'b0;
      for (int i = 0; i < 8 && !(aw_done && w_done); i++) begin
        master_cycle();
        if (seen_outputs[0] === 1'b1) aw_done = 1'b1;
        if (seen_outputs[1] === 1'b1) w_done = 1'b1;
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
      end
      if (!(aw_done && w_done)) fail("write not taken after its predecessor's response");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b1;
      for (int i = 0; i < AXI_TIMEOUT && seen_outputs[3] !== 1'b1; i++) master_cycle();
      if (seen_outputs[3] !== 1'b1 || seen_bresp !== OKAY) fail($sformatf("second write: response %b %0d", seen_outputs[3], seen_bresp));
      s_axi_bready = 1'b0;
    end
    read_check(ADDRESS_CMD_ACTION, 32'h2468_ACE0);
    action_register = 32'h2468_ACE0;

    reg_write(ADDRESS_CMD_KEY, 32'h8000_1111);
    held_read(ADDRESS_CMD_KEY);
    if (seen_rdata !== 32'h8000_1111) fail($sformatf("held read of CMD_KEY: %h", seen_rdata));
    begin
      bit write_done;
      bit aw_done;
      bit w_done;
      write_done    = 1'b0;
      aw_done       = 1'b0;
      w_done        = 1'b0;
      s_axi_araddr  = ADDRESS_CMD_ACTION;
      s_axi_arvalid = 1'b1;
      s_axi_awaddr  = ADDRESS_CMD_KEY;
      s_axi_wdata   = 32'h8000_2222;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
      for (int i = 0; i < 6; i++) begin
        master_cycle();
        if (seen_outputs[2] !== 1'b0) fail($sformatf("read taken with its response held, ACLK cycle %0d", i));
        if (seen_outputs[4] !== 1'b1 || seen_rdata !== 32'h8000_1111 || seen_rresp !== OKAY) begin
          fail($sformatf("held read response changed to %b %h %0d", seen_outputs[4], seen_rdata, seen_rresp));
        end
        if (seen_outputs[0] === 1'b1) aw_done = 1'b1;
        if (seen_outputs[1] === 1'b1) w_done = 1'b1;
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        if (seen_outputs[3] === 1'b1) begin
          write_done = 1'b1;
          if (seen_bresp !== OKAY) fail($sformatf("write with a read response held: response %0d", seen_bresp));
        end
      end
      if (!write_done) fail("no write completed with a read response held");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b1;
      master_cycle();
      master_cycle();
      for (int i = 0; i < AXI_TIMEOUT && seen_outputs[4] !== 1'b1; i++) master_cycle();
      if (seen_outputs[4] !== 1'b1 || seen_rdata !== 32'h2468_ACE0) fail($sformatf("read after a held response: %b %h", seen_outputs[4], seen_rdata));
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
    end
    read_check(ADDRESS_CMD_KEY, 32'h8000_2222);
    key_register = 32'h8000_2222;
    report_case("responses_held", errors_before);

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

    // Pushes as the queue leaves full: a push is refused while the queue
    // is full and taken once a lane has applied a command, whichever side
    // of the clk edge at which the count falls the write takes effect
    errors_before = errors;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    key_traffic(0, entry, 31);
    key_traffic(1, entry, 31);
    begin
      int refused;
      refused = 0;
      for (int i = 0; i < 24; i++) begin
        bit       subtable;
        bit [1:0] way;
        entry = random_entry(i % 2);
        void'(free_slot(entry, subtable, way));
        c = make_command(COMMAND_INSERT, entry, random_action(), subtable, way);
        do begin
          send_command(c, write_response);
          if (write_response == SLVERR) refused++;
          else if (write_response !== OKAY) fail($sformatf("push as the queue leaves full: response %0d", write_response));
        end while (write_response == SLVERR && refused < 1000);
        pool.push_back(entry);
      end
      if (refused == 0) fail("no push met a full queue");
      $display("NOTE %0d pushes refused while the queue was full", refused);
    end
    traffic(100, 1'b1);
    wait_queue_empty();
    read_check(ADDRESS_STATUS, 32'h0000_0031, 32'h0000_0F3F);
    reg_write(ADDRESS_STATUS, 32'h0000_0010);
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0000_0F3F);
    report_case("push_as_queue_leaves_full", errors_before);

    // Capture mode: with test_mode at 1 and scan_en at 0, clk at the scan
    // clock's period runs the register port and leaves on aclk_out
    errors_before = errors;
    drain();
    clock_period_ns = 5.0;
    test_mode       = 1'b1;
    wait_cycles(4);
    axi_test_clock   = 1'b1;
    test_clock_check = 1'b1;
    read_check(ADDRESS_ID, 32'h5454_0302);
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
    read_check(ADDRESS_ID, 32'h5454_0302);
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

  // While the BIST is busy after its drain, STATUS shows exactly the
  // commands written after the start. Each run reports its first mismatch
  // and counts the others (waiting_reported, cleared at each start).
  task automatic expect_waiting(bit [31:0] status, int waiting);
    if (status[11:8] != waiting || status[STATUS_QUEUE_EMPTY] !== (waiting == 0)) begin
      if (waiting_reported) errors++;
      else fail($sformatf("STATUS %h in the BIST run, expected %0d commands waiting in the queue", status, waiting));
      waiting_reported = 1'b1;
    end
  endtask

  // Looks a rule's key up in both lanes and expects a hit with its action
  task automatic probe_rule(entry_t entry, bit [38:0] action, string what);
    header_t header;
    int      probes [2];
    result_t want;

    if (entry.key_type == TYPE_DOUBLE) begin
      header = tagged_header(entry.key[30:24], 2, {4'($urandom()), entry.key[23:12]}, {4'($urandom()), entry.key[11:0]});
    end
    else begin
      header = tagged_header(entry.key[30:24], 1, {4'($urandom()), entry.key[23:12]}, 16'($urandom()));
    end
    want = edit(header, action, 1'b1);
    if (final_image().process(header, defaults[defaults.size() - 1]) != want) fail($sformatf("model: %s does not hit with its action", what));
    for (int lane = 0; lane < 2; lane++) send_probe(lane, header, probes[lane]);
    while (directed[0].size() > 0 || directed[1].size() > 0) @(negedge clk);
    wait_cycles(LATENCY + 2);
    for (int lane = 0; lane < 2; lane++) begin
      if (probe_state[probes[lane]] != 1) begin
        fail($sformatf("lane %0d: no output for the lookup of %s", lane, what));
      end
      else if (probe_result[probes[lane]] != want) begin
        fail($sformatf("lane %0d: lookup of %s\n  expected %s\n  seen     %s", lane, what, show(want), show(probe_result[probes[lane]])));
      end
    end
  endtask

  task automatic test_bist();
    entry_t    earlier [$];
    entry_t    later   [$];
    entry_t    entry;
    entry_t    late;
    bit [38:0] late_action;
    longint    queued;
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
    model_bist_start();
    wait_cycles(LATENCY + 4);
    running_from = cycle;
    wait_cycles(600);
    read_status(status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("BIST not busy, STATUS %h", status));
    if (status[11:8] != 0) fail($sformatf("BIST running with %0d commands queued", status[11:8]));
    model_bist_run();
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
    if (done > BIST_CYCLES + 500) fail($sformatf("BIST took %0d cycles, as if the start while busy had restarted it", done));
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

    // A command written at once after a BIST start waits through the drain
    // and the run. Both parsers present a double-tagged header in every
    // cycle and ignore the bubble request, so the queue is full at the
    // start. Only the eight commands queued before it are drained.
    errors_before = errors;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    read_status(status);
    if (status[11:8] != QUEUE_DEPTH) fail($sformatf("STATUS %h before the BIST start, expected a full queue", status));

    // The insert of a new single-type key K at subtable 0, way 0, is
    // written at once after the start: CMD_KEY, CMD_ACTION, then
    // CMD_CONTROL as soon as the drain has freed a place in the queue. The
    // drain still holds commands from before the start when it is queued.
    drop_window[0] = 1'b1;
    drop_window[1] = 1'b1;
    reg_write(ADDRESS_BIST_CONTROL, 32'h1);
    start = last_bvalid_cycle;
    model_bist_start();
    late        = random_entry(TYPE_SINGLE);
    late_action = random_action();
    reg_write(ADDRESS_CMD_KEY, late.key);
    key_register = late.key;
    reg_write(ADDRESS_CMD_ACTION, late_action[31:0]);
    action_register = late_action[31:0];
    for (int tries = 0; tries < 8; tries++) begin
      read_status(status);
      if (status[11:8] < QUEUE_DEPTH) break;
    end
    command(make_command(COMMAND_INSERT, late, late_action, 1'b0, 2'd0));
    queued = last_bvalid_cycle - start;
    read_status(status);
    $display("NOTE command written behind the BIST start: queued %0d cycles after the start, STATUS %h after it", queued, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("STATUS %h after a command written behind the BIST start", status));
    if (status[11:8] < 2) fail($sformatf("STATUS %h: the drain had ended before the command behind the BIST start was read back", status));
    traffic(0);

    wait_cycles(600);
    read_status(status);
    expect_waiting(status, 1);
    model_bist_run();
    while (cycle - start < BIST_CYCLES - 1000) begin
      wait_cycles(1000);
      read_status(status);
      if (status[STATUS_BIST_BUSY]) expect_waiting(status, 1);
    end
    do begin
      read_status(status);
      if (status[STATUS_BIST_BUSY]) expect_waiting(status, 1);
    end while (status[STATUS_BIST_BUSY] && cycle - start < BIST_CYCLES + 4000);
    done = last_accept_cycle - start;
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("BIST did not end, STATUS %h", status));
    if (done > BIST_CYCLES + 500) fail($sformatf("BIST took %0d cycles with a command written behind its start", done));
    $display("NOTE BIST with a command written behind its start ended within %0d cycles of the start", done);
    read_check(ADDRESS_BIST_FAIL, 32'h0000_0000, 32'h000F_FFFF);
    drop_window_close();
    wait_queue_empty();
    probe_rule(late, late_action, "the command written behind the BIST start");
    pool.push_back(late);
    traffic(80);
    wait_cycles(200);
    drain();
    check_counters();
    report_case("command_after_bist_start", errors_before);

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
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    relocation_filter_rows();
    drain();
    check_counters();
    report_case("relocation_filter_row", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: bist_reset
  // --------------------------------------------------------------------------
  // Headers looked up in a span in which they must be dropped
  task automatic check_dropped(longint first, longint last, string what);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < kept_cycles[lane].size(); i++) begin
        if (kept_cycles[lane][i] >= first && kept_cycles[lane][i] <= last) begin
          fail($sformatf("lane %0d: header of cycle %0d looked up %s", lane, kept_cycles[lane][i], what));
        end
      end
      kept_cycles[lane].delete();
    end
  endtask

  task automatic wait_bist_end(longint start, longint limit, int waiting, output longint done);
    bit [31:0] status;
    wait_cycles(BIST_CYCLES - 1000);
    do begin
      read_status(status);
      if (status[STATUS_BIST_BUSY]) expect_waiting(status, waiting);
    end while (status[STATUS_BIST_BUSY] && cycle - start < limit);
    done = last_accept_cycle - start;
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b1) fail($sformatf("BIST did not end, STATUS %h", status));
  endtask

  // A core reset whose start meets a STATUS read: the reset begins where
  // ACLK rises at the first and third clk edges, the BIST sequencer leaves
  // its state at the third, and the read is accepted there
  task automatic core_reset_read(output bit [31:0] status);
    bit [1:0] response;
    aclk_phase(1);
    fork
      core_reset_pulse();
      begin
        @(negedge clk);
        axi_read(ADDRESS_STATUS, status, response, 1'b1);
      end
    join
    if (response !== OKAY) fail($sformatf("STATUS read at a core reset's start: response %0d", response));
  endtask

  task automatic test_bist_reset();
    entry_t    entry;
    entry_t    late;
    bit [38:0] late_action;
    int        errors_before;
    bit [31:0] status;
    longint    start;
    longint    done;
    longint    hits;

    // A core reset in a BIST run aborts it: bist_busy falls, the fail flags
    // and the tables are cleared, and a command written in the run is lost
    errors_before = errors;
    traffic(80);
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    drop_window[0] = 1'b1;
    drop_window[1] = 1'b1;
    reg_write(ADDRESS_BIST_CONTROL, 32'h1);
    start = last_bvalid_cycle;
    wait_cycles(3000);
    read_status(status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[11:8] != 0) fail($sformatf("STATUS %h in the BIST run", status));
    entry = random_entry(TYPE_DOUBLE);
    pool.push_back(entry);
    insert(entry, random_action());
    core_reset_read(status);
    if (status !== 32'h0001_0000) fail($sformatf("STATUS %h read as the core reset took the BIST", status));
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_READY] || status[11:8] != 0) begin
      fail($sformatf("STATUS %h after a core reset in the BIST run", status));
    end
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    read_check(ADDRESS_BIST_FAIL, 32'h0000_0000);
    wait_cycles(300);
    hits = seen_hits[0] + seen_hits[1];
    if (hits != 0) fail($sformatf("%0d hits on tables that the reset cleared", hits));
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    wait_cycles(200);
    drain();
    if (seen_hits[0] == 0 || seen_hits[1] == 0) fail("no hit on rules inserted after the aborted run");
    check_counters();
    report_case("core_reset_in_bist", errors_before);

    // A BIST start in the clear sequence is taken at once and the run
    // begins when the clear sequence ends. A command written behind the
    // start waits in the queue until the run ends.
    errors_before = errors;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    core_reset_pulse();
    start = cycle;
    reg_write(ADDRESS_BIST_CONTROL, 32'h1);
    model_bist_start();
    late        = random_entry(TYPE_SINGLE);
    late_action = random_action();
    command(make_command(COMMAND_INSERT, late, late_action, 1'b0, 2'd0));
    read_status(status);
    if (status[STATUS_READY] !== 1'b0 || status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("STATUS %h after a BIST start in the clear sequence", status));
    expect_waiting(status, 1);
    model_bist_run();

    // Every header is dropped, so DROPS rises by the headers sent between
    // two reads, each taken at its edge or the one before
    wait_cycles(CLEAR_CYCLES);
    counts_logged = 1'b1;
    wait_cycles(4);
    for (int lane = 0; lane < 2; lane++) begin
      bit [31:0] first;
      bit [31:0] value;
      longint    first_edge;
      reg_read(ADDRESS_DROPS + 12'(16 * lane), first);
      first_edge = last_accept_cycle;
      for (int i = 0; i < 6; i++) begin
        longint low;
        longint high;
        reg_read(ADDRESS_DROPS + 12'(16 * lane), value);
        low  = sent_at[lane][last_accept_cycle - 3] - sent_at[lane][first_edge - 2];
        high = sent_at[lane][last_accept_cycle - 2] - sent_at[lane][first_edge - 3];
        if (value - first < low || value - first > high) begin
          fail($sformatf("DROPS%0d rose by %0d between cycles %0d and %0d, headers sent %0d to %0d", lane, value - first,
                         first_edge, last_accept_cycle, low, high));
        end
      end
    end
    counts_logged = 1'b0;
    wait_bist_end(start, CLEAR_CYCLES + BIST_CYCLES + 2000, 1, done);
    if (done < CLEAR_CYCLES + BIST_CYCLES - 8) fail($sformatf("BIST ended %0d cycles after a start in the clear sequence", done));
    if (done > CLEAR_CYCLES + BIST_CYCLES + 500) fail($sformatf("BIST took %0d cycles after a start in the clear sequence", done));
    $display("NOTE BIST started in the clear sequence ended within %0d cycles of the core reset's end", done + 4);
    read_check(ADDRESS_STATUS, 32'h0000_0005, 32'h0001_0007);
    read_check(ADDRESS_BIST_FAIL, 32'h0000_0000);
    drop_window_close();
    traffic(80);
    check_dropped(start, start + done - 40, "during the clear sequence and the BIST run");
    pool.delete();
    for (int i = 0; i < 6; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    wait_queue_empty();
    probe_rule(late, late_action, "the command written behind the BIST start in the clear sequence");
    pool.push_back(late);
    wait_cycles(200);
    drain();
    if (seen_drops[0] == 0 || seen_drops[1] == 0) fail("no header dropped during the BIST run");
    check_counters();

    // bist_done falls in the next core reset
    core_reset_read(status);
    if (status !== 32'h0001_0000) fail($sformatf("STATUS %h read as the core reset cleared bist_done", status));
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    report_case("bist_start_in_clear", errors_before);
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

    // Port state through a core reset: queue_overflow, CMD_ACTION and the
    // default action are kept and cmd_error is cleared. In the reset STATUS
    // holds bit 16 and a valid bit 4, the write-only and counter registers
    // answer SLVERR, and a STATUS write clears queue_overflow only without
    // bit 3.
    errors_before = errors;
    traffic(100);
    command(make_command(COMMAND_DELETE, random_entry(TYPE_DOUBLE), '0, 1'b0, 2'd0));
    expect_error(1'b1);
    read_check(ADDRESS_BIST_CONTROL, 32'h0);
    read_check(ADDRESS_CMD_CONTROL, 32'h0);
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    c = make_command(COMMAND_INSERT, random_entry(TYPE_DOUBLE), random_action(), 1'b0, 2'd0);
    send_command(c, response, 1'b0);
    if (response !== SLVERR) fail($sformatf("push to a full queue: response %0d", response));
    set_default(random_action());
    reg_write(ADDRESS_CMD_ACTION, 32'hC0DE_0001);
    action_register = 32'hC0DE_0001;
    read_check(ADDRESS_STATUS, 32'h0000_0819, 32'h0001_0F3F);
    core_reset_begin();
    read_check(ADDRESS_STATUS, 32'h0001_0010);
    read_expect(ADDRESS_BIST_CONTROL, status, SLVERR);
    read_expect(ADDRESS_CMD_CONTROL, status, SLVERR);
    read_expect(ADDRESS_HITS, status, SLVERR);
    read_expect(ADDRESS_DROPS + 12'h10, status, SLVERR);
    write_expect(ADDRESS_STATUS, 32'h0000_0018, SLVERR);
    read_check(ADDRESS_STATUS, 32'h0001_0010);
    core_reset_end();
    traffic(100, 1'b1);
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0031, 32'h0001_0F3F);
    read_check(ADDRESS_CMD_ACTION, 32'hC0DE_0001);
    read_check(ADDRESS_CMD_KEY, key_register);
    read_check(ADDRESS_DEFAULT_LO, defaults[defaults.size() - 1][31:0]);
    read_check(ADDRESS_DEFAULT_HI, {25'b0, defaults[defaults.size() - 1][38:32]});
    core_reset_begin();
    write_expect(ADDRESS_STATUS, 32'h0000_0010, OKAY);
    read_check(ADDRESS_STATUS, 32'h0001_0000);
    core_reset_end();
    clear_sequence_check();
    read_check(ADDRESS_STATUS, 32'h0000_0021, 32'h0001_0F3F);
    wait_cycles(100);
    drain();
    check_counters();
    report_case("port_state_in_core_reset", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_axi
  // --------------------------------------------------------------------------
  task automatic axi_reset_pulse(bit idle = 1'b0);
    port_idle     = idle;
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
    port_idle     = 1'b0;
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
    axi_reset_pulse(1'b1);
    axi_read(ADDRESS_ID, data, response, 1'b1);
    if (response !== OKAY || data !== 32'h5454_0302) fail($sformatf("first read after the port reset: %h, response %0d", data, response));
    if (first_response != 4) fail($sformatf("first read after the port reset answered at ACLK edge %0d, expected 4", first_response));
    first_read_edge = first_response;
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
      if (first_response != 5) fail($sformatf("offset %0d: first write after the port reset answered at ACLK edge %0d, expected 5", offset, first_response));
      first_write_edge = first_response;
      resolve_command(c);
      pool.push_back(entry);
      wait_cycles(30);
    end
    drain();
    check_counters();
    report_case("port_reset_in_transfer", errors_before);

    // Port registers and held responses in an AXI reset, in both ACLK
    // phases: the queue is full, queue_overflow is set and the master holds
    // a write and a read response when the reset begins
    errors_before = errors;
    traffic(100, 1'b0, TRAFFIC_VIRUS);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = random_entry(i % 2);
      pool.push_back(entry);
      insert(entry, random_action());
    end
    set_default(random_action());
    for (int round = 0; round < 4; round++) begin
      int phase;
      phase = round % 2;
      entry = random_entry(TYPE_DOUBLE);
      c = make_command(COMMAND_INSERT, entry, random_action(), 1'b0, 2'd0);
      send_command(c, response, 1'b0);
      if (response !== SLVERR) fail($sformatf("round %0d: push to a full queue: response %0d", round, response));
      read_check(ADDRESS_STATUS, 32'h0000_0810, 32'h0000_0F30);
      if (round < 2) hold_responses(ADDRESS_DEFAULT_LO, 32'h5A5A_A5A5, ADDRESS_ID);
      aclk_phase(phase);
      axi_reset_pulse(1'b1);
      axi_read(ADDRESS_STATUS, data, response, 1'b1);
      if (first_response != 4) fail($sformatf("round %0d: first read after the port reset answered at ACLK edge %0d, expected 4", round, first_response));
      if (response !== OKAY || (data & 32'h0000_0F30) !== 32'h0000_0800) fail($sformatf("round %0d: STATUS %h after the port reset", round, data));
      default_settle();
      read_check(ADDRESS_CMD_KEY, 32'h0);
      read_check(ADDRESS_CMD_ACTION, 32'h0);
      read_check(ADDRESS_DEFAULT_LO, 32'h0);
      read_check(ADDRESS_DEFAULT_HI, 32'h0);
    end
    traffic(80, 1'b1);
    wait_queue_empty();
    wait_cycles(100);
    drain();
    check_counters();

    foreach (port_fall_edge[phase, i]) begin
      if (port_fall_edge[phase][i] == 0) fail($sformatf("%s not seen to fall in an AXI reset with ACLK in phase %0d", PORT_OUTPUT_NAME[i], phase));
    end
    for (int phase = 0; phase < 2; phase++) begin
      $display("NOTE AXI reset, ACLK rising at clk edge %0d after the fall: awready, wready, arready, bvalid, rvalid fall at ACLK edges %0d %0d %0d %0d %0d, ACLK rises %0d times and stops low at clk edge %0d",
               2 - phase, port_fall_edge[phase][0], port_fall_edge[phase][1], port_fall_edge[phase][2], port_fall_edge[phase][3], port_fall_edge[phase][4],
               aclk_fall_rises[phase], aclk_stop_edge[phase]);
    end
    $display("NOTE AXI reset end: ACLK restarts at clk edge %0d, the ready outputs rise at ACLK edge %0d, the first read is answered at ACLK edge %0d and the first write at %0d",
             aclk_restart, ready_rise_edge, first_read_edge, first_write_edge);
    report_case("port_registers_and_edges", errors_before);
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
    // Round 0 asserts both resets together; in round 1 the AXI reset
    // falls six cycles into the core reset (Interface, section 9.3). Both
    // are released together.
    for (int round = 0; round < 2; round++) begin
      drop_window[0] = 1'b1;
      drop_window[1] = 1'b1;
      pipeline_may_drop();
      uncounted_window = 1'b1;
      default_change('0);
      rst_n         = 1'b0;
      if (round == 1) wait_cycles(6);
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
      "bist":       watchdog = 56000;
      "reset_core": watchdog = 20000;
      "reset_axi":  watchdog = 16000;
      "reset_both": watchdog = 8000;
      "bist_reset": watchdog = 32000;
      default:      watchdog = 1000;
    endcase

    // Power-up release orders, spread over the runs
    case (test_name)
      "traffic", "edit", "bist", "reset_axi":         release_order = RELEASE_CORE_FIRST;
      "commands", "default", "bist_reset", "reset_both": release_order = RELEASE_AXI_FIRST;
      default:                                         release_order = RELEASE_TOGETHER;
    endcase
    begin
      string order;
      if ($value$plusargs("release=%s", order)) begin
        case (order)
          "together":   release_order = RELEASE_TOGETHER;
          "core_first": release_order = RELEASE_CORE_FIRST;
          "axi_first":  release_order = RELEASE_AXI_FIRST;
          default:      fail($sformatf("unknown release order %s", order));
        endcase
      end
    end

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
      "bist_reset": test_bist_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
