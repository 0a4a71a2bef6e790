// ============================================================================
// ttu_table.sv
// D-left table of one key type
// ============================================================================

module ttu_table
  import ttu_pkg::*;
(
  input  logic                           clk,
  input  logic                           lane_clock,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           test_mode,

  input  logic                           pass,
  input  logic                           compare_enable,
  input  logic [KEY_BITS-1:0]            key,
  input  logic [BUCKET_HASH_BITS-1:0]    bucket_0,
  input  logic [BUCKET_HASH_BITS-1:0]    bucket_1,
  output logic                           hit,
  output logic [ACTION_ADDRESS_BITS-1:0] action_address,

  input  logic                           update_enable_0,
  input  logic                           update_write_0,
  input  logic [ROW_ADDRESS_BITS-1:0]    update_address_0,
  input  logic [ROW_BITS-1:0]            update_data_0,
  input  logic                           update_enable_1,
  input  logic                           update_write_1,
  input  logic [ROW_ADDRESS_BITS-1:0]    update_address_1,
  input  logic [ROW_BITS-1:0]            update_data_1,
  output logic [ROW_BITS-1:0]            read_data_0,
  output logic [ROW_BITS-1:0]            read_data_1,

  input  logic                           bist_enable,
  input  logic                           bist_write,
  input  logic [ROW_ADDRESS_BITS-1:0]    bist_address,
  input  logic                           bist_data,
  input  logic                           bist_check,
  input  logic                           bist_expect,
  input  logic                           bist_clear,
  output logic [1:0]                     bist_fail
);

  localparam int WAYS = ROW_BITS / KEY_BITS;

  logic [ROW_BITS-1:0] lookup_data_0;
  logic [ROW_BITS-1:0] lookup_data_1;

  // --------------------------------------------------------------------------
  // Bucket registers
  // --------------------------------------------------------------------------
  logic [KEY_BITS-1:0]         bucket_key;
  logic [BUCKET_HASH_BITS-1:0] bucket_row_0;
  logic [BUCKET_HASH_BITS-1:0] bucket_row_1;

  always_ff @(posedge lane_clock) begin
    bucket_key   <= key;
    bucket_row_0 <= bucket_0;
    bucket_row_1 <= bucket_1;
  end

  // --------------------------------------------------------------------------
  // Subtables 0 and 1
  // --------------------------------------------------------------------------
  ttu_sram_256x128 #(
    .LOOKUP_BYPASS (1'b0)
  ) u_subtable_0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lookup_enable    (pass),
    .lookup_address   (bucket_row_0),
    .update_enable    (update_enable_0),
    .update_write     (update_write_0),
    .update_address   (update_address_0),
    .update_data      (update_data_0),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .read_data        (lookup_data_0),
    .update_read_data (read_data_0),
    .bist_fail        (bist_fail[0])
  );

  ttu_sram_256x128 #(
    .LOOKUP_BYPASS (1'b0)
  ) u_subtable_1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lookup_enable    (pass),
    .lookup_address   (bucket_row_1),
    .update_enable    (update_enable_1),
    .update_write     (update_write_1),
    .update_address   (update_address_1),
    .update_data      (update_data_1),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .read_data        (lookup_data_1),
    .update_read_data (read_data_1),
    .bist_fail        (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Compare registers
  // --------------------------------------------------------------------------
  logic [KEY_BITS-1:0]         compare_key;
  logic [BUCKET_HASH_BITS-1:0] compare_row_0;
  logic [BUCKET_HASH_BITS-1:0] compare_row_1;

  always_ff @(posedge lane_clock) begin
    compare_key   <= bucket_key;
    compare_row_0 <= bucket_row_0;
    compare_row_1 <= bucket_row_1;
  end

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------
  // The registered pass bit gates every compare: a bucket that was not read
  // still shows its last row, which may hold a key deleted since.
  logic [2*WAYS-1:0] match;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign match[w]        = compare_enable & (lookup_data_0[KEY_BITS*w +: KEY_BITS] == compare_key);
    assign match[WAYS + w] = compare_enable & (lookup_data_1[KEY_BITS*w +: KEY_BITS] == compare_key);
  end

  // --------------------------------------------------------------------------
  // In-table priority
  // --------------------------------------------------------------------------
  // Subtable 0 before subtable 1, lower way first
  logic [2*WAYS-1:0] first;

  assign first[0] = match[0];

  for (genvar i = 1; i < 2*WAYS; i++) begin : g_first
    assign first[i] = match[i] & ~|match[i-1:0];
  end

  logic in_subtable_0;
  logic in_subtable_1;

  assign in_subtable_0 = |first[WAYS-1:0];
  assign in_subtable_1 = |first[2*WAYS-1:WAYS];

  assign hit = |match;

  assign action_address[1:0] = {first[2] | first[3] | first[6] | first[7],
                                first[1] | first[3] | first[5] | first[7]};
  assign action_address[2 +: BUCKET_HASH_BITS] = ({BUCKET_HASH_BITS{in_subtable_0}} & compare_row_0)
                                               | ({BUCKET_HASH_BITS{in_subtable_1}} & compare_row_1);
  assign action_address[ACTION_ADDRESS_BITS-1] = in_subtable_1;

endmodule
