// ============================================================================
// small.v
// Two scan flip-flops around a function with a consensus term
// ============================================================================
// y = a & c | b & !c, with the redundant consensus term a & b added. Its
// AND gate stuck at 0 therefore changes nothing. z takes a on both A inputs
// of one AO21, so either of them stuck at 1 changes nothing either.
module atpg_small (clk, test_mode, scan_en, a, b, c, y, z, scan_in, scan_out);
  input        clk;
  input        test_mode;
  input        scan_en;
  input        a;
  input        b;
  input        c;
  output       y;
  output       z;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire c_n, term_ac, term_bc, term_ab, sum, state_0_n, state_1_n, toggle, scan_link;

  INVx1_ASAP7_75t_R  u_c_inverter (.A(c), .Y(c_n));
  AND2x2_ASAP7_75t_R u_term_ac (.A(a), .B(c), .Y(term_ac));
  AND2x2_ASAP7_75t_R u_term_bc (.A(b), .B(c_n), .Y(term_bc));
  AND2x2_ASAP7_75t_R u_consensus (.A(a), .B(b), .Y(term_ab));
  OR3x1_ASAP7_75t_R  u_sum (.A(term_ac), .B(term_bc), .C(term_ab), .Y(sum));
  BUFx2_ASAP7_75t_R  u_output (.A(sum), .Y(y));
  AO21x1_ASAP7_75t_R u_shared (.A1(a), .A2(a), .B(c), .Y(z));

  XOR2xp5_ASAP7_75t_R u_toggle (.A(a), .B(state_1_n), .Y(toggle));

  SDFHx1_ASAP7_75t_R u_state_0 (.CLK(clk), .D(toggle), .SE(scan_en), .SI(scan_in[0]), .QN(state_0_n));
  HB1xp67_ASAP7_75t_R u_hold (.A(state_0_n), .Y(scan_link));
  SDFHx1_ASAP7_75t_R u_state_1 (.CLK(clk), .D(sum), .SE(scan_en), .SI(scan_link), .QN(state_1_n));
  BUFx2_ASAP7_75t_R  u_scan_out (.A(state_1_n), .Y(scan_out[0]));
endmodule
