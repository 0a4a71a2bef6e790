# ============================================================================
# ttu_shift.sdc
# Scan shift and capture at 200 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period 5000.0

create_clock -name clk -period $period [get_ports clk]

create_generated_clock -name aclk_out -source [get_ports clk] -divide_by 1 \
    [get_ports aclk_out]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The test clock mux feeds clk to the register port, so ACLK and core
# registers share one clock. scan_en stays free, so shift paths and capture
# paths, those between the two domains included, are timed alike.
set_case_analysis 1 [get_ports test_mode]

source constraints/ttu_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# parser, west edge
set_input_delay  {*}$core_clock -max [expr {0.65 * $period}] $parser_inputs
set_input_delay  {*}$core_clock -min 0                       $parser_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $period}] $parser_outputs
set_output_delay {*}$core_clock -min 0                       $parser_outputs

# downstream, east edge
set_output_delay {*}$core_clock -max [expr {0.45 * $period}] $downstream_outputs
set_output_delay {*}$core_clock -min 0                       $downstream_outputs

# register port, south edge
set_input_delay  {*}$core_clock -max [expr {0.40 * $period}] $register_inputs
set_input_delay  {*}$core_clock -min 0                       $register_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $period}] $register_outputs
set_output_delay {*}$core_clock -min 0                       $register_outputs

# test pins, south edge
set_input_delay  {*}$core_clock -max 530 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 530 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs
