// ============================================================================
// ttu_port_quiet_check.sv
// The timing exception on port_quiet's paths to the handshake outputs
// ============================================================================
// The constraints drop the setup check from port_quiet to the five
// handshake outputs (specification, section 11). At every clk edge at which
// port_quiet changes, s_axi_aresetn must be 0, or divider_hold 1, or the
// outputs 0 just before and just after the edge. The check fails unless it
// judged a rise and a fall on the outputs, so it cannot pass vacuously.

module ttu_port_quiet_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.6667;

  wire       clk           = ttu_power_up_tb.clk;
  wire       s_axi_aresetn = ttu_power_up_tb.s_axi_aresetn;
  wire       port_quiet    = ttu_power_up_tb.dut.u_clock_reset.port_quiet;
  wire       divider_hold  = ttu_power_up_tb.dut.u_clock_reset.divider_hold;
  wire [4:0] handshake     = {ttu_power_up_tb.s_axi_rvalid, ttu_power_up_tb.s_axi_bvalid, ttu_power_up_tb.s_axi_arready,
                              ttu_power_up_tb.s_axi_wready, ttu_power_up_tb.s_axi_awready};

  logic       quiet_before;
  logic       aresetn_before;
  logic       hold_before;
  logic [4:0] handshake_before;

  int rises          = 0;
  int falls          = 0;
  int in_axi_reset   = 0;
  int divider_held   = 0;
  int outputs_judged = 0;
  int rises_judged   = 0;
  int failures       = 0;

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    quiet_before     = port_quiet;
    aresetn_before   = s_axi_aresetn;
    hold_before      = divider_hold;
    handshake_before = handshake;
  end

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (port_quiet !== quiet_before && ttu_power_up_tb.cycle > 1) begin
      if (port_quiet === 1'b1) rises++;
      else falls++;
      if (aresetn_before === 1'b0) begin
        in_axi_reset++;
      end
      else if (hold_before === 1'b1) begin
        divider_held++;
      end
      else begin
        outputs_judged++;
        if (port_quiet === 1'b1) rises_judged++;
        if (handshake_before !== 5'b0 || handshake !== 5'b0) begin
          failures++;
          ttu_power_up_tb.fail($sformatf("port_quiet %b -> %b with s_axi_aresetn 1 and divider_hold %b: handshake outputs %b before the edge, %b after it",
                                         quiet_before, port_quiet, hold_before, handshake_before, handshake));
        end
      end
    end
  end

  final begin
    $display("QUIET port_quiet rose %0d and fell %0d times: %0d with s_axi_aresetn at 0, %0d with divider_hold at 1, %0d judged on the outputs (%0d rises), %0d failed",
             rises, falls, in_axi_reset, divider_held, outputs_judged, rises_judged, failures);
    if (failures == 0 && rises_judged > 0 && outputs_judged > rises_judged) $display("QUIET PASS");
    else $display("QUIET FAIL");
  end

endmodule

bind ttu_power_up_tb ttu_port_quiet_check u_port_quiet_check ();
