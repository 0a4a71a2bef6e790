# ============================================================================
# vt_recover.tcl
# Cells to slower flavours where slack allows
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
foreach lib [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(RVT_FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $results/8_eco.odb

# The RVT cells join the database here.
foreach lef $::env(RVT_LEF_FILES) {
    read_lef $lef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set flow_sdc  $::env(FLOW_SDC)
set mode_sdcs [list func constraints/ttu_func.sdc shift constraints/ttu_shift.sdc]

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
# margin is what later repairs may spend on top of them. A cell is judged by
# the flow's constraints, which time the scan paths at the functional clock
# as well, and the whole design then in each mode.
set setup_margin 20.0
set batch_size   100
set final_rounds 20

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# Cells as the threshold-voltage check counts them: no macros, fillers,
# decaps or taps.
proc count_flavours {block} {
    set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_R$}  { dict incr counts RVT }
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
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$suffix]
}

# Leakage of the whole design at the slow corner, in uW.
proc leakage {} {
    return [expr {1e6 * [lindex [sta::design_power [sta::find_scene slow]] 2]}]
}

# The cells that drive a clock net: tree buffers, clock gates and the clock
# mux, whose delay is part of the clock arrival that hold was repaired
# against.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Swapped cells on the worst paths of one kind go back to their first
# flavour. Returns how many were reverted.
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

# Cells of one flavour with a twin in the other and the margin of setup
# slack, the most slack first. Cells that stay are entered in kept. A spare
# is on no timed path and so passes any margin, but a flavour is a base
# layer that no metal fix can change back.
proc candidates {block from to kept_name} {
    upvar $kept_name kept
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master]
            || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set name [$inst getName]
        if {[string match $::env(SPARE_PREFIX)* $name]} {
            dict set kept $name "spare cell"
            continue
        }
        if {[clock_cell $inst]} {
            dict set kept $name "clock network"
            continue
        }
        if {[$inst isDoNotTouch]} {
            dict set kept $name "fixed cell"
            continue
        }
        if {[[ord::get_db] findMaster [flavour_of $master $to]] eq "NULL"} {
            dict set kept $name "no twin"
            continue
        }
        set slack [cell_slack $name]
        if {$slack < $::setup_margin} {
            dict set kept $name ""
            continue
        }
        lappend found [list $name $master $slack]
    }
    return [lsort -real -decreasing -index 2 $found]
}

