# ============================================================================
# scan_stitch.tcl
# Stitches the scan flip-flops into chains by location and clock leaf
# ============================================================================

set block  [ord::get_db_block]
set chains 16

# ----------------------------------------------------------------------------
# Scan flip-flops and reset synchronizers
# ----------------------------------------------------------------------------
# Returns the input port that drives a net through buffers and inverters
# alone, or an empty string.
proc driving_port {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Returns the centre of a port's first pin shape.
proc port_centre {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tells whether a flip-flop's clock comes through the register port's clock
# mux, following buffers, inverters and clock gates up the tree.
proc on_port_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match u_clock_reset.u_aclk_mux* [$driver getName]]} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# Removes from the pool, and returns, the flip-flop nearest a point,
# leaving out those named in skip.
proc take_nearest {pool_name point {skip {}}} {
    upvar $pool_name pool
    lassign $point px py
    set best     -1
    set distance Inf
    set index    0
    foreach entry $pool {
        lassign $entry inst x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$d < $distance && $inst ni $skip} {
            set best     $index
            set distance $d
        }
        incr index
    }
    set inst [lindex $pool $best 0]
    set pool [lreplace $pool $best $best]
    return $inst
}

# Removes from the pool, and returns, the flip-flop among the count nearest
# a point whose clock arrival lies nearest the given one, leaving out those
# named in skip.
proc take_nearest_on_time {pool_name point arrival count {skip {}}} {
    upvar $pool_name pool
    lassign $point px py
    set ranked {}
    set index  0
    foreach entry $pool {
        lassign $entry inst x y
        if {$inst ni $skip} {
            lappend ranked [list $index [expr {abs($x - $px) + abs($y - $py)}]]
        }
        incr index
    }
    set best   -1
    set offset Inf
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] {
        set index [lindex $candidate 0]
        set pin   [get_pins [[lindex $pool $index 0] getName]/CLK]
        set gap   [expr {abs([get_property $pin arrival_max_rise] - $arrival)}]
        if {$gap < $offset} {
            set best   $index
            set offset $gap
        }
    }
    set inst [lindex $pool $best 0]
    set pool [lreplace $pool $best $best]
    return $inst
}

# Once the clock tree stands, the chains are stitched again in the order of
# the tree's leaves, so that a link joins flip-flops on one leaf where it
# can and needs no hold cells. The earlier chains' scan inputs are freed.
set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Spare scan flip-flops stay on no chain: their clock is tied.
set pool {}
set first_stages {}
set port_clocked {}
set groups [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {![string match SDFH* $master]} {
        error "scan_stitch: [$inst getName] ($master) takes the falling edge, which needs a lockup latch"
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [expr {$by_leaf ? [[[$inst findITerm CLK] getNet] getName] : [$inst getName]}]
    dict lappend groups $leaf [list $x $y]
    lappend pool [list $inst $x $y $leaf]
    if {[driving_port [[$inst findITerm D] getNet]] in {rst_n s_axi_aresetn}} {
        lappend first_stages $inst
    }
    if {[on_port_clock $inst]} {
        lappend port_clocked $inst
    }
}
set count [llength $pool]
puts "scan_stitch: $spare_flops spare scan flip-flops left out"
if {[llength $port_clocked] == 0} {
    error "scan_stitch: no flip-flop found on the register port clock"
}

# Each flip-flop is sorted by the centre of its leaf's flip-flops, and by
# its own place within the leaf.
set centres [dict create]
dict for {leaf points} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set pool [lmap entry $pool {
    lassign $entry inst x y leaf
    lassign [dict get $centres $leaf] leaf_x leaf_y
    list $inst $x $y $leaf $leaf_x $leaf_y
}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The shift mode gives the scan ports the test pins' 530 ps budget, so each
# chain starts and ends at the flip-flops nearest its pins. A chain never
# ends on a synchronizer's first stage, whose output the crossing check would
# then find at a port. Nor does it start or end on a register port flip-flop:
# the scan pins count from the core clock, and ACLK arrives about 70 ps
# later at the fast corner, more than hold padding at one pin can take.
#
# Once the tree stands, each chain ends on the flip-flop, of the eight nearest
# its scan output, whose clock arrives nearest the mean of all flip-flops,
# because the output budget counts from the mean arrival. In run 38 the
# nearest one was clocked 40 ps after it and missed setup at the pin.
if {$by_leaf} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrival_sum 0.0
    foreach entry $pool {
        set arrival_sum [expr {$arrival_sum + [get_property [get_pins [[lindex $entry 0] getName]/CLK] arrival_max_rise]}]
    }
    set mean_arrival [expr {$arrival_sum / [llength $pool]}]
    puts [format "scan_stitch: mean clock arrival %.1f ps over %d flip-flops" $mean_arrival [llength $pool]]
}

set heads [dict create]
set tails [dict create]
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [port_centre $block "scan_in\[$chain\]"]
    set scan_out [port_centre $block "scan_out\[$chain\]"]
    dict set heads $chain [take_nearest pool $scan_in $port_clocked]
    if {$by_leaf} {
        dict set tails $chain [take_nearest_on_time pool $scan_out $mean_arrival 8 [concat $first_stages $port_clocked]]
    } else {
        dict set tails $chain [take_nearest pool $scan_out [concat $first_stages $port_clocked]]
    }
    lappend ports [list $chain [lindex $scan_in 0]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

# The rest are cut by x into one strip a chain with equal counts, and the
# strips go to the chains in the order of their pins. A chain climbs the
# west half of its strip and comes down the east half.
# Tcl's sort keeps the order of equal keys, so the three sorts nest.
set pool  [lsort -integer -index 2 $pool]
set pool  [lsort -dictionary -index 3 $pool]
set pool  [lsort -integer -index 4 $pool]
set total [llength $pool]
set strips [dict create]
foreach chain $ports position [lsort -integer [dict keys $heads]] {
    set first [expr {$position * $total / $chains}]
    set last  [expr {($position + 1) * $total / $chains - 1}]
    set strip [lrange $pool $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -increasing -index 5 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 5 [lrange $strip $half end]]
    dict set strips $chain [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each scan output is the chain's tail AND test_mode, so the outputs stay at
# 0 in functional operation, as the RTL's scan_out does. The gate goes in on
# the first stitch, beside the output's port buffer, and the later stitch
# moves only its chain input.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set test_mode   [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match BUF* $master]} {
        set test_mode [[[$iterm getInst] findITerm Y] getNet]
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set order [concat [dict get $heads $chain] [dict get $strips $chain] [dict get $tails $chain]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net    [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$link"]
            $output connect $net
        }
        incr link
    }

    # The scan output's port buffer moves from the tie cell to the gate.
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer   ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] has no port buffer"
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        set box  [$buffer getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        [$gate findITerm B] connect $test_mode
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm Y] connect $gated
        [$buffer findITerm A] connect $gated
    }
    [$gate findITerm A] connect $net

    puts [format "scan_stitch: chain %2d, %5d flip-flops" $chain [llength $order]]
}

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------
# Buffers that repair put on the earlier chains' links now drive nothing.
set removed 1
set dead    0
set spare_drivers [dict create]
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
            dict set spare_drivers [$inst getName] 1
            continue
        }
        if {[$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        incr dead
    }
}

puts "scan_stitch: $count flip-flops in $chains chains, [llength $first_stages] synchronizer first stages,\
      [llength $port_clocked] on the register port clock"
puts "scan_stitch: [dict size $groups] leaf groups, $dead cells without loads removed,\
      [dict size $spare_drivers] spare buffers and inverters left out"
