# ============================================================================
# cts.tcl
# Clock trees, post-tree timing repair and legalization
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
read_db $results/5_place.odb
read_sdc $::env(FLOW_SDC)

source $::env(RC_FILE)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# Tool settings that the later stages keep in the database
if {[file exists $::env(STAGE_HOOKS)/cts.tcl]} {
    source $::env(STAGE_HOOKS)/cts.tcl
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set spare_prefix $::env(SPARE_PREFIX)

# ----------------------------------------------------------------------------
# Grid at the row ends beside macros
# ----------------------------------------------------------------------------
# These straps join the grid once the cells are placed: added with the grid,
# their via stacks steered the placer away from the SRAM channels, and the
# SRAM paths and the tree lost margin (run 13).
source flow/floorplan_settings.tcl
source flow/row_ends.tcl
source flow/row_end_straps.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set tree_skew      50       ;# routing reserve included, 10 ps kept for repair
set tree_root      BUFx24_ASAP7_75t_L
set tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_buffer    BUFx2_ASAP7_75t_L
set setup_margin   5
set hold_margin    10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each SRAM clock pin sits behind its own clock gate, whose clock pin is a
# sink of the register tree. The builder balances the gated branch as a
# whole, so the SRAMs stay on the register tree and need no detaching.
set before_tree [dict create]
foreach inst [$block getInsts] {
    dict set before_tree [$inst getName] 1
}

# A flip-flop or clock gate marked dont_touch can stop the tree builder, so
# the spare ones are free while it runs and held again as soon as it ends.
set spare_clocked {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} {
        continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend spare_clocked $inst
            break
        }
    }
}
foreach inst $spare_clocked {
    $inst setDoNotTouch 0
}

clock_tree_synthesis \
    -root_buf  $tree_root \
    -buf_list  $tree_buffers \
    -max_skew  $tree_skew

foreach inst $spare_clocked {
    $inst setDoNotTouch 1
}
puts "cts: [llength $spare_clocked] spare flip-flops and clock gates free while the tree was built"

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parser input registers' clock
# ----------------------------------------------------------------------------
# The parser inputs count their hold from the mean clock arrival, and the
# window registers sit on the latest leaves of the tree, 13 ps after the
# mean at FF on release 1.1, so each input needed about five hold cells.
# Their leaves hang from a buffer that drives no other leaf, and its wire
# sets their delay: a larger size gained nothing (run 23). That buffer is
# moved one level up the tree, onto the input net of the buffer that drove
# it, which takes one buffer's delay off every window register.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set window_leaves [dict create]
set spares_left_out 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares_left_out
        continue
    }
    if {[string match *u_ingress.window* [$inst getName]]} {
        set leaf [net_driver [[$inst findITerm CLK] getNet]]
        dict set window_leaves [$leaf getName] $leaf
    }
}
set window_heads [dict create]
dict for {name leaf} $window_leaves {
    set head [net_driver [[$leaf findITerm A] getNet]]
    if {$head eq "NULL" || ![string match BUF* [[$head getMaster] getName]]} {
        continue
    }
    set only_window_leaves 1
    foreach iterm [[[$head findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $window_leaves [[$iterm getInst] getName]]} {
            set only_window_leaves 0
        }
    }
    if {$only_window_leaves} {
        dict set window_heads [$head getName] $head
    }
}
set lifted_clock_buffers {}
dict for {name head} $window_heads {
    set above [net_driver [[$head findITerm A] getNet]]
    if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
        continue
    }
    set input [$head findITerm A]
    $input disconnect
    $input connect [[$above findITerm A] getNet]
    lappend lifted_clock_buffers $name
}
puts "cts: [llength $lifted_clock_buffers] clock buffers above the window registers moved up one level,\
      $spares_left_out spares left out"

# ----------------------------------------------------------------------------
# Large clock buffers off the row ends beside macros
# ----------------------------------------------------------------------------
# A large clock buffer at a row end beside a macro drew its current along
# the thin rails and made the worst static drop of each rail. The tree's
# large buffers move out of a band at those row ends, and padding keeps
# their neighbours a few sites away, before timing repair sees them.
set clock_band      2.16     ;# um kept free at row ends beside macros
set clock_padding   2        ;# sites on each side of a large clock buffer
set large_buffers   {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}

