// ============================================================================
// ttu_sram_256x128.sv
// 256x128 SRAM with access select, test logic and BIST collar
// ============================================================================

module ttu_sram_256x128 #(
  parameter bit LOOKUP_BYPASS = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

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
  output logic [127:0] update_read_data,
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

  logic [WIDTH-1:0] ram_data;

  fakeram_256x128 u_ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clock),
    .ce_in   (access)
  );

  // --------------------------------------------------------------------------
  // Read bypass
  // --------------------------------------------------------------------------
  // With the bypass set, each read branch takes the write data in place of
  // the macro's output, which is unknown in a scan capture. The lookup and
  // update branches have a mux each, so that the lookup mux drives only the
  // lookup logic and the collar, not the long wires to the update engine.
  // The muxes are kit cells because synthesis joins equal logic into one.
  // A table subtable's lookup branch has no mux: its compares reach the
  // action bank's address in cycle 4, which the mux's delay would miss.

  // The bypass register is cleared by reset and holds its value, so only a
  // scan load sets it: with test_mode at 1 and no scan load, the capture
  // mode of the register port still reads the macro.
  (* keep *) logic bypass_enable;

  always_ff @(posedge clk) begin
    if (reset)
      bypass_enable <= 1'b0;
    else
      bypass_enable <= bypass_enable;
  end

  logic bypass;
  logic bypass_n;

  assign bypass = test_mode & bypass_enable;

  INVx2_ASAP7_75t_L u_bypass_inverter (
    .A (bypass),
    .Y (bypass_n)
  );

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    if (LOOKUP_BYPASS) begin : g_lookup
      AO22x2_ASAP7_75t_L u_lookup_mux (
        .A1 (ram_data[b]),
        .A2 (bypass_n),
        .B1 (write_data[b]),
        .B2 (bypass),
        .Y  (read_data[b])
      );
    end else begin : g_direct
      assign read_data[b] = ram_data[b];
    end

    AO22x2_ASAP7_75t_L u_update_mux (
      .A1 (ram_data[b]),
      .A2 (bypass_n),
      .B1 (write_data[b]),
      .B2 (bypass),
      .Y  (update_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------
  // The macro's inputs are seen in scan through these registers. Each is
  // held at 0 outside test mode, so that none is a functional endpoint.
  // access is tapped once: it drives ce_in and the clock gate alike.
  localparam int HALF_ADDRESS = ADDRESS_WIDTH / 2;

  (* keep *) logic [3:0] observe;

  always_ff @(posedge clk) begin
    observe[0] <= test_mode & ^address[HALF_ADDRESS-1:0];
    observe[1] <= test_mode & ^address[ADDRESS_WIDTH-1:HALF_ADDRESS];
    observe[2] <= test_mode & access;
    observe[3] <= test_mode & write;
  end

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------
  // Both read branches are compared, in groups of 32 bits that are
  // registered before the fail flag, so that the bypass muxes fit the
  // cycle. A mismatch reaches the flag one cycle later than the read.
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = WIDTH / GROUPS;

  logic check_pending;
  logic expect_value;

  always_ff @(posedge clk) begin
    if (reset)
      check_pending <= 1'b0;
    else
      check_pending <= bist_enable & bist_check;
    expect_value <= bist_expect;
  end

  logic [GROUPS-1:0]   lookup_mismatch;
  logic [GROUPS-1:0]   update_mismatch;
  logic [2*GROUPS-1:0] group_fail;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign lookup_mismatch[g] = |(read_data[GROUP_BITS*g +: GROUP_BITS] ^ {GROUP_BITS{expect_value}});
    assign update_mismatch[g] = |(update_read_data[GROUP_BITS*g +: GROUP_BITS] ^ {GROUP_BITS{expect_value}});
  end

  always_ff @(posedge clk) begin
    if (reset)
      group_fail <= '0;
    else
      group_fail <= {update_mismatch, lookup_mismatch} & {2*GROUPS{check_pending}};
  end

  always_ff @(posedge clk) begin
    if (reset | bist_clear)
      bist_fail <= 1'b0;
    else if (|group_fail)
      bist_fail <= 1'b1;
  end

endmodule
