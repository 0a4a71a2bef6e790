// ============================================================================
// ttu_lane.sv
// One lookup lane with its macros and update executor
// ============================================================================

module ttu_lane
  import ttu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           test_mode,

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  input  logic                           prs_valid,
  input  logic [8*WINDOW_BYTES-1:0]      prs_window,
  input  logic [6:0]                     prs_port,
  input  logic [1:0]                     prs_ntags,
  input  logic [15:0]                    prs_otag,
  input  logic [15:0]                    prs_itag,
  output logic                           prs_bubble_req,

  // --------------------------------------------------------------------------
  // Downstream
  // --------------------------------------------------------------------------
  output logic                           dn_valid,
  output logic [8*OUT_WINDOW_BYTES-1:0]  dn_window,
  output logic [4:0]                     dn_length_delta,
  output logic                           dn_hit,
  output logic                           dn_drop,
  output logic                           dn_mark,

  input  logic [ACTION_BITS-1:0]         default_action,

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------
  input  logic                           head_valid,
  input  logic [COMMAND_BITS-1:0]        head_command,
  input  logic                           pending_many,
  output logic                           lane_done,
  output logic                           lane_error,

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  input  logic                           bist_request,
  input  logic                           bist_running,
  input  logic                           bist_row_enable,
  input  logic                           bist_action_enable,
  input  logic                           bist_write,
  input  logic                           bist_data,
  input  logic [ACTION_ADDRESS_BITS-1:0] bist_address,
  input  logic                           bist_check,
  input  logic                           bist_expect,
  input  logic                           bist_clear,
  output logic [MACROS_PER_LANE-1:0]     bist_fail,

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  output logic                           lane_empty,
  output logic                           executor_idle,
  output logic                           clearing,
  output logic [31:0]                    lookups,
  output logic [31:0]                    hits,
  output logic [31:0]                    drops
);

  // --------------------------------------------------------------------------
  // Reset and lane clock
  // --------------------------------------------------------------------------
  // A local copy of the core reset keeps its fanout inside the lane.
  logic lane_reset;

  always_ff @(posedge clk) begin
    lane_reset <= reset;
  end

  logic accept;
  logic occupied;
  logic in_flight;
  logic lane_clock;

  assign in_flight  = accept | occupied;
  assign lane_empty = ~in_flight;

  ttu_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (in_flight | lane_reset),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic                             hold;
  logic                             drop;
  logic [8*WINDOW_BYTES-1:0]        window;
  logic [1:0]                       ntags;
  logic [1:0]                       filter_lookup;
  logic [1:0][KEY_BITS-1:0]         key;
  logic [1:0][FILTER_HASH_BITS-1:0] filter_a;
  logic [1:0][FILTER_HASH_BITS-1:0] filter_b;
  logic [1:0][BUCKET_HASH_BITS-1:0] bucket_0;
  logic [1:0][BUCKET_HASH_BITS-1:0] bucket_1;

  // Headers are dropped while the executor clears the macros or BIST has
  // asked for them.
  assign hold = clearing | bist_request;

  ttu_ingress u_ingress (
    .clk           (clk),
    .lane_clock    (lane_clock),
    .reset         (lane_reset),
    .prs_valid     (prs_valid),
    .prs_window    (prs_window),
    .prs_port      (prs_port),
    .prs_ntags     (prs_ntags),
    .prs_outer_vid (prs_otag[11:0]),
    .prs_inner_vid (prs_itag[11:0]),
    .hold          (hold),
    .accept        (accept),
    .drop          (drop),
    .window        (window),
    .ntags         (ntags),
    .filter_lookup (filter_lookup),
    .key           (key),
    .filter_a      (filter_a),
    .filter_b      (filter_b),
    .bucket_0      (bucket_0),
    .bucket_1      (bucket_1)
  );

  // --------------------------------------------------------------------------
  // Update executor
  // --------------------------------------------------------------------------
  logic [1:0]                        bucket_lookup;
  logic [1:0]                        action_lookup;
  logic [4*ROW_BITS-1:0]             filter_read_data;
  logic [4*ROW_BITS-1:0]             bucket_read_data;
  logic [MACROS_PER_LANE-1:0]        update_enable;
  logic [MACROS_PER_LANE-1:0]        update_write;
  logic [ROW_ADDRESS_BITS-1:0]       update_filter_address_a;
  logic [ROW_ADDRESS_BITS-1:0]       update_filter_address_b;
  logic [ROW_BITS-1:0]               update_filter_data_a;
  logic [ROW_BITS-1:0]               update_filter_data_b;
  logic [ROW_ADDRESS_BITS-1:0]       update_bucket_address_0;
  logic [ROW_ADDRESS_BITS-1:0]       update_bucket_address_1;
  logic [ROW_BITS-1:0]               update_bucket_data_0;
  logic [ROW_BITS-1:0]               update_bucket_data_1;
  logic [ACTION_ADDRESS_BITS-1:0]    update_action_address;
  logic [ACTION_BITS-1:0]            update_action_data;

  // Action bank busy, one stage after the bucket read
  always_ff @(posedge clk) begin
    if (lane_reset)
      action_lookup <= '0;
    else
      action_lookup <= bucket_lookup;
  end

  ttu_lane_update u_lane_update (
    .clk                     (clk),
    .reset                   (lane_reset),
    .head_valid              (head_valid),
    .head_command            (head_command),
    .pending_many            (pending_many),
    .lane_done               (lane_done),
    .lane_error              (lane_error),
    .executor_idle           (executor_idle),
    .clearing                (clearing),
    .bubble_req              (prs_bubble_req),
    .bist_request            (bist_request),
    .bist_running            (bist_running),
    .lookup_filter_busy      (filter_lookup),
    .lookup_bucket_busy      (bucket_lookup),
    .lookup_action_busy      (action_lookup),
    .filter_read_data        (filter_read_data),
    .bucket_read_data        (bucket_read_data),
    .update_enable           (update_enable),
    .update_write            (update_write),
    .update_filter_address_a (update_filter_address_a),
    .update_filter_address_b (update_filter_address_b),
    .update_filter_data_a    (update_filter_data_a),
    .update_filter_data_b    (update_filter_data_b),
    .update_bucket_address_0 (update_bucket_address_0),
    .update_bucket_address_1 (update_bucket_address_1),
    .update_bucket_data_0    (update_bucket_data_0),
    .update_bucket_data_1    (update_bucket_data_1),
    .update_action_address   (update_action_address),
    .update_action_data      (update_action_data)
  );

  // --------------------------------------------------------------------------
  // Filters, tables and action banks, one set per key type
  // --------------------------------------------------------------------------
  logic [1:0]                                pass;
  logic [1:0]                                compare_enable;
  logic [1:0]                                table_hit;
  logic [1:0][ACTION_ADDRESS_BITS-1:0]       action_address;
  logic [1:0]                                action_enable;
  logic [1:0]                                selected;
  logic [1:0][ACTION_BITS-1:0]               bank_action;

  for (genvar t = 0; t < 2; t++) begin : g_type
    localparam int FILTER_A = MACRO_FILTER_SINGLE_A + 2*t;
    localparam int FILTER_B = MACRO_FILTER_SINGLE_B + 2*t;
    localparam int TABLE_0  = MACRO_TABLE_SINGLE_0 + 2*t;
    localparam int TABLE_1  = MACRO_TABLE_SINGLE_1 + 2*t;
    localparam int ACTION   = MACRO_ACTION_SINGLE + t;

    ttu_filter u_filter (
      .clk              (clk),
      .lane_clock       (lane_clock),
      .reset            (lane_reset),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .filter_lookup    (filter_lookup[t]),
      .filter_a         (filter_a[t]),
      .filter_b         (filter_b[t]),
      .bucket_lookup    (bucket_lookup[t]),
      .pass             (pass[t]),
      .compare_enable   (compare_enable[t]),
      .update_enable_a  (update_enable[FILTER_A]),
      .update_write_a   (update_write[FILTER_A]),
      .update_address_a (update_filter_address_a),
      .update_data_a    (update_filter_data_a),
      .update_enable_b  (update_enable[FILTER_B]),
      .update_write_b   (update_write[FILTER_B]),
      .update_address_b (update_filter_address_b),
      .update_data_b    (update_filter_data_b),
      .read_data_a      (filter_read_data[ROW_BITS*FILTER_A +: ROW_BITS]),
      .read_data_b      (filter_read_data[ROW_BITS*FILTER_B +: ROW_BITS]),
      .bist_enable      (bist_row_enable),
      .bist_write       (bist_write),
      .bist_address     (bist_address[ROW_ADDRESS_BITS-1:0]),
      .bist_data        (bist_data),
      .bist_check       (bist_check),
      .bist_expect      (bist_expect),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[FILTER_B:FILTER_A])
    );

    ttu_table u_table (
      .clk              (clk),
      .lane_clock       (lane_clock),
      .reset            (lane_reset),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .pass             (pass[t]),
      .compare_enable   (compare_enable[t]),
      .key              (key[t]),
      .bucket_0         (bucket_0[t]),
      .bucket_1         (bucket_1[t]),
      .hit              (table_hit[t]),
      .action_address   (action_address[t]),
      .update_enable_0  (update_enable[TABLE_0]),
      .update_write_0   (update_write[TABLE_0]),
      .update_address_0 (update_bucket_address_0),
      .update_data_0    (update_bucket_data_0),
      .update_enable_1  (update_enable[TABLE_1]),
      .update_write_1   (update_write[TABLE_1]),
      .update_address_1 (update_bucket_address_1),
      .update_data_1    (update_bucket_data_1),
      .read_data_0      (bucket_read_data[ROW_BITS*(TABLE_0-MACRO_TABLE_SINGLE_0) +: ROW_BITS]),
      .read_data_1      (bucket_read_data[ROW_BITS*(TABLE_1-MACRO_TABLE_SINGLE_0) +: ROW_BITS]),
      .bist_enable      (bist_row_enable),
      .bist_write       (bist_write),
      .bist_address     (bist_address[ROW_ADDRESS_BITS-1:0]),
      .bist_data        (bist_data),
      .bist_check       (bist_check),
      .bist_expect      (bist_expect),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[TABLE_1:TABLE_0])
    );

    ttu_action u_action (
      .clk            (clk),
      .reset          (lane_reset),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .lookup_enable  (action_enable[t]),
      .lookup_address (action_address[t]),
      .selected       (selected[t]),
      .action         (bank_action[t]),
      .update_enable  (update_enable[ACTION]),
      .update_write   (update_write[ACTION]),
      .update_address (update_action_address),
      .update_data    (update_action_data),
      .bist_enable    (bist_action_enable),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[ACTION])
    );
  end

  // --------------------------------------------------------------------------
  // Type priority and action register
  // --------------------------------------------------------------------------
  logic                   lookup_hit;
  logic                   action_hit;
  logic [ACTION_BITS-1:0] action;

  ttu_resolve u_resolve (
    .clk            (clk),
    .lane_clock     (lane_clock),
    .reset          (lane_reset),
    .hit            (table_hit),
    .action_enable  (action_enable),
    .selected       (selected),
    .action_single  (bank_action[TYPE_SINGLE]),
    .action_double  (bank_action[TYPE_DOUBLE]),
    .default_action (default_action),
    .lookup_hit     (lookup_hit),
    .action_hit     (action_hit),
    .action         (action)
  );

  // --------------------------------------------------------------------------
  // Header delay and edit
  // --------------------------------------------------------------------------
  logic                      header_valid;
  logic [8*WINDOW_BYTES-1:0] header_window;
  logic [1:0]                header_ntags;

  ttu_delay u_delay (
    .clk           (clk),
    .lane_clock    (lane_clock),
    .reset         (lane_reset),
    .accept        (accept),
    .window        (window),
    .ntags         (ntags),
    .occupied      (occupied),
    .header_valid  (header_valid),
    .header_window (header_window),
    .header_ntags  (header_ntags)
  );

  ttu_edit u_edit (
    .clk             (clk),
    .lane_clock      (lane_clock),
    .reset           (lane_reset),
    .in_valid        (header_valid),
    .in_action       (action),
    .in_hit          (action_hit),
    .in_window       (header_window),
    .in_ntags        (header_ntags),
    .dn_valid        (dn_valid),
    .dn_window       (dn_window),
    .dn_length_delta (dn_length_delta),
    .dn_hit          (dn_hit),
    .dn_drop         (dn_drop),
    .dn_mark         (dn_mark)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  ttu_lane_counters u_counters (
    .clk          (clk),
    .reset        (lane_reset),
    .count_lookup (accept),
    .count_hit    (lookup_hit),
    .count_drop   (drop),
    .lookups      (lookups),
    .hits         (hits),
    .drops        (drops)
  );

endmodule
