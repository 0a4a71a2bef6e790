# ============================================================================
# synth.tcl
# Synthesis of ttu to the slow-corner LVT cells
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cells come first, since the first Liberty file sets the time unit (ps).
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top ttu $::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock cells stay as instantiated, so that the generated clocks find the
# pins that they name.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_buffer *.u_mux *.u_select_inverter}]

# The read bypass muxes stay one to a branch, which synthesis would join.
set_dont_touch [get_cells -hierarchical {*.u_lookup_mux *.u_update_mux *.u_bypass_inverter}]

# The scan stitch moves each scan output's port buffer from its tie cell to
# the end of a chain.
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $results/1_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                    > $reports/1_synth_results.rpt
report_cell_usage -flat           > $reports/1_synth_cells.rpt
report_estimate -path_count 4     > $reports/1_synth_estimate.rpt
report_checks -path_count 20      > $reports/1_synth_paths.rpt
report_check_types -violators     > $reports/1_synth_limits.rpt

write_netlist $results/1_synth.v
file copy -force $::env(FLOW_SDC) $results/1_synth.sdc