set dbu  [$block getDbUnitsPerMicron]
set band [expr {round($clock_band * $dbu)}]
set row_ends [macro_row_ends $block $macro_halo_x $macro_halo_y]
set large_clock_buffers {}
set moved_clock_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before_tree [$inst getName]] ||
        [[$inst getMaster] getName] ni $large_buffers} {
        continue
    }
    lappend large_clock_buffers [$inst getName]
    set box [$inst getBBox]
    set x   [$box xMin]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach entry $row_ends {
        lassign $entry macro side end into low high
        if {$y < $low || $y > $high} {
            continue
        }
        if {$into < 0 && $x + $width > $end - $band && $x < $end} {
            set x [expr {$end - $band - $width}]
        } elseif {$into > 0 && $x < $end + $band && $x + $width > $end} {
            set x [expr {$end + $band}]
        }
    }
    if {$x != [$box xMin]} {
        $inst setLocation $x [$box yMin]
        incr moved_clock_buffers
    }
}
set_placement_padding -instances [get_cells $large_clock_buffers] \
    -left $clock_padding -right $clock_padding

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read once the tree stands.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew                           > $reports/6_cts_skew.rpt
report_clock_latency                       >> $reports/6_cts_skew.rpt
report_worst_slack -max -digits 1           > $reports/6_cts_before_repair.rpt
report_tns -digits 1                       >> $reports/6_cts_before_repair.rpt
report_worst_slack -min -digits 1          >> $reports/6_cts_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# SRAM clock arrivals
# ----------------------------------------------------------------------------
# Each SRAM's clock gate is a sink of the register tree, and the builder
# leaves the SRAM clock pins up to 90 ps apart. A lookup leg runs from one
# SRAM's read data to the next SRAM's gate enable, address or enable, so an
# SRAM clocked early loses that much on its inputs. Where an SRAM's inputs
# have less slack than its outputs, buffers ahead of its gate's clock pin
# move both by half the difference. No SRAM clock pin moves later than the
# earliest sink of the tree plus the tree's own skew target less 5 ps, so
# that the moves stay inside the 60 ps skew limit: in run 35 they took the
# action banks 56 ps later and the routed skew to 75.7 ps.
set skew_buffer  BUFx4_ASAP7_75t_L
set skew_step    5.0        ;# ps, least move worth a buffer
set skew_limit   80.0       ;# ps, most added to one SRAM
set skew_window  [expr {$tree_skew - 5.0}]

# The ACLK divider register, clocked at the root, is no sink of the tree,
# and the spare flip-flops' clocks are tied.
set earliest_sink Inf
set spares_left_out 0
foreach pin [all_registers -clock_pins] {
    if {[string match $spare_prefix* [get_full_name [$pin instance]]]} {
        incr spares_left_out
        continue
    }
    if {[string match *aclk_divider* [get_full_name [$pin instance]]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $earliest_sink} {
        set earliest_sink $arrival
    }
}
set latest_allowed [expr {$earliest_sink + $skew_window}]
puts "cts: earliest clock sink [format %.1f $earliest_sink] ps, SRAM clock pins held to [format %.1f $latest_allowed] ps,\
      $spares_left_out spare clock pins left out"

proc worst_pin_slack {pins} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set skew_buffers 0
set skew_file [open $reports/6_cts_sram_skew.rpt w]
puts $skew_file [format "%-58s %8s %8s %8s %8s" sram inputs outputs moved buffers]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name    [$inst getName]
    set gate    ""
    set net     [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 4 && $gate eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate $driver
            } else {
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    if {$gate eq ""} {
        error "cts: no clock gate found ahead of $name"
    }

    set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs  [concat $inputs [get_pins [$gate getName]/ENA]]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set clock   [get_pins $name/clk]
    set input_slack  [worst_pin_slack $inputs]
    set output_slack [worst_pin_slack $outputs]
    set start  [get_property $clock arrival_max_rise]
    set wanted [expr {min($skew_limit, ($output_slack - $input_slack) / 2, $latest_allowed - $start)}]
    set moved  0.0
    set added  0
    while {$input_slack < 0 && $wanted - $moved >= $skew_step && $added < 8} {
        insert_buffer -buffer_cell $skew_buffer -load_pins [$gate getName]/CLK \
            -buffer_name sram_skew -net_name sram_skew
        estimate_parasitics -placement
        set moved [expr {[get_property $clock arrival_max_rise] - $start}]
        incr added
        incr skew_buffers
    }

    # A buffer that took the pin past the window comes out again.
    if {$added > 0 && [get_property $clock arrival_max_rise] > $latest_allowed} {
        set gate_pin  [$gate findITerm CLK]
        set late_net  [$gate_pin getNet]
        set buffer    [[$late_net getFirstOutput] getInst]
        set early_net [[$buffer findITerm A] getNet]
        $gate_pin disconnect
        $gate_pin connect $early_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $late_net
        estimate_parasitics -placement
        set moved [expr {[get_property $clock arrival_max_rise] - $start}]
        incr added -1
        incr skew_buffers -1
    }
    puts $skew_file [format "%-58s %8.1f %8.1f %8.1f %8d" $name $input_slack $output_slack $moved $added]
}
close $skew_file
if {$skew_buffers > 0} {
    repair_timing -setup -setup_margin $setup_margin
}

# The lookup legs into cycles 3 and 4 reach the SRAM address and enable pins
# behind the access select. Those nets are held, so that hold repair pads
# the executor and BIST legs ahead of the select.
set sram_pins    {}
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
            lappend sram_pins [$inst getName]/$pin
            lappend held_nets [[$iterm getNet] getName]
        }
    }
}
set held_nets [lsort -unique $held_nets]
set_dont_touch [get_nets $held_nets]

