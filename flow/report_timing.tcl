# ============================================================================
# report_timing.tcl
# Final timing of one corner in a session of its own
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner  $::env(REPORT_CORNER)

# Each corner is timed alone, as the sign-off command times it.
switch $corner {
    slow { set libraries [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES)] }
    fast { set libraries [concat $::env(FAST_LIB_FILES) $::env(RVT_FAST_LIB_FILES)] }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_def $results/final.def
read_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary $reports/8_final_timing_$corner.rpt
set file [open $summary w]
puts $file "corner $corner, setup then hold"
close $file
report_checks -path_delay max -format slack_only -digits 1  >> $summary
report_checks -path_delay min -format slack_only -digits 1  >> $summary
report_tns -digits 1                                        >> $summary

report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1             > $reports/8_final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1             > $reports/8_final_hold_$corner.rpt

report_clock_skew                                           > $reports/8_final_skew_$corner.rpt
report_clock_latency                                       >> $reports/8_final_skew_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                            > $reports/8_final_limits_$corner.rpt
report_power                                                > $reports/8_final_power_$corner.rpt

puts [read [open $summary]]
