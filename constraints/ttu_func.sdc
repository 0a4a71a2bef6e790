# ============================================================================
# ttu_func.sdc
# Functional mode at 1.5 GHz, memory BIST included
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 666.7 [get_ports clk]

# ACLK is defined on the buffer after the divider register, since the tree
# builder stops on a generated clock at a register's own output.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset.u_divider_buffer.u_buffer/Y]

create_generated_clock -name aclk_out -master_clock aclk -divide_by 1 \
    -source [get_pins u_clock_reset.u_divider_buffer.u_buffer/Y] [get_ports aclk_out]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: registers load their D inputs and ACLK comes from the
# divider.
set_case_analysis 0 [get_ports scan_en]

# The test clock mux passes the divided clock to the register port.
set_case_analysis 0 [get_ports test_mode]

source constraints/ttu_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival aclk]

# parser, west edge
set_input_delay  {*}$core_clock -max 435 $parser_inputs
set_input_delay  {*}$core_clock -min 0   $parser_inputs
set_output_delay {*}$core_clock -max 435 $parser_outputs
set_output_delay {*}$core_clock -min 0   $parser_outputs

# downstream, east edge
set_output_delay {*}$core_clock -max 300 $downstream_outputs
set_output_delay {*}$core_clock -min 0   $downstream_outputs

# register port, south edge
set_input_delay  {*}$port_clock -max 530 $register_inputs
set_input_delay  {*}$port_clock -min 0   $register_inputs
set_output_delay {*}$port_clock -max 530 $register_outputs
set_output_delay {*}$port_clock -min 0   $register_outputs

# port_quiet holds the port's handshake outputs at 0 while a port reset that
# met a core reset lasts. It changes only at a clk edge at which those
# outputs are 0 on both sides, or while the divider is held, when the next
# ACLK edge is at least four clk edges away, or while s_axi_aresetn is low,
# when the master takes no transfer. The setup check to the master's next
# ACLK edge is dropped; the hold check stays. The power-up test asserts the
# condition at every change.
set_false_path -setup -from [get_pins u_clock_reset.port_quiet*/CLK] \
    -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# test pins, south edge
set_input_delay  {*}$core_clock -max 530 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 530 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs

# Case analysis holds scan_en at 0, so no scan flip-flop selects SI. The
# kit's SI pins carry a setup check with no condition beside the conditional
# ones, which would time each scan input against the 1.5 GHz clock. The shift
# mode times these paths at the test-pin budget; their hold check stays.
set_false_path -setup -from [get_ports scan_in*]