set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
source flow/hold_repair.tcl
repair_hold_in_two_passes $block $hold_margin

# Hold repair does not pad a data pin that hangs on a clock net, such as the
# scan input behind the ACLK divider. A buffer at each pin still failing
# gives it a net of its own, and a second round pads that.
set fallback_cells 0
set spares_left_out 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port] || [dict exists $sram_masters [get_property [$pin instance] ref_name]]} {
        continue
    }
    if {[string match $spare_prefix* [get_full_name [$pin instance]]]} {
        incr spares_left_out
        continue
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_full_name $pin] \
        -buffer_name hold_fallback -net_name hold_fallback
    incr fallback_cells
}
puts "cts: $fallback_cells hold fallback buffers, $spares_left_out spares left out"
if {$fallback_cells > 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}
unset_dont_touch [get_nets $held_nets]

# ----------------------------------------------------------------------------
# Hold cells on the cycle 3 and 4 lookup legs
# ----------------------------------------------------------------------------
# The worst setup path into an SRAM address or enable pin that starts at
# another SRAM is a lookup leg of cycle 3 or 4, which must carry no cell
# that hold repair added.
set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        dict set hold_cells [$inst getName] 1
    }
}

set lookup_leg_cells {}
set file [open $reports/6_cts_lookup_legs.rpt w]
foreach path_end [find_timing_paths -to [get_pins $sram_pins] -path_delay max \
                      -endpoint_path_count 1 -group_path_count [llength $sram_pins]] {
    set start [get_property $path_end startpoint]
    if {![dict exists $sram_masters [get_property [$start instance] ref_name]]} {
        continue
    }
    set endpoint [get_full_name [$path_end pin]]
    puts $file [format "%-72s %8s" $endpoint [sta::format_time [$path_end slack] 1]]
    foreach pin [[$path_end path] pins] {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $hold_cells $cell] && $cell ni $lookup_leg_cells} {
            puts $file "    hold cell $cell"
            lappend lookup_leg_cells $cell
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary $reports/6_cts_summary.rpt
set file [open $summary w]
puts $file "cells before      $cells_before"
puts $file "cells after       [llength [$block getInsts]]"
puts $file "hold cells        [dict size $hold_cells]"
puts $file "fallback buffers  $fallback_cells"
puts $file "SRAM skew buffers $skew_buffers"
puts $file "large clock bufs  [llength $large_clock_buffers], $moved_clock_buffers moved off row ends"
puts $file "window clock bufs [llength $lifted_clock_buffers] moved up one level"
puts $file "on lookup legs    [llength $lookup_leg_cells]"
puts $file "scan_en port load [llength [[[$block findBTerm scan_en] getNet] getITerms]]"
close $file

report_clock_skew                                        >> $reports/6_cts_skew.rpt
report_worst_slack -max -digits 1                        >> $summary
report_tns -digits 1                                     >> $summary
report_worst_slack -min -digits 1                        >> $summary
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1          > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1          > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/6_cts_limits.rpt

puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/6_cts.odb
write_def $results/6_cts.def

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage cts
source flow/spare_report.tcl
