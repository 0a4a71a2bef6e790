# ============================================================================
# vt_recover.tcl
# SLVT cells back to LVT where setup slack allows
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]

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
read_db $results/8_eco.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The repair stage rerouted some nets, so the layout it wrote was extracted
# again. A swap of flavour keeps every wire.
read_spef -corner slow $results/8_eco.spef
read_spef -corner fast $results/8_eco.spef

# The port budgets count from the mean clock arrival of the extracted
# layout, so the constraints are read again.
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Slack already includes the constraints' uncertainty and derates, so the
# margin is what later repairs may spend on top of them.
set setup_margin 20.0
set batch_size   100
set final_rounds 20

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# Cells as the threshold-voltage check counts them: no macros, fillers,
# decaps or taps.
proc count_flavours {block} {
    set counts [dict create LVT 0 SLVT 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_L$}  { dict incr counts LVT }
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            default          { dict incr counts other }
        }
    }
    return $counts
}

# One path comes back for each path group, so the worst is taken over them.
proc worst_slack {path_delay corner} {
    set slack 1e30
    foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path_end slack])}]
    }
    return $slack
}

# Worst setup slack over every path through any pin of the cell.
proc cell_slack {name} {
    set slack 1e30
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

proc flavour_of {master suffix} {
    return [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_$suffix]
}

# Swapped cells on the worst paths of one kind go back to SLVT. Returns how
# many were reverted.
proc revert_on_paths {path_delay corner slack_limit swapped_name} {
    upvar $swapped_name swapped
    set reverted 0
    foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner \
                          -slack_max $slack_limit -group_path_count 50 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set cell [get_full_name [[get_property $point pin] instance]]
            if {[dict exists $swapped $cell]} {
                replace_cell [get_cells $cell] [dict get $swapped $cell]
                dict unset swapped $cell
                incr reverted
            }
        }
    }
    return $reverted
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
set counts_before [count_flavours $block]
set setup_before  [worst_slack max slow]
set hold_before   [worst_slack min fast]
set tns_before    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Clock gates and the clock mux stay as built, since their delay is part of
# the clock arrival that hold was repaired against.
set candidates {}
set kept       [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
        continue
    }
    set name [$inst getName]

    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        dict set kept $name "clock network"
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict set kept $name "fixed cell"
        continue
    }
    if {[$db findMaster [flavour_of $master L]] eq "NULL"} {
        dict set kept $name "no LVT twin"
        continue
    }

    set slack [cell_slack $name]
    if {$slack < $setup_margin} {
        dict set kept $name ""
        continue
    }
    lappend candidates [list $name $master $slack]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "vt: [llength $candidates] of [dict get $counts_before SLVT] SLVT cells have $setup_margin ps of setup slack"

# ----------------------------------------------------------------------------
# Swap in batches
# ----------------------------------------------------------------------------
# A batch is swapped at once and each of its cells checked afterwards. Cells
# under the margin go back to SLVT, which can only raise the slack of the
# rest, and the batch is checked again until every swap left stands.
set swapped [dict create]
set tried   0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    set trial [dict create]
    foreach candidate $batch {
        lassign $candidate name master
        replace_cell [get_cells $name] [flavour_of $master L]
        dict set trial $name $master
        incr tried
    }

    while {[dict size $trial] > 0} {
        set failed {}
        dict for {name master} $trial {
            if {[cell_slack $name] < $setup_margin} {
                lappend failed $name
            }
        }
        if {[llength $failed] == 0} {
            break
        }
        foreach name $failed {
            replace_cell [get_cells $name] [dict get $trial $name]
            dict unset trial $name
            dict set kept $name ""
        }
    }
    set swapped [dict merge $swapped $trial]
}
puts "vt: [dict size $swapped] of $tried cells swapped to LVT"

