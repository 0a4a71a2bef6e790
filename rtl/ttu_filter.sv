// ============================================================================
// ttu_filter.sv
// Counting Bloom filter of one key type
// ============================================================================

module ttu_filter
  import ttu_pkg::*;
(
  input  logic                        clk,
  input  logic                        lane_clock,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        filter_lookup,
  input  logic [FILTER_HASH_BITS-1:0] filter_a,
  input  logic [FILTER_HASH_BITS-1:0] filter_b,
  output logic                        bucket_lookup,
  output logic                        pass,
  output logic                        compare_enable,

  input  logic                        update_enable_a,
  input  logic                        update_write_a,
  input  logic [ROW_ADDRESS_BITS-1:0] update_address_a,
  input  logic [ROW_BITS-1:0]         update_data_a,
  input  logic                        update_enable_b,
  input  logic                        update_write_b,
  input  logic [ROW_ADDRESS_BITS-1:0] update_address_b,
  input  logic [ROW_BITS-1:0]         update_data_b,
  output logic [ROW_BITS-1:0]         read_data_a,
  output logic [ROW_BITS-1:0]         read_data_b,

  input  logic                        bist_enable,
  input  logic                        bist_write,
  input  logic [ROW_ADDRESS_BITS-1:0] bist_address,
  input  logic                        bist_data,
  input  logic                        bist_check,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [1:0]                  bist_fail
);

  localparam int COUNTERS = ROW_BITS / 4;

  logic [ROW_BITS-1:0] lookup_data_a;
  logic [ROW_BITS-1:0] lookup_data_b;

  // --------------------------------------------------------------------------
  // Banks A and B
  // --------------------------------------------------------------------------
  ttu_sram_256x128 u_bank_a (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lookup_enable    (filter_lookup),
    .lookup_address   (filter_a[FILTER_HASH_BITS-1:5]),
    .update_enable    (update_enable_a),
    .update_write     (update_write_a),
    .update_address   (update_address_a),
    .update_data      (update_data_a),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .read_data        (lookup_data_a),
    .update_read_data (read_data_a),
    .bist_fail        (bist_fail[0])
  );

  ttu_sram_256x128 u_bank_b (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lookup_enable    (filter_lookup),
    .lookup_address   (filter_b[FILTER_HASH_BITS-1:5]),
    .update_enable    (update_enable_b),
    .update_write     (update_write_b),
    .update_address   (update_address_b),
    .update_data      (update_data_b),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .read_data        (lookup_data_b),
    .update_read_data (read_data_b),
    .bist_fail        (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Counter select
  // --------------------------------------------------------------------------
  logic [4:0] counter_a;
  logic [4:0] counter_b;

  always_ff @(posedge lane_clock) begin
    counter_a <= filter_a[4:0];
    counter_b <= filter_b[4:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      bucket_lookup <= 1'b0;
    else
      bucket_lookup <= filter_lookup;
  end

  // Each counter is reduced to its nonzero bit before the select, so the
  // read data passes one OR and one AND-OR level on its way to the
  // bucket enables.
  logic [COUNTERS-1:0] select_a;
  logic [COUNTERS-1:0] select_b;
  logic [COUNTERS-1:0] nonzero_a;
  logic [COUNTERS-1:0] nonzero_b;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign select_a[c]  = counter_a == 5'(c);
    assign select_b[c]  = counter_b == 5'(c);
    assign nonzero_a[c] = |lookup_data_a[4*c +: 4];
    assign nonzero_b[c] = |lookup_data_b[4*c +: 4];
  end

  // --------------------------------------------------------------------------
  // Pass decision
  // --------------------------------------------------------------------------
  assign pass = bucket_lookup & |(select_a & nonzero_a) & |(select_b & nonzero_b);

  always_ff @(posedge clk) begin
    if (reset)
      compare_enable <= 1'b0;
    else
      compare_enable <= pass;
  end

endmodule
