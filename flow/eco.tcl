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
set spare_prefix $::env(SPARE_PREFIX)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set setup_margin      12
set sizing_margin     20
set hold_margin       7
set hold_buffer       BUFx2_ASAP7_75t_L
set scan_hold_margin  8
set shift_sdc         constraints/ttu_shift.sdc
set scan_pad_buffers  {
  BUFx2_ASAP7_75t_SL  BUFx3_ASAP7_75t_SL  BUFx4f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_SL
  BUFx3_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
}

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

# ----------------------------------------------------------------------------
# Scan output flip-flops
# ----------------------------------------------------------------------------
# A scan output leaves 136.7 ps from the mean clock arrival for the last
# flip-flop and its port buffer, which the low-threshold twin of the same
# footprint meets. Its wires stay as routed.
set scan_out_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    lappend scan_out_buffers $buffer
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^(SDFH.*_75t_)L$} [$master getName] -> stem]} {
            replace_cell [get_cells [[$iterm getInst] getName]] ${stem}SL
        }
    }
}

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

# Sign-off holds every port register's clock within 5% of the period of the
# mean arrival. The tree builder hung seven parser input registers with a
# filter bank's collar registers on a leaf 33.4 ps ahead of the mean at SS
# in run 38. A leaf buffer that clocks an input port's register more than
# early_port_limit ahead of the mean gets a buffer ahead of it, as the tree
# stage delays an SRAM's clock.
set early_port_limit 28.0
set early_buffer     BUFx4_ASAP7_75t_L
set arrival_sum   0.0
set arrival_count 0
set spare_clocks  0
foreach pin [all_registers -clock_pins] {
    if {[string match $spare_prefix* [get_full_name [$pin instance]]]} {
        incr spare_clocks
        continue
    }
    if {[string match *aclk_divider* [get_full_name [$pin instance]]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set arrival_sum [expr {$arrival_sum + $arrival}]
        incr arrival_count
    }
}
set mean_arrival [expr {$arrival_sum / $arrival_count}]

set early_leaves [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk rst_n s_axi_aresetn}} {
        continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set clock_pin [get_pins [$inst getName]/CLK]
            if {[get_property $clock_pin arrival_max_rise] < $mean_arrival - $early_port_limit} {
                set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
                dict set early_leaves [[$leaf getInst] getName] [$leaf getInst]
            }
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
}
dict for {name leaf} $early_leaves {
    insert_buffer -buffer_cell $early_buffer -load_pins $name/A \
        -buffer_name port_clock -net_name port_clock
}
puts [format "eco: mean clock arrival %.1f ps, %d early port register leaves delayed, %d spare clock pins left out" \
          $mean_arrival [dict size $early_leaves] $spare_clocks]

global_route -start_incremental

# The read bypass nets fan out to a hundred mux pins or more. This timer
# read one at 262 ps of slew where sign-off read 320.7 ps against the
# 320 ps limit (run 38), so repair never saw it. Each net that drives the
# select pins of the bypass muxes takes a buffer for every group of
# bypass_group pins, taken in order up the wrapper's column of muxes.
set bypass_group  24
set bypass_buffer BUFx4f_ASAP7_75t_L
set bypass_nets   [dict create]
foreach inst [$block getInsts] {
    if {![string match {*g_bit*.u_*_mux} [$inst getName]]} {
        continue
    }
    foreach pin {A2 B2} {
        set net [[$inst findITerm $pin] getNet]
        dict set bypass_nets [$net getName] $net
    }
}
set bypass_buffers 0
dict for {name net} $bypass_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    if {[llength $loads] <= $bypass_group} {
        continue
    }
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $bypass_group} {
        set group [lmap load [lrange $loads $first [expr {$first + $bypass_group - 1}]] {lindex $load 0}]
        insert_buffer -buffer_cell $bypass_buffer -load_pins $group \
            -buffer_name bypass_fanout -net_name bypass_fanout
        incr bypass_buffers
    }
}
puts "eco: $bypass_buffers buffers on [dict size $bypass_nets] read bypass select nets"