# A batch is swapped at once and each of its cells checked afterwards. Cells
# under the margin go back, which can only raise the slack of the rest, and
# the batch is checked again until every swap left stands. Swapped cells
# enter swapped with their first master.
proc swap_in_batches {candidates to swapped_name kept_name} {
    upvar $swapped_name swapped
    upvar $kept_name kept
    set count 0
    for {set first 0} {$first < [llength $candidates]} {incr first $::batch_size} {
        set batch [lrange $candidates $first [expr {$first + $::batch_size - 1}]]
        set trial [dict create]
        foreach candidate $batch {
            lassign $candidate name master
            replace_cell [get_cells $name] [flavour_of $master $to]
            dict set trial $name $master
        }

        while {[dict size $trial] > 0} {
            set failed {}
            dict for {name master} $trial {
                if {[cell_slack $name] < $::setup_margin} {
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
        dict for {name master} $trial {
            if {![dict exists $swapped $name]} {
                dict set swapped $name $master
            }
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
set counts_before  [count_flavours $block]
set leakage_before [leakage]
set setup_before   [worst_slack max slow]
set hold_before    [worst_slack min fast]
set tns_before     [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set mode_before [dict create]
foreach {mode sdc} $mode_sdcs {
    read_sdc $sdc
    dict set mode_before $mode [list [worst_slack max slow] [worst_slack min fast]]
}
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# SLVT to LVT
# ----------------------------------------------------------------------------
set swapped  [dict create]
set kept     [dict create]
set slvt_candidates [candidates $block SL L kept]
set to_lvt [swap_in_batches $slvt_candidates L swapped kept]
puts "vt: $to_lvt of [llength $slvt_candidates] SLVT cells swapped to LVT,\
      [llength [lsearch -all -exact [dict values $kept] "spare cell"]] spares left out"

# ----------------------------------------------------------------------------
# LVT to RVT
# ----------------------------------------------------------------------------
# The cells that SLVT left are judged again as LVT cells. RVT leaks about a
# seventh of LVT at the slow corner and is some 20% slower.
set lvt_kept [dict create]
set lvt_candidates [candidates $block L R lvt_kept]
set to_rvt [swap_in_batches $lvt_candidates R swapped lvt_kept]
puts "vt: $to_rvt of [llength $lvt_candidates] LVT cells swapped to RVT,\
      [llength [lsearch -all -exact [dict values $lvt_kept] "spare cell"]] spares left out"

# ----------------------------------------------------------------------------
# Setup floor
# ----------------------------------------------------------------------------
# The repair stage may leave a path between registers or SRAMs a little
# under 0 ps, as it did into a filter bank's address in run 38 (-1.6 ps
# after the repair, -0.1 ps at the end). The cells of each such path, worst
# first, take their SLVT twin, whose footprint and pins are the same, so
# every wire stays. Port paths are taken too, since the flow's constraints
# read output budgets as sign-off does (run 41); the register port's paths
# read worse here than at sign-off, which can only add swaps. Swaps enter
# swapped, so that the check below can take them back for hold.
set setup_floor 5.0
set floor_swaps 0
set floor_ends  [dict create]
set floor_spares [dict create]
for {set round 0} {$round < 100} {incr round} {
    set target ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_floor \
                          -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set points [get_property $path_end points]
        set end    [get_property [lindex $points end] pin]
        if {[dict exists $floor_ends [get_full_name $end]]} {
            continue
        }
        set target $path_end
        break
    }
    if {$target eq ""} {
        break
    }
    set end_name [get_full_name [get_property [lindex [get_property $target points] end] pin]]
    set swaps 0
    foreach point [get_property $target points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [$pin instance]]
        if {[string match $::env(SPARE_PREFIX)* $cell]} {
            dict set floor_spares $cell 1
            continue
        }
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || [clock_cell $inst] || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L)$} $master]} {
            continue
        }
        set twin [flavour_of $master SL]
        if {[$db findMaster $twin] eq "NULL"} {
            continue
        }
        replace_cell [get_cells $cell] $twin
        if {![dict exists $swapped $cell]} {
            dict set swapped $cell $master
        }
        incr swaps
    }
    incr floor_swaps $swaps
    if {$swaps == 0} {
        dict set floor_ends $end_name 1
    }
}
puts "vt: $floor_swaps cells swapped to SLVT on paths under $setup_floor ps, [dict size $floor_ends] paths left with none to swap,\
      [dict size $floor_spares] spares left out"

# ----------------------------------------------------------------------------
# Whole-design check in each mode
# ----------------------------------------------------------------------------
# A swap also changes the input load that a cell puts on its driver, which
# reaches paths that do not pass the cell. In each mode setup at the slow
# corner must end at the margin or no worse than it began, and hold at the
# fast corner no worse than it began.
foreach {mode sdc} [concat flow $flow_sdc $mode_sdcs] {
    read_sdc $sdc
    if {$mode eq "flow"} {
        set start [list $setup_before $hold_before]
    } else {
        set start [dict get $mode_before $mode]
    }
    set setup_limit [expr {min([lindex $start 0], $setup_margin)}]
    set hold_limit  [lindex $start 1]
    for {set round 0} {$round < $final_rounds} {incr round} {
        set reverted 0
        if {[worst_slack max slow] < $setup_limit} {
            incr reverted [revert_on_paths max slow $setup_limit swapped]
        }
        if {[worst_slack min fast] < $hold_limit} {
            incr reverted [revert_on_paths min fast $hold_limit swapped]
        }
        if {$reverted == 0} {
            break
        }
        puts "vt: $mode, $reverted cells reverted on paths under the limits"
    }
    dict set mode_after $mode [list [worst_slack max slow] [worst_slack min fast]]
}
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Slew and load limits
# ----------------------------------------------------------------------------
# An RVT cell drives a slower edge, and a delay cell that hold repair put on
# a long net can then break the slew limit that the repairs met (run 23).
# Swapped cells at a pin over its limit, or driving one, go back.
proc limit_pins {} {
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# The limits are read in the flow's constraints and again in shift mode,
# where test_mode is 1 and the read bypass nets carry their slew. Slew is
# judged at 95% of the kit's 320 ps, because this timer read a bypass net
# that an RVT buffer drove under the limit where sign-off read 320.7 ps
# (run 38).
set slew_check_limit 304
set limit_reverted 0
foreach limit_sdc [list $flow_sdc constraints/ttu_shift.sdc] {
    read_sdc $limit_sdc
    set_max_transition $slew_check_limit [current_design]
    for {set round 0} {$round < 5} {incr round} {
        set reverted 0
        foreach name [limit_pins] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} {
                set pin [get_pins -quiet $name]
            }
            if {$pin eq ""} {
                error "vt: limit report names $name, which is no pin"
            }
            set cells [list [get_full_name [$pin instance]]]
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                lappend cells [get_full_name [$driver instance]]
            }
            foreach cell $cells {
                if {[dict exists $swapped $cell]} {
                    replace_cell [get_cells $cell] [dict get $swapped $cell]
                    dict unset swapped $cell
                    incr reverted
                }
            }
        }
        if {$reverted == 0} {
            break
        }
        incr limit_reverted $reverted
    }
}
read_sdc $flow_sdc
puts "vt: $limit_reverted cells reverted at pins over their slew or load limit"
set limit_left [llength [limit_pins]]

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
foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
    }
    set name   [$inst getName]
    set reason [expr {[dict exists $kept $name] ? [dict get $kept $name] : ""}]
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
proc share {counts flavour} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "%6d of %6d  %5.1f%%" [dict get $counts $flavour] $total \
                [expr {100.0 * [dict get $counts $flavour] / $total}]]
}

