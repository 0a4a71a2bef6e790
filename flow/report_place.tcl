# ============================================================================
# report_place.tcl
# Timing, area and utilization of the placed design
# ============================================================================

set reports $::env(REPORTS_DIR)
set summary $reports/5_place_summary.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set cells  0
set flops  0
set slvt   0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}

set file [open $summary w]
puts $file "threads           $::env(THREADS)"
puts $file "standard cells    $cells (taps aside)"
puts $file "scan flip-flops   $flops"
puts $file [format "SLVT cells        %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $file "macros            $macros"
close $file

report_design_area                                       >> $summary
report_worst_slack -max -digits 1                        >> $summary
report_tns -digits 1                                     >> $summary
report_worst_slack -min -digits 1                        >> $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1          > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1          > $reports/5_place_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/5_place_failing.tsv

# ----------------------------------------------------------------------------
# Cells and design rules
# ----------------------------------------------------------------------------
report_cell_usage -verbose                               > $reports/5_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/5_place_limits.rpt

set file [open $summary]
puts [read $file]
close $file
