// ============================================================================
// ttu_clock_reset.sv
// ACLK divider, test clock mux and reset synchronizers
// ============================================================================

module ttu_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic test_mode,
  output logic aclk,
  output logic aclk_out,
  output logic core_reset,
  output logic port_reset,
  output logic port_quiet
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic axi_reset;

  ttu_sync u_sync_core (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_reset)
  );

  ttu_sync u_sync_axi (
    .clk (clk),
    .d   (~s_axi_aresetn),
    .q   (axi_reset)
  );

  // --------------------------------------------------------------------------
  // ACLK divider
  // --------------------------------------------------------------------------
  // The divider is held only in an AXI reset. ACLK keeps running through a
  // core reset, so the register port can still answer accesses and clear its
  // requests towards the core. The shift register, filled with known ones by
  // the power-up reset, gives the divider a known value in four-state
  // simulation.
  logic [3:0] hold_shift;
  logic       divider_hold;
  logic       aclk_divider;

  always_ff @(posedge clk) begin
    hold_shift <= {hold_shift[2:0], axi_reset};
  end

  assign divider_hold = &hold_shift;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      aclk_divider <= 1'b0;
    end else begin
      aclk_divider <= ~aclk_divider;
    end
  end

  logic divided_clock;

  ttu_clock_buffer u_divider_buffer (
    .clock_in  (aclk_divider),
    .clock_out (divided_clock)
  );

  // Test clock mux
  ttu_clock_mux u_aclk_mux (
    .clock_0 (divided_clock),
    .clock_1 (clk),
    .select  (test_mode),
    .clock   (aclk)
  );

  ttu_clock_buffer u_aclk_out_buffer (
    .clock_in  (aclk),
    .clock_out (aclk_out)
  );

  // --------------------------------------------------------------------------
  // Register port reset
  // --------------------------------------------------------------------------
  // Held for four clk cycles after the divider restarts, so the first two
  // ACLK edges still reset the port.
  //
  // port_reset changes only at clk edges on which ACLK falls. At an edge on
  // which ACLK rises, the hardware's port registers would take its old value
  // and a simulation's, clocked a delta after the divider, its new one.
  // aclk_phase follows the divider on the balanced tree, since the divider's
  // own output is a clock net.
  //
  // port_quiet holds the port's handshake outputs and the default action at
  // their reset values while a port reset that met a core reset lasts. At
  // power-up the divider can be held from the first clk edge, and the port's
  // registers then take their reset only at the first ACLK edges after the
  // restart; port_quiet covers them up to then. In an AXI reset alone it
  // stays 0.
  logic [2:0] release_shift;
  logic       aclk_phase;
  logic       port_reset_next;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      aclk_phase <= 1'b0;
    end else begin
      aclk_phase <= ~aclk_phase;
    end
  end

  assign port_reset_next = axi_reset | divider_hold | (|release_shift);

  always_ff @(posedge clk) begin
    release_shift <= {release_shift[1:0], divider_hold};
    if (aclk_phase | divider_hold) begin
      port_reset <= port_reset_next;
      port_quiet <= port_reset_next & (port_quiet | core_reset);
    end
  end

endmodule
