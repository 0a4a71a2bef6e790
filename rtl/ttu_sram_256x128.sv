// ============================================================================
// ttu_sram_256x128.sv
// 256x128 SRAM with clock gate, access select and BIST collar
// ============================================================================

module ttu_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         lookup_enable,
  input  logic [7:0]   lookup_address,

  input  logic         update_enable,
  input  logic         update_write,
  input  logic [7:0]   update_address,
  input  logic [127:0] update_data,

  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,

  output logic [127:0] read_data,
  output logic         bist_fail
);

  localparam int WIDTH         = 128;
  localparam int ADDRESS_WIDTH = 8;

  // --------------------------------------------------------------------------
  // Access select
  // --------------------------------------------------------------------------
  // The select is driven by the update and BIST enables only, which come
  // early from registers. The lookup enable is late and reaches ce_in and
  // the gate alone, so hold padding on the other legs stays off its path.
  logic bist_select;
  logic lookup_select;

  assign bist_select   = bist_enable & ~update_enable;
  assign lookup_select = ~bist_enable & ~update_enable;

  logic [ADDRESS_WIDTH-1:0] address;
  logic                     write;
  logic [WIDTH-1:0]         write_data;
  logic                     access;

  assign address    = ({ADDRESS_WIDTH{update_enable}} & update_address)
                    | ({ADDRESS_WIDTH{bist_select}}   & bist_address)
                    | ({ADDRESS_WIDTH{lookup_select}} & lookup_address);
  assign write      = (update_enable & update_write) | (bist_select & bist_write);
  assign write_data = update_enable ? update_data : {WIDTH{bist_data}};
  assign access     = (lookup_enable | update_enable | bist_enable) & ~scan_en;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic ram_clock;

  ttu_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clock (ram_clock)
  );

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clock),
    .ce_in   (access)
  );

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------
  logic check_pending;
  logic expect_value;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (reset)
      check_pending <= 1'b0;
    else
      check_pending <= bist_enable & bist_check;
    expect_value <= bist_expect;
  end

  assign mismatch = |(read_data ^ {WIDTH{expect_value}});

  always_ff @(posedge clk) begin
    if (reset | bist_clear)
      bist_fail <= 1'b0;
    else if (check_pending & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
