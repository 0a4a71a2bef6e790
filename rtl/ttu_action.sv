// ============================================================================
// ttu_action.sv
// Action bank of one key type
// ============================================================================

module ttu_action
  import ttu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           test_mode,

  input  logic                           lookup_enable,
  input  logic [ACTION_ADDRESS_BITS-1:0] lookup_address,
  output logic                           selected,
  output logic [ACTION_BITS-1:0]         action,

  input  logic                           update_enable,
  input  logic                           update_write,
  input  logic [ACTION_ADDRESS_BITS-1:0] update_address,
  input  logic [ACTION_BITS-1:0]         update_data,

  input  logic                           bist_enable,
  input  logic                           bist_write,
  input  logic [ACTION_ADDRESS_BITS-1:0] bist_address,
  input  logic                           bist_data,
  input  logic                           bist_check,
  input  logic                           bist_expect,
  input  logic                           bist_clear,
  output logic                           bist_fail
);

  logic [ACTION_BITS-1:0] read_data;

  ttu_sram_2048x39 u_bank (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lookup_enable  (lookup_enable),
    .lookup_address (lookup_address),
    .update_enable  (update_enable),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .read_data      (read_data),
    .bist_fail      (bist_fail)
  );

  // Read select
  always_ff @(posedge clk) begin
    if (reset)
      selected <= 1'b0;
    else
      selected <= lookup_enable;
  end

  assign action = read_data & {ACTION_BITS{selected}};

endmodule
