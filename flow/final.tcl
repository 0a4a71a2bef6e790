# ============================================================================
# final.tcl
# Fill, supply connections, final checks and reports
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(RVT_FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $results/8_vt.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Rows of each threshold voltage take fillers of their own flavour.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(DECAPx(1|2|4|6|10)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
drt::check_drc -output_file $reports/8_final_drc.rpt
set antennas [check_antennas -report_file $reports/8_final_antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set file [open $reports/8_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

set fill_cells 0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        incr fill_cells
    } elseif {![$master isBlock]} {
        incr cells
    }
}

set summary $reports/8_final_summary.rpt
set file [open $summary w]
puts $file "standard cells    $cells"
puts $file "fill and taps     $fill_cells"
puts $file "router violations $violations"
puts $file "antenna nets      $antennas"
close $file

report_design_area                                       >> $summary
report_cell_usage -verbose                               > $reports/8_final_cells.rpt

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The fill and decaps go into the gaps around the fixed spares, which this
# report shows unmoved.
set spare_stage final
source flow/spare_report.tcl
