# ============================================================================
# metal_final.tcl
# Checks and results of the ECO's spliced layout
# ============================================================================

set eco     $::env(ECO_DIR)
set reports $eco/reports

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
read_def $eco/10_spliced.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $reports/10_final_drc.rpt
set antennas [check_antennas -report_file $reports/10_final_antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set file [open $reports/10_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog $eco/final.v

set summary $reports/10_final_summary.rpt
set file [open $summary w]
puts $file "router violations $violations"
puts $file "antenna nets      $antennas"
puts $file "unrouted nets     [llength $open_nets]"
close $file
report_design_area >> $summary
puts [read [open $summary]]

if {$violations || $antennas || [llength $open_nets]} {
    error "metal_final: $violations router violations, $antennas antenna nets, [llength $open_nets] unrouted nets ([lrange $open_nets 0 4])"
}