set leakage_after [leakage]

set summary $reports/8_vt_summary.rpt
set file [open $summary w]
puts $file "setup margin          $setup_margin ps"
puts $file "SLVT cells tried      [llength $slvt_candidates]"
puts $file "LVT cells tried       [llength $lvt_candidates]"
puts $file "cells swapped         $to_lvt to LVT, $to_rvt to RVT"
puts $file "cells kept swapped    [dict size $swapped]"
puts $file "limit reverts         $limit_reverted, $limit_left pins over a limit left"
puts $file "run time              [expr {[clock seconds] - $started}] s"
puts $file ""
puts $file "Flavours and timing of the flow's constraints:"
puts $file [format "%-24s %-24s %-24s" "" before after]
foreach flavour {RVT LVT SLVT} {
    puts $file [format "%-24s %-24s %-24s" "$flavour cells" [share $counts_before $flavour] [share $counts_after $flavour]]
}
puts $file [format "%-24s %24.1f %24.1f" "leakage, slow, uW"     $leakage_before $leakage_after]
puts $file [format "%-24s %24.1f %24.1f" "worst setup, slow, ps" $setup_before $setup_after]
puts $file [format "%-24s %24.1f %24.1f" "setup TNS, ps"         $tns_before   $tns_after]
puts $file [format "%-24s %24.1f %24.1f" "worst hold, fast, ps"  $hold_before  $hold_after]
puts $file ""
puts $file "Each mode's constraints:"
foreach mode [dict keys $mode_before] {
    lassign [dict get $mode_before $mode] setup hold
    lassign [dict get $mode_after $mode] setup_now hold_now
    puts $file [format "%-24s %24.1f %24.1f" "$mode setup, slow, ps" $setup $setup_now]
    puts $file [format "%-24s %24.1f %24.1f" "$mode hold, fast, ps"  $hold  $hold_now]
}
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage vt
source flow/spare_report.tcl
