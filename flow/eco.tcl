# ============================================================================
# eco.tcl
# Timing repair on the routed design, incremental reroute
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
read_db $results/7_route.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit has one set of extraction rules, so both corners read one file.
read_spef -corner slow $results/7_route.spef
read_spef -corner fast $results/7_route.spef

# The port budgets count from the mean clock arrival, which the extracted
# wires have moved, so the constraints are read again.
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set setup_margin   0
set hold_margin    5
set hold_buffer    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Violations before
# ----------------------------------------------------------------------------
set summary $reports/8_eco_summary.rpt
set file [open $summary w]
puts $file "before"
close $file
report_worst_slack -max -digits 1                        >> $summary
report_tns -digits 1                                     >> $summary
report_worst_slack -min -digits 1                        >> $summary

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded with its master and place, so that only the nets
# of new, resized or moved cells lose their wires.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set sram_masters {}
set held_nets    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict set sram_masters [[$inst getMaster] getName] 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match addr_in* $pin] || $pin eq "ce_in"} {
            lappend held_nets [[$iterm getNet] getName]
        }
    }
}
set held_nets [lsort -unique $held_nets]

global_route -start_incremental

if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

if {$hold_worst < $hold_margin} {
    set_dont_touch [get_nets $held_nets]
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch [get_nets $held_nets]

    # Endpoints that hold repair leaves get one buffer at the pin each.
    set fallback_cells 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                          -group_path_count 200 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[dict exists $sram_masters [get_property [$pin instance] ref_name]]} {
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_full_name $pin] \
            -buffer_name eco_hold -net_name eco_hold
        incr fallback_cells
    }
    puts "eco: $fallback_cells hold buffers placed by hand"
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
    } elseif {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted"

global_route -end_incremental
if {[dict size $touched] > 0} {
    detailed_route \
        -output_drc           $reports/8_eco_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set file [open $summary a]
puts $file "cells changed     [llength $changed]"
puts $file "nets rerouted     [dict size $touched]"
puts $file "after, rerouted nets not yet extracted"
close $file
report_worst_slack -max -digits 1                        >> $summary
report_tns -digits 1                                     >> $summary
report_worst_slack -min -digits 1                        >> $summary

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/8_eco.odb
write_def $results/8_eco.def