# The scan output buffers drive the port from the low-threshold set, and the
# repairs leave them so. Until run 41 the flow's timer read a scan output's
# hold 7 to 19 ps worse (run 15) and its setup at least 14 ps worse (run 17)
# than sign-off, and its repairs resized the buffers down to the regular
# set, so that the scan outputs missed setup in the flow's final report
# (run 17).
set scan_out_cells {}
set scan_out_nets  {}
foreach buffer $scan_out_buffers {
    replace_cell [get_cells [$buffer getName]] BUFx3_ASAP7_75t_SL
    lappend scan_out_cells [$buffer getName]
    lappend scan_out_nets  [[[$buffer findITerm Y] getNet] getName]
}
set_dont_touch [get_cells $scan_out_cells]
set_dont_touch [get_nets  $scan_out_nets]

# The clock tree stage padded each scan input for hold on estimated wires,
# and the routed clock of the first flip-flop differs from that estimate at
# each corner. The padding is taken out, and hold repair below sets it again
# on the routed clock.
# Returns the buffers from a scan input to its first flip-flop and that
# flip-flop's scan pin.
proc scan_in_path {block port} {
    set pads {}
    set net  [[$block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            error "eco: $port has [llength $loads] loads on [$net getName]"
        }
        set iterm [lindex $loads 0]
        set inst  [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            return [list $pads "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        lappend pads $inst
        set net [[$inst findITerm Y] getNet]
    }
}

set scan_in_ports [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]
set scan_in_pads  {}
foreach port $scan_in_ports {
    foreach inst [lindex [scan_in_path $block $port] 0] {
        lappend scan_in_pads [get_cells [$inst getName]]
    }
}
if {[llength $scan_in_pads] > 0} {
    remove_buffers $scan_in_pads
}
puts "eco: [llength $scan_in_pads] hold buffers taken off the scan inputs"

# The scan output swaps above move both setup and hold, so the repairs judge
# the design as it now stands.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------
# Once setup is repaired, cells larger than their load and slack need take
# a smaller size, down to the sizing margin, on the extracted wires. The
# clock network, whose cells set the arrivals that hold was repaired
# against, and the cells held above stay as built. Hold repair follows.
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# A spare keeps its dont_touch, which the clock network loses again below.
set clock_cells {}
set spares_left_out 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares_left_out
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells [$inst getName]
        }
    }
}
set area_before_sizing [cell_area $block]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $held_nets]
repair_timing -recover_power 100 -skip_vt_swap -setup_margin $sizing_margin
unset_dont_touch [get_cells $clock_cells]
unset_dont_touch [get_nets $held_nets]
set area_after_sizing [cell_area $block]
puts [format "eco: cell area %.1f um2 before downsizing, %.1f um2 after" $area_before_sizing $area_after_sizing]
puts "eco: [llength $clock_cells] clock network cells held through downsizing, $spares_left_out spares left out"

# ----------------------------------------------------------------------------
# ACLK divider at the clock root
# ----------------------------------------------------------------------------
# The divider register starts the ACLK tree, which has levels of its own, so
# it is clocked from the root buffer's output (specification, section 7.4).
# The tree builder takes it for an early sink and may give it a leaf of its
# own further down: on the layout of run 28 it sat three levels down, and
# ACLK reached the register port 85 ps after the core's mean arrival at SS.
# Moved in the tree stage, it changed every later repair, and moved ahead of
# the downsizing step, it let that step resize 4,302 cells, whose reroute
# left 59 router violations (run 32). It is moved after the downsizing, so
# that hold repair sees the new ACLK arrival.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set root_loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $root_loads] != 1} {
    error "eco: the clk input drives [llength $root_loads] pins, not the root buffer alone"
}
set root_buffer [[lindex $root_loads 0] getInst]
set root_net    [[$root_buffer findITerm Y] getNet]

set divider       [$block findInst {u_clock_reset.aclk_divider$_DFF_P_}]
set divider_clock [$divider findITerm CLK]
set divider_net   [$divider_clock getNet]
set divider_nets  [list $root_net]
set removed_clock_buffers {}
if {$divider_net ne $root_net} {
    $divider_clock disconnect
    $divider_clock connect $root_net
    while {[llength [$divider_net getITerms]] == 1} {
        set driver [net_driver $divider_net]
        if {$driver eq "NULL" || $driver eq $root_buffer} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        lappend removed_clock_buffers [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $divider_net
        set divider_net $input_net
    }
    lappend divider_nets $divider_net
}
puts "eco: ACLK divider clocked from [$root_buffer getName], clock buffers removed: $removed_clock_buffers"
read_sdc $::env(FLOW_SDC)

set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_worst < $hold_margin} {
    set_dont_touch [get_nets $held_nets]
    source flow/hold_repair.tcl
    repair_hold_in_two_passes $block $hold_margin
    unset_dont_touch [get_nets $held_nets]

    # Hold repair may resize a buffer on a long net into a delay cell, whose
    # weak drive then breaks the slew limit at SS (run 23).
    repair_design

    # Endpoints that hold repair leaves get one buffer at the pin each.
    set fallback_cells 0
    set spares_left_out 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                          -group_path_count 200 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[dict exists $sram_masters [get_property [$pin instance] ref_name]]} {
            continue
        }
        if {[string match $spare_prefix* [get_full_name [$pin instance]]]} {
            incr spares_left_out
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_full_name $pin] \
            -buffer_name eco_hold -net_name eco_hold
        incr fallback_cells
    }
    puts "eco: $fallback_cells hold buffers placed by hand, $spares_left_out spares left out"
}
unset_dont_touch [get_cells $scan_out_cells]
unset_dont_touch [get_nets  $scan_out_nets]

