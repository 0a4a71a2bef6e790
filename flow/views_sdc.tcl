# ============================================================================
# views_sdc.tcl
# Hand-off constraints of ttu for one mode
# ============================================================================

set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set mode    $::env(VIEW_MODE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the routed tree, so
# the written file names a reference register in place of the procedure.
set ::clock_tree_built 1
read_sdc constraints/ttu_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $views
write_sdc -no_timestamp -digits 4 $views/ttu_$mode.sdc
