# ============================================================================
# scan_stitch.tcl
# Stitches the scan flip-flops into chains by location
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

set pool {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {![string match SDFH* $master]} {
        error "scan_stitch: [$inst getName] ($master) takes the falling edge, which needs a lockup latch"
    }
    set box [$inst getBBox]
    lappend pool [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[driving_port [[$inst findITerm D] getNet]] in {rst_n s_axi_aresetn}} {
        lappend first_stages $inst
    }
}
set count [llength $pool]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# In the functional mode the scan ports keep the test pins' 530 ps budget, so
# each chain starts and ends at the flip-flops nearest its pins. A chain never
# ends on a synchronizer's first stage, whose output the crossing check would
# then find at a port.
set heads [dict create]
set tails [dict create]
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [port_centre $block "scan_in\[$chain\]"]
    set scan_out [port_centre $block "scan_out\[$chain\]"]
    dict set heads $chain [take_nearest pool $scan_in]
    dict set tails $chain [take_nearest pool $scan_out $first_stages]
    lappend ports [list $chain [lindex $scan_in 0]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

# The rest are cut by x into one strip a chain with equal counts, and the
# strips go to the chains in the order of their pins. A chain climbs the
# west half of its strip and comes down the east half.
set pool  [lsort -integer -index 1 $pool]
set total [llength $pool]
set strips [dict create]
foreach chain $ports position [lsort -integer [dict keys $heads]] {
    set first [expr {$position * $total / $chains}]
    set last  [expr {($position + 1) * $total / $chains - 1}]
    set strip [lrange $pool $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    dict set strips $chain [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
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

    # The scan output's port buffer moves from the tie cell to the chain.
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
    [$buffer findITerm A] connect $net

    puts [format "scan_stitch: chain %2d, %5d flip-flops" $chain [llength $order]]
}

puts "scan_stitch: $count flip-flops in $chains chains, [llength $first_stages] synchronizer first stages"