# ----------------------------------------------------------------------------
# Whole-design check
# ----------------------------------------------------------------------------
# A swap also changes the input load that a cell puts on its driver, which
# reaches paths that do not pass the cell. Setup at the slow corner must end
# at the margin or no worse than it began, and hold at the fast corner no
# worse than it began.
set setup_limit [expr {min($setup_before, $setup_margin)}]
for {set round 0} {$round < $final_rounds} {incr round} {
    set setup_now [worst_slack max slow]
    set hold_now  [worst_slack min fast]
    set reverted  0
    if {$setup_now < $setup_limit} {
        incr reverted [revert_on_paths max slow $setup_limit swapped]
    }
    if {$hold_now < $hold_before} {
        incr reverted [revert_on_paths min fast $hold_before swapped]
    }
    if {$reverted == 0} {
        break
    }
    puts "vt: $reverted cells reverted on paths under the limits"
}

set counts_after [count_flavours $block]
set setup_after  [worst_slack max slow]
set hold_after   [worst_slack min fast]
set tns_after    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# ----------------------------------------------------------------------------
# Classes of the cells that keep SLVT
# ----------------------------------------------------------------------------
# Each cell is named by the start and end of its worst setup path.
proc pin_class {pin side} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        switch -glob -- $name {
            prs*_bubble_req { return "bubble request" }
            prs*            { return "parser input" }
            dn*             { return "downstream output" }
            s_axi*          { return "register port" }
            scan_out*       { return "scan output" }
            default         { return "test or reset input" }
        }
    }
    set cell [$pin instance]
    set ref  [get_property $cell ref_name]
    if {[string match fakeram* $ref]} {
        return [expr {$side eq "start" ? "SRAM read" : "SRAM input"}]
    }
    if {[string match ICG* $ref]} {
        return "clock gate enable"
    }
    set scopes [lrange [split [get_full_name $cell] .] 0 end-1]
    set lane   [lsearch $scopes u_lane]
    if {$lane >= 0} {
        set unit [lsearch -inline -glob [lrange $scopes [expr {$lane + 1}] end] u_*]
        if {$unit eq ""} {
            return "lane register"
        }
        return "lane [string map {lane_ {}} [string range $unit 2 end]] register"
    }
    set unit [lsearch -inline -glob $scopes u_*]
    if {$unit ne ""} {
        return "[string range $unit 2 end] register"
    }
    return "top register"
}

set classes [dict create]
dict for {name reason} $kept {
    if {$reason eq ""} {
        set path_end [lindex [find_timing_paths -through [get_pins $name/*] -path_delay max \
                                  -corner slow -group_path_count 1] 0]
        if {$path_end eq ""} {
            set reason "no setup path"
        } else {
            set reason "[pin_class [get_property $path_end startpoint] start] to [pin_class [get_property $path_end endpoint] end]"
        }
    }
    dict incr classes $reason
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "%6d of %6d  %5.1f%%" [dict get $counts SLVT] $total \
                [expr {100.0 * [dict get $counts SLVT] / $total}]]
}

set summary $reports/8_vt_summary.rpt
set file [open $summary w]
puts $file "setup margin          $setup_margin ps"
puts $file "cells tried           $tried"
puts $file "cells swapped to LVT  [dict size $swapped]"
puts $file "run time              [expr {[clock seconds] - $started}] s"
puts $file ""
puts $file [format "%-24s %-24s %-24s" "" before after]
puts $file [format "%-24s %-24s %-24s" "SLVT cells"          [share $counts_before] [share $counts_after]]
puts $file [format "%-24s %24.1f %24.1f" "worst setup, slow, ps" $setup_before $setup_after]
puts $file [format "%-24s %24.1f %24.1f" "setup TNS, ps"         $tns_before   $tns_after]
puts $file [format "%-24s %24.1f %24.1f" "worst hold, fast, ps"  $hold_before  $hold_after]
puts $file ""
puts $file "Cells that keep SLVT, by the worst setup path through them:"
puts $file [format "%-64s %6s" class cells]
foreach entry [lsort -integer -decreasing -index 1 [lmap {class count} $classes {list $class $count}]] {
    puts $file [format "%-64s %6d" {*}$entry]
}
close $file

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/8_vt.odb
write_def $results/8_vt.def