# ----------------------------------------------------------------------------
# Parser input hold padding
# ----------------------------------------------------------------------------
# The clock tree stage pads the parser inputs for hold on estimated wires
# with its 10 ps margin, which left them 16 to 22 ps of hold slack at FF on
# the extracted layout. These inputs are the block's tightest setup paths at
# SS, where each BUFx2 of padding costs about 21 ps against 9.5 ps at FF
# (run 14). The largest buffer whose delay the hold slack can spare comes
# off, until none can, so that each input keeps parser_hold_margin at both
# corners. The trim follows the hold repair, which would otherwise pad the
# trimmed inputs again on the estimated wires of their merged nets (run 15).
set parser_hold_margin 7

# Returns the hold buffers from a port to its register and the register's
# pin, or nothing where the port fans out.
proc parser_chain {block port} {
    set chain {}
    set net   [[$block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            return {}
        }
        set iterm [lindex $loads 0]
        set inst  [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [list $chain "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        if {[string match hold* [$inst getName]]} {
            lappend chain $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

proc hold_slack {name} {
    set path_end [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
    return [sta::time_sta_ui [$path_end slack]]
}

proc fast_delay {inst} {
    set delay 0.0
    foreach edge {rise fall} {
        set input  [get_property [get_pins [$inst getName]/A] arrival_min_$edge]
        set output [get_property [get_pins [$inst getName]/Y] arrival_min_$edge]
        set delay  [expr {max($delay, $output - $input)}]
    }
    return $delay
}

set parser_trimmed 0
set parser_ports   0
set parser_pins    {}
foreach bterm [$block getBTerms] {
    if {![string match prs* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set found [parser_chain $block [$bterm getName]]
    if {[llength $found] == 0} {
        continue
    }
    lassign $found chain pin
    set slack [hold_slack $pin]
    set taken 0
    while {1} {
        set best  ""
        set delay 0.0
        foreach inst $chain {
            set trial [fast_delay $inst]
            if {$slack - $trial >= $parser_hold_margin && $trial > $delay} {
                set best  $inst
                set delay $trial
            }
        }
        if {$best eq ""} {
            break
        }
        # A buffer driven by the port itself stays: the repair keeps it as
        # the port's own buffer.
        set name  [$best getName]
        set chain [lsearch -all -inline -not -exact $chain $best]
        remove_buffers [get_cells $name]
        if {[$block findInst $name] eq "NULL"} {
            set slack [hold_slack $pin]
            incr taken
        }
    }
    if {$taken > 0} {
        incr parser_trimmed $taken
        incr parser_ports
        lappend parser_pins $pin
    }
}
puts "eco: $parser_trimmed hold buffers taken off $parser_ports parser inputs"

# ----------------------------------------------------------------------------
# Hold padding on setup paths
# ----------------------------------------------------------------------------
# The tree stage pads hold on estimated wires and clocks, and a later repair
# can hang a setup path on the padded net. In run 38 five BUFx2 that padded a
# bucket row register's write data into an SRAM kept 58 ps of hold at FF and
# cost its filter row paths 110 ps at SS, which missed by 8 ps. Each hold
# buffer on a path that misses setup comes off, largest delay first, while
# every path through it keeps the hold margin at both corners.
proc through_hold_slack {name} {
    set worst Inf
    foreach corner {slow fast} {
        set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] 0]
        if {$path_end ne ""} {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}

set setup_pads [dict create]
set spare_pads [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[string match $spare_prefix* $name]} {
            dict set spare_pads $name 1
            continue
        }
        if {[string match hold* $name] && [get_property $pin direction] eq "output"} {
            dict set setup_pads $name 1
        }
    }
}
set setup_pads_taken 0
foreach name [lsort -command {apply {{a b} {
        expr {[fast_delay [[ord::get_db_block] findInst $b]] < [fast_delay [[ord::get_db_block] findInst $a]] ? -1 : 1}}}} \
        [dict keys $setup_pads]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[through_hold_slack $name] - [fast_delay $inst] >= $hold_margin} {
        remove_buffers [get_cells $name]
        incr setup_pads_taken
    }
}
puts "eco: $setup_pads_taken of [dict size $setup_pads] hold buffers taken off paths that miss setup,\
      [dict size $spare_pads] spares left out"

# Each scan input is then checked alone at both corners and padded further
# at its first flip-flop while it misses. Its hold was decided at the fast
# corner in run 05, but with the pad sized there the typical and slow
# corners missed by under 1 ps, since the input counts from each corner's
# own mean clock arrival. The pads then take the fastest buffers that keep
# the margin, which leaves room for the shift mode's setup. The margin of
# 8 ps allows for the rerouted pads, which read up to 1.5 ps less once
# extracted (run 14).
proc scan_hold_slack {name} {
    set worst Inf
    foreach corner {slow fast} {
        set path_end [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner] 0]
        set worst    [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

set scan_in_cells 0
set scan_in_pins  {}
foreach port $scan_in_ports {
    set name  [lindex [scan_in_path $block $port] 1]
    set slack [scan_hold_slack $name]
    for {set round 0} {$round < 6 && $slack < $scan_hold_margin} {incr round} {
        insert_buffer -buffer_cell $hold_buffer -load_pins $name \
            -buffer_name scan_hold -net_name scan_hold
        incr scan_in_cells
        set slack [scan_hold_slack $name]
    }

    set pads [lindex [scan_in_path $block $port] 0]
    foreach inst $pads {
        set pad    [get_cells [$inst getName]]
        set choice [[$inst getMaster] getName]
        foreach master $scan_pad_buffers {
            replace_cell $pad $master
            set trial [scan_hold_slack $name]
            if {$trial >= $scan_hold_margin && $trial < $slack} {
                set choice $master
                set slack  $trial
            }
        }
        replace_cell $pad $choice
    }
    lappend scan_in_pins $name
    puts [format "eco: %-12s %2d pads, hold %5.1f ps" $port [llength $pads] $slack]
}
puts "eco: $scan_in_cells hold buffers added on the scan inputs"

# ----------------------------------------------------------------------------
# Scan links in shift mode
# ----------------------------------------------------------------------------
# In shift mode the test clock mux feeds clk to the register port's tree
# without the divider, so its flip-flops are clocked about 30 ps before the
# core's at the fast corner, where the repair above saw the divided clock. A
# chain link from one of them into a core flip-flop is padded at its SI pin
# while it misses hold under the shift constraints. The functional clocks
# that stay defined reach no register once test_mode selects clk.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

set shift_pins {}
set spares_left_out 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -corner fast \
                      -group_path_count 500 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if {[string match $spare_prefix* $name]} {
        incr spares_left_out
        continue
    }
    if {[string match */SI $name] && [string map {\\ ""} $name] ni [string map {\\ ""} $scan_in_pins]} {
        lappend shift_pins $name
    }
}

set shift_cells 0
foreach name $shift_pins {
    set slack [scan_hold_slack $name]
    for {set round 0} {$round < 4 && $slack < $hold_margin} {incr round} {
        insert_buffer -buffer_cell $hold_buffer -load_pins $name \
            -buffer_name shift_hold -net_name shift_hold
        incr shift_cells
        set slack [scan_hold_slack $name]
    }
    lappend scan_in_pins $name
    puts [format "eco: %-72s shift hold %5.1f ps" $name $slack]
}
puts "eco: $shift_cells hold buffers added on scan links in shift mode, $spares_left_out spares left out"

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
foreach pin $parser_pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    while {$net ne "NULL"} {
        dict set touched [$net getName] $net
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
}
foreach name $scan_in_pins {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    dict set touched [$net getName] $net
}
foreach net $divider_nets {
    dict set touched [$net getName] $net
}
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
puts $file "parser trims      $parser_trimmed buffers on $parser_ports inputs"
puts $file [format "cell area         %.1f um2 before downsizing, %.1f um2 after" $area_before_sizing $area_after_sizing]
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage eco
source flow/spare_report.tcl
