// ============================================================================
// bypass.v
// One SRAM with two read bypass muxes behind scan flip-flops
// ============================================================================
// The macro's address is tied to 0, so a write and a read in two captures
// meet on one word. Bit 0 writes the wd input; bit 2 always writes 0, so
// its read data are never known 1 and its mux has no write data.
module atpg_bypass (clk, test_mode, scan_en, ce, we, wd, scan_in, scan_out);
  input        clk;
  input        test_mode;
  input        scan_en;
  input        ce;
  input        we;
  input        wd;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire         ce_n, ce_q, we_n, we_q, wd_n, wd_q, hold_n, hold_q;
  wire         bypass, bypass_n, read_0, read_2, read_0_n, read_2_n;
  wire [127:0] read;

  SDFHx1_ASAP7_75t_R \u_wrap.ce$_DFF_P_  (.CLK(clk), .D(ce), .SE(scan_en), .SI(scan_in[0]), .QN(ce_n));
  INVx1_ASAP7_75t_R  u_ce (.A(ce_n), .Y(ce_q));
  SDFHx1_ASAP7_75t_R \u_wrap.we$_DFF_P_  (.CLK(clk), .D(we), .SE(scan_en), .SI(ce_n), .QN(we_n));
  INVx1_ASAP7_75t_R  u_we (.A(we_n), .Y(we_q));
  SDFHx1_ASAP7_75t_R \u_wrap.wd$_DFF_P_  (.CLK(clk), .D(wd), .SE(scan_en), .SI(we_n), .QN(wd_n));
  INVx1_ASAP7_75t_R  u_wd (.A(wd_n), .Y(wd_q));

  SDFHx1_ASAP7_75t_R \u_wrap.bypass_enable$_DFF_P_  (.CLK(clk), .D(hold_q), .SE(scan_en), .SI(wd_n), .QN(hold_n));
  INVx1_ASAP7_75t_R  u_hold (.A(hold_n), .Y(hold_q));
  AND2x2_ASAP7_75t_R u_bypass (.A(test_mode), .B(hold_q), .Y(bypass));
  INVx2_ASAP7_75t_L  \u_wrap.u_bypass_inverter  (.A(bypass), .Y(bypass_n));

  fakeram_256x128 \u_wrap.u_ram  (.rd_out(read), .addr_in(8'b00000000), .we_in(we_q), .clk(clk), .ce_in(ce_q),
    .wd_in({63'b000000000000000000000000000000000000000000000000000000000000000,
            63'b000000000000000000000000000000000000000000000000000000000000000,
            wd_q, wd_q}));

  AO22x2_ASAP7_75t_L \u_wrap.g_bit[0].u_lookup_mux  (.A1(read[0]), .A2(bypass_n), .B1(wd_q), .B2(bypass), .Y(read_0));
  AO22x2_ASAP7_75t_L \u_wrap.g_bit[2].u_lookup_mux  (.A1(read[2]), .A2(bypass_n), .B1(1'b0), .B2(bypass), .Y(read_2));

  SDFHx1_ASAP7_75t_R \u_lookup.row_0$_DFF_P_  (.CLK(clk), .D(read_0), .SE(scan_en), .SI(hold_n), .QN(read_0_n));
  SDFHx1_ASAP7_75t_R \u_lookup.row_2$_DFF_P_  (.CLK(clk), .D(read_2), .SE(scan_en), .SI(read_0_n), .QN(read_2_n));
  BUFx2_ASAP7_75t_R  u_scan_out (.A(read_2_n), .Y(scan_out[0]));
endmodule
