# ============================================================================
# path_classes.tcl
# Worst path of each path class, one timer session
# ============================================================================

set results $::env(RESULTS_DIR)
set mode    $::env(CLASS_MODE)
set corners $::env(CLASS_CORNERS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set slow_libraries [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast_libraries [concat $::env(FAST_LIB_FILES) $::env(RVT_FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}

# A session of the layout flow loads both corners and reads output budgets
# as its stages read them. A session of sign-off loads one corner.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach lib $slow_libraries {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libraries {
        read_liberty -corner fast $lib
    }
    read_db $results/final.odb
    foreach corner $corners {
        read_spef -corner $corner $results/final.spef
    }
    source flow/output_budgets.tcl
} else {
    foreach lib [expr {$corners eq "slow" ? $slow_libraries : $fast_libraries}] {
        read_liberty $lib
    }
    read_def $results/final.def
    read_spef $results/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/ttu_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------
# Cycle 3 starts at the filter banks and cycle 4 at the table subtables. The
# executor rows end at the SRAMs' write data.
set classes [list \
    cycle_3            from [get_cells *u_filter.*u_ram] \
    cycle_4            from [get_cells *u_table.*u_ram] \
    executor_rows      to   [get_pins *u_ram/wd_in*] \
    parser_inputs      from $parser_inputs \
    parser_outputs     to   $parser_outputs \
    downstream_outputs to   $downstream_outputs \
    register_inputs    from $register_inputs \
    register_outputs   to   $register_outputs \
    test_inputs        from $test_inputs \
    test_outputs       to   $test_outputs]

foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {class direction objects} $classes {
        if {![llength $objects]} {
            error "path_classes: no objects for $class"
        }
        foreach check {max min} {
            set path [lindex [find_timing_paths -$direction $objects -path_delay $check -group_path_count 1 {*}$scene] 0]
            if {$path eq ""} {
                puts [format "CLASS %-6s %-5s %-19s %-4s %9s" $mode $corner $class $check none]
                continue
            }
            set points [get_property $path points]
            puts [format "CLASS %-6s %-5s %-19s %-4s %9.1f %s %s" $mode $corner $class $check \
                      [get_property $path slack] \
                      [get_full_name [get_property [lindex $points 0] pin]] \
                      [get_full_name [get_property [lindex $points end] pin]]]
        }
    }
}
