# ============================================================================
# droute.tcl
# Detailed route on the global routing guides
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $results/7_groute.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc           $reports/7_droute_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      64 \
    -verbose              1

set violations 0
if {[file exists $reports/7_droute_drc.rpt]} {
    set file [open $reports/7_droute_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary $reports/7_droute_summary.rpt
set file [open $summary w]
puts $file "router violations $violations"
close $file
check_antennas -report_file $reports/7_droute_antenna.rpt

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/7_route.odb
write_def $results/7_route.def

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage droute
source flow/spare_report.tcl
