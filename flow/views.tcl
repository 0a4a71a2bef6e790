# ============================================================================
# views.tcl
# Hand-off views of ttu for one corner
# ============================================================================

set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set corner  $::env(VIEW_CORNER)

# The fast view must not see the slow corner's delays, which a session with
# both corners gives it, so each corner is written in a session of its own.
switch $corner {
    slow { set libraries [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES)] }
    fast { set libraries $::env(FAST_LIB_FILES) }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $results/final.odb

# The timing model would count the input drive of the slow library into
# every arc, so the constraints are read without it.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $views
write_timing_model -library_name ttu_$corner $views/ttu_$corner.lib
file copy -force $results/final.spef $views/ttu_$corner.spef

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ttu.lef
    write_verilog $views/ttu.v
    write_sdc -no_timestamp $views/ttu.sdc
}
