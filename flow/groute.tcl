# ============================================================================
# groute.tcl
# Global route, timing repair on routed estimates, antenna check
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
read_db $results/6_cts.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_FILE)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set setup_margin   5
set hold_margin    10
set slack_floor    -33.3    ;# 5% of the period, the most left for routing

# M8 and M9 carry the supply straps alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# A few M2 tracks are held back for pin access. The pair channel mouths at
# the south edge, where the lane's channel logic meets the register and
# test pins' wires, are the tightest places and need every track of M3
# and above: with 20% of M2 and 10% of M3 held back they overflowed.
#                                    layer   share
set_global_routing_layer_adjustment  M2      0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The congestion report lists the gcell edges that the router flagged, with
# their capacity and usage; an edge overflows where usage exceeds capacity.
# The router can flag an edge below its capacity, which is not counted.
proc overflow_edges {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
                incr count
            }
        }
        close $file
    }
    return $count
}

# The router writes the congestion report only when it flags an edge, so
# an earlier run's report is removed first.
file delete -force $reports/7_groute_congestion.rpt

global_route \
    -congestion_iterations  100 \
    -congestion_report_file $reports/7_groute_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing

# The port budgets count from the mean clock arrival, which the wires just
# estimated have moved, so the constraints are read again.
read_sdc $::env(FLOW_SDC)

report_worst_slack -max -digits 1                        > $reports/7_groute_before_repair.rpt
report_tns -digits 1                                    >> $reports/7_groute_before_repair.rpt
report_worst_slack -min -digits 1                       >> $reports/7_groute_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SRAM address and enable nets stay as they are during hold repair, so
# that hold cells go on the executor and BIST legs ahead of the select.
set held_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match addr_in* $pin] || $pin eq "ce_in"} {
            lappend held_nets [[$iterm getNet] getName]
        }
    }
}
set held_nets [lsort -unique $held_nets]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The parser inputs keep the padding of the clock tree stage here. On the
# global routes they read up to 2,256 more hold cells (run 23), of which the
# routed repair trimmed 638 again on the extracted wires; the routed repair
# pads and trims them on those wires alone.
set_dont_touch [get_nets $held_nets]
source flow/hold_repair.tcl
repair_hold_in_two_passes $block $hold_margin 0
unset_dont_touch [get_nets $held_nets]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion.rpt

# The incremental route runs no congestion iterations, so a few gcell edges
# that the repaired cells crowd can stay over. The whole design is then
# routed again from the repaired placement.
if {[overflow_edges $reports/7_groute_congestion.rpt] > 0} {
    file delete -force $reports/7_groute_congestion.rpt
    global_route \
        -congestion_iterations  100 \
        -congestion_report_file $reports/7_groute_congestion.rpt \
        -allow_congestion \
        -verbose
}

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/7_groute_antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary $reports/7_groute_summary.rpt
set file [open $summary w]
puts $file "cells before      $cells_before"
puts $file "cells after       [llength [$block getInsts]]"
puts $file "antenna nets      $antennas"
close $file

report_worst_slack -max -digits 1                        >> $summary
report_tns -digits 1                                     >> $summary
report_worst_slack -min -digits 1                        >> $summary
report_clock_skew                                        >> $summary
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1          > $reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1          > $reports/7_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/7_groute_limits.rpt

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $results/7_groute.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage groute
source flow/spare_report.tcl

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
set overflow [overflow_edges $reports/7_groute_congestion.rpt]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, see $reports/7_groute_congestion.rpt"
}

# Setup below the floor does not stop the flow, because the ECO stage
# repairs on the routed database, but it is written where the run records
# look for it.
if {$worst < $slack_floor} {
    set file [open $summary a]
    puts $file [format "below floor       setup slack %.1f ps, floor %.1f ps" $worst $slack_floor]
    close $file
    puts "groute: setup slack [format %.1f $worst] ps is below the floor of $slack_floor ps"
}
