# ============================================================================
# views.tcl
# Hand-off views of ttu for one mode and corner
# ============================================================================

set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)

# A session with several corners gives the fast view the slow corner's
# clock-to-output and hides hold at the top, so each corner has a session
# of its own.
switch $corner {
    slow    { set libraries [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES)] }
    typical { set libraries $::env(TYPICAL_LIB_FILES) }
    fast    { set libraries [concat $::env(FAST_LIB_FILES) $::env(RVT_FAST_LIB_FILES)] }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}

# The SRAMs have one typical Liberty view, which every corner reads, so the
# SRAM arcs of every view are estimates.
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timing model would count the drive of the input cell into every arc,
# so the mode's constraints are read with set_driving_cell held back.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/ttu_$mode.sdc
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model's setup and hold checks carry the block's derates (5% on cells
# and wires, 10% on the SRAMs), but its delay arcs carry none. The top
# derates this cell's delays as it does every cell's, and not its checks,
# which brings the outputs within a picosecond of flat timing.
file mkdir $views
write_timing_model -library_name ttu_${mode}_$corner -cell_name ttu \
    $views/ttu_${mode}_$corner.lib

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# In func the model writer gives aclk_out, a divided clock, no arc from clk,
# so the top would see ACLK leave the block with no delay. Its arrivals are
# measured over clock slew and load and added in the model's own form, the
# late arcs plain and the early ones under sdf_cond. Like the model's other
# delay arcs, they carry no derate. The loads change the constraints, so the
# parasitics are read again after each load.
if {$mode eq "func"} {
    unset_timing_derate

    set port   [get_ports aclk_out]
    set slews  {0 40 80 160 312.22}
    set loads  {1.44 5.76 23.04 46.08 92.16 184.32}
    set period [get_property [get_clocks clk] period]

    # one row a clock slew, one column a load
    set tables {}
    foreach slew $slews {
        set_input_transition $slew [get_ports clk]
        set row {}
        foreach load $loads {
            set_load $load $port
            read_spef $results/final.spef
            with_output_to_variable arrivals {report_arrival -digits 3 $port}

            # ACLK falls one clk period after it rises.
            if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> rise_early rise_late] ||
                ![regexp {v\) r [-:]+ f ([-0-9.]+):([-0-9.]+)} $arrivals -> fall_early fall_late]} {
                error "views: no arrival of ACLK at aclk_out"
            }
            dict lappend row late,cell_rise        $rise_late
            dict lappend row early,cell_rise       $rise_early
            dict lappend row late,cell_fall        [expr {$fall_late - $period}]
            dict lappend row early,cell_fall       [expr {$fall_early - $period}]
            dict lappend row late,rise_transition  [get_property $port slew_max_rise]
            dict lappend row early,rise_transition [get_property $port slew_min_rise]
            dict lappend row late,fall_transition  [get_property $port slew_max_fall]
            dict lappend row early,fall_transition [get_property $port slew_min_fall]
        }
        dict for {key values} $row {
            dict lappend tables $key "\"[join [lmap value $values {format %.2f $value}] ,]\""
        }
    }

    set arcs {}
    foreach side {early late} {
        lappend arcs "      timing() \{" "        related_pin : \"clk\";" "        timing_type : rising_edge;"
        if {$side eq "early"} {
            lappend arcs "        sdf_cond : \"1'b1\";"
        }
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
            lappend arcs "        $table\(aclk_out_template\) \{" \
                         " values([join [dict get $tables $side,$table] ",\\\n "]);" \
                         "        \}"
        }
        lappend arcs "      \}"
    }

    set model $views/ttu_${mode}_$corner.lib
    set file  [open $model]
    set lines [split [read $file] "\n"]
    close $file

    set template [list "  lu_table_template(aclk_out_template) \{" \
                       "    variable_1 : input_net_transition;" \
                       "    variable_2 : total_output_net_capacitance;" \
                       "    index_1(\"[join $slews ,]\");" \
                       "    index_2(\"[join $loads ,]\");" \
                       "  \}"]
    set cell [lsearch -regexp $lines {^  cell ?\("?ttu"?\)}]
    set pin  [lsearch -regexp $lines {^    pin ?\("?aclk_out"?\)}]
    set end  [lsearch -start $pin -exact $lines "    \}"]
    if {$cell < 0 || $pin < 0 || $end < 0} {
        error "views: no pin aclk_out in $model"
    }
    if {[lsearch -glob [lrange $lines $pin $end] "*timing()*"] >= 0} {
        error "views: aclk_out already has an arc in $model"
    }
    set lines [concat [lrange $lines 0 $cell-1] $template [lrange $lines $cell $end-1] \
                      $arcs [lrange $lines $end end]]

    set file [open $model w]
    puts -nonewline $file [join $lines "\n"]
    close $file
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/ttu_abstract.lef
    source flow/views_lef.tcl
    write_verilog $views/ttu.v
}
