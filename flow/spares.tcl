# ============================================================================
# spares.tcl
# Spare cell clusters on a grid over the floorplan regions
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Every logic cell must lie within spare_bound of the nearest spare of each
# function, and every cell of a cluster stands within spare_spread of the
# cluster's centre. A grid that puts every point of a region within
# spare_reach = 20 - 2 = 18 um of a cluster centre therefore meets the bound.
# A region of width w under 36 um can take one line of pitch 2 x (18 - w/2)
# at most, and any region a staggered grid of pitch 36 um in rows 18 um
# apart. Each region takes the form with fewer points, and each action
# channel a line. Macros are no logic cells: a fix reaches an SRAM at its
# pins, which face the channels.
set spare_bound     20.0      ;# um, Manhattan
set spare_spread     2.0      ;# um, any cell of a cluster from its centre
set spare_reach     [expr {$spare_bound - $spare_spread}]
set cluster_rows    {4 3}     ;# rows a cluster may take, in order of choice
set search_reach    10.0      ;# um, farthest move of a cluster off its point
set coverage_step    0.5      ;# um, sample grid of the coverage check

#   name          master                function
set cluster_cells {
    inverter_x2   INVx2_ASAP7_75t_L     inverter
    inverter_x4   INVx4_ASAP7_75t_L     inverter
    buffer_x2     BUFx2_ASAP7_75t_L     buffer
    buffer_x4     BUFx4_ASAP7_75t_L     buffer
    nand2         NAND2x1_ASAP7_75t_L   nand2
    nor2          NOR2x1_ASAP7_75t_L    nor2
    and2          AND2x2_ASAP7_75t_L    and2
    or2           OR2x2_ASAP7_75t_L     or2
    xor2          XOR2x1_ASAP7_75t_L    xor2
    aoi21         AOI21x1_ASAP7_75t_L   aoi21
    oai21         OAI21x1_ASAP7_75t_L   oai21
    ao22_0        AO22x1_ASAP7_75t_L    ao22
    ao22_1        AO22x1_ASAP7_75t_L    ao22
    scan_flop     SDFHx1_ASAP7_75t_L    scan_flop
    flop          DFFHQNx1_ASAP7_75t_L  flop
    clock_gate    ICGx1_ASAP7_75t_L     clock_gate
}
set tie_cell   tie_low
set tie_master TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Core, rows and macros
# ----------------------------------------------------------------------------
set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set core_x1  [$core xMax]
set core_y1  [$core yMax]
set first_row  [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set row_macros  {}
set bank_macros {}
set macro_area  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box   [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    incr macro_area [expr {[$box dx] * [$box dy]}]
    if {[$box dy] > ($core_y1 - $core_y0) / 2} {
        lappend bank_macros $entry
    } else {
        lappend row_macros $entry
    }
}
set row_macros  [lsort -integer -index 0 $row_macros]
set bank_macros [lsort -integer -index 0 $bank_macros]

set north_row {}
set south_row {}
foreach macro $row_macros {
    lassign $macro x0 y0 x1 y1
    if {$y0 + $y1 > $core_y0 + $core_y1} {
        lappend north_row $macro
    } else {
        lappend south_row $macro
    }
}

# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------
# Region boxes in database units: name, class, box
set band_x1 [tcl::mathfunc::min {*}[lmap macro $bank_macros {lindex $macro 0}]]
set band_y0 [tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 3}]]
set band_y1 [tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 1}]]
set regions [list [list band band [list $core_x0 $band_y0 $band_x1 $band_y1]]]

foreach side {s n} row [list $south_row $north_row] {
    set index 0
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set x0 [lindex $left 2]
        set x1 [lindex $right 0]
        if {$x1 - $x0 < $site_width} {
            continue
        }
        incr index
        if {$side eq "s"} {
            set box [list $x0 $core_y0 $x1 $band_y0]
        } else {
            set box [list $x0 $band_y1 $x1 $core_y1]
        }
        lappend regions [list pair_$side$index "pair channel" $box]
    }
}

set index 0
foreach left [lrange $bank_macros 0 end-1] right [lrange $bank_macros 1 end] {
    set x0 [lindex $left 2]
    set x1 [lindex $right 0]
    if {$x1 - $x0 >= $site_width} {
        incr index
        lappend regions [list action_$index "action channel" [list $x0 $core_y0 $x1 $core_y1]]
    }
}

# A bay lies below each north bank and above each south bank.
set index 0
foreach bank $bank_macros {
    lassign $bank x0 y0 x1 y1
    incr index
    if {$y0 + $y1 > $core_y0 + $core_y1} {
        lappend regions [list bay_s$index bay [list $x0 $core_y0 $x1 $y0]]
    } else {
        lappend regions [list bay_n$index bay [list $x0 $y1 $x1 $core_y1]]
    }
}

set east_x0 [tcl::mathfunc::max {*}[lmap macro [concat $row_macros $bank_macros] {lindex $macro 2}]]
if {$core_x1 - $east_x0 >= $site_width} {
    lappend regions [list east_strip "east strip" [list $east_x0 $core_y0 $core_x1 $core_y1]]
}

# The regions must take the whole core that the macros leave, or some logic
# would stand outside the grid.
set region_area 0
foreach region $regions {
    lassign [lindex $region 2] x0 y0 x1 y1
    incr region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
if {abs($region_area - $free_area) > 0.001 * $free_area} {
    error [format "spares: the regions take %.1f um2 of the %.1f um2 that the macros leave" \
               [expr {$region_area / double($dbu * $dbu)}] [expr {$free_area / double($dbu * $dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------------
# Row segments by their lower edge: {x0 x1 orientation}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Taps, port cells held through global placement and blockages, by row
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1 kind} {
    set y [expr {$::core_y0 + (($y0 - $::core_y0) / $::row_height) * $::row_height}]
    for {} {$y < $y1} {incr y $::row_height} {
        if {$y + $::row_height > $y0 && [dict exists $::rows_at $y]} {
            dict lappend ::obstacles $y [list $x0 $x1 $kind]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
}

# The part of each region that rows reach, in microns: logic cells stand
# only there, and the coverage is judged there.
set placeable [dict create]
foreach region $regions {
    lassign $region name class box
    lassign $box rx0 ry0 rx1 ry1
    set bounds {}
    dict for {y segments} $rows_at {
        if {$y < $ry0 || $y + $row_height > $ry1} {
            continue
        }
        foreach segment $segments {
            lassign $segment x0 x1
            set x0 [expr {max($x0, $rx0)}]
            set x1 [expr {min($x1, $rx1)}]
            if {$x1 - $x0 < $site_width} {
                continue
            }
            if {$bounds eq ""} {
                set bounds [list $x0 $y $x1 [expr {$y + $row_height}]]
            } else {
                lassign $bounds bx0 by0 bx1 by1
                set bounds [list [expr {min($bx0, $x0)}] [expr {min($by0, $y)}] \
                                 [expr {max($bx1, $x1)}] [expr {max($by1, $y + $row_height)}]]
            }
        }
    }
    if {$bounds eq ""} {
        error "spares: region $name has no rows"
    }
    dict set placeable $name [lmap value $bounds {to_um $value}]
}

# ----------------------------------------------------------------------------
# Cluster shapes
# ----------------------------------------------------------------------------
# For each row count, the cells go to the rows largest first, each to the
# row with the least width so far, and the tie cell to a middle row.
set masters [dict create]
foreach {name master function} [concat $cluster_cells [list $tie_cell $tie_master tie]] {
    set handle [$db findMaster $master]
    if {$handle eq "NULL"} {
        error "spares: no master $master"
    }
    dict set masters $master $handle
}

set shapes [dict create]
foreach count $cluster_rows {
    set widths [lmap {name master function} $cluster_cells {
        list $name [[dict get $masters $master] getWidth]
    }]
    set shape [lrepeat $count {}]
    set used  [lrepeat $count 0]
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
        lassign $entry name width
        set least 0
        for {set row 1} {$row < $count} {incr row} {
            if {[lindex $used $row] < [lindex $used $least]} {
                set least $row
            }
        }
        lset shape $least [concat [lindex $shape $least] [list $name]]
        lset used  $least [expr {[lindex $used $least] + $width}]
    }
    set middle [expr {$count / 2}]
    set cells  [lindex $shape $middle]
    set half   [expr {[llength $cells] / 2}]
    lset shape $middle [linsert $cells $half $tie_cell]
    dict set shapes $count $shape
}

set cell_master [dict create $tie_cell $tie_master]
set cell_function [dict create $tie_cell tie]
foreach {name master function} $cluster_cells {
    dict set cell_master $name $master
    dict set cell_function $name $function
}

proc row_width {names} {
    set width 0
    foreach name $names {
        incr width [[dict get $::masters [dict get $::cell_master $name]] getWidth]
    }
    return $width
}

# Points stay this far inside a region's rows, so that a cluster of the
# first shape fits around each one.
set first_shape [dict get $shapes [lindex $cluster_rows 0]]
set pull_x [to_um [expr {[tcl::mathfunc::max {*}[lmap names $first_shape {row_width $names}]] / 2}]]
set pull_y [to_um [expr {[llength $first_shape] * $row_height / 2}]]

# ----------------------------------------------------------------------------
# Grid points by region
# ----------------------------------------------------------------------------
# A narrow region gets one line at its middle, with the end points half a
# pitch from its ends. With odd set, the line has an odd count, so that one
# point lies at the region's middle.
proc line_points {box reach odd} {
    lassign $box x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set length  [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set width   [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
    set count   [expr {int(ceil($length / (2 * ($reach - $width / 2.0)) - 1e-9))}]
    if {$odd && $count % 2 == 0} {
        incr count
    }
    set pitch [expr {$length / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set step [expr {($index + 0.5) * $pitch}]
        if {$along_x} {
            lappend points [list [expr {$x0 + $step}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $step}]]
        }
    }
    return $points
}

# A wide region gets points at a pitch of 2 x reach along rows reach apart,
# every other row shifted by reach, laid about the region's centre. Each
# point whose reach meets the region is clipped into it.
proc staggered_points {box reach along phase} {
    lassign $box x0 y0 x1 y1
    if {$along eq "y"} {
        set points [staggered_points [list $y0 $x0 $y1 $x1] $reach x $phase]
        return [lmap point $points {lreverse $point}]
    }
    set centre_x   [expr {($x0 + $x1) / 2.0}]
    set centre_y   [expr {($y0 + $y1) / 2.0}]
    set row_shift  [expr {($phase & 1) ? $reach / 2.0 : 0.0}]
    set rows       [expr {int(($y1 - $y0) / $reach) + 2}]
    set columns    [expr {int(($x1 - $x0) / (2 * $reach)) + 2}]
    set points {}
    for {set row -$rows} {$row <= $rows} {incr row} {
        set y      [expr {$centre_y + $row_shift + $row * $reach}]
        set offset [expr {(($row + ($phase >> 1)) % 2) * $reach}]
        for {set column -$columns} {$column <= $columns} {incr column} {
            set x [expr {$centre_x + $offset + 2 * $column * $reach}]
            set outside [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
            if {$outside < $reach - 1e-6} {
                lappend points [format "%.3f %.3f" [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
            }
        }
    }
    return [lsort -unique $points]
}

# Of the grids along either axis and the four ways of laying them about the
# centre, the one with the fewest points is taken.
proc wide_points {box reach} {
    set best {}
    foreach along {x y} {
        for {set phase 0} {$phase < 4} {incr phase} {
            set points [staggered_points $box $reach $along $phase]
            if {$best eq "" || [llength $points] < [llength $best]} {
                set best $points
            }
        }
    }
    return $best
}

set region_points [dict create]
set region_inside [dict create]
foreach region $regions {
    lassign $region name class
    set box [dict get $placeable $name]
    lassign $box x0 y0 x1 y1
    set width  [expr {min($x1 - $x0, $y1 - $y0)}]
    set narrow [expr {$width < $spare_reach || $class eq "action channel"}]
    if {$narrow} {
        set points [line_points $box $spare_reach [expr {$class eq "action channel"}]]
    } else {
        set points [wide_points $box $spare_reach]
        if {$width < 2 * $spare_reach} {
            set line [line_points $box $spare_reach 0]
            if {[llength $line] < [llength $points]} {
                set points $line
                set narrow 1
            }
        }
    }

    # Points are pulled inside the rows by half a cluster.
    set inside_x0 [expr {min($x0 + $pull_x, ($x0 + $x1) / 2.0)}]
    set inside_x1 [expr {max($x1 - $pull_x, ($x0 + $x1) / 2.0)}]
    set inside_y0 [expr {min($y0 + $pull_y, ($y0 + $y1) / 2.0)}]
    set inside_y1 [expr {max($y1 - $pull_y, ($y0 + $y1) / 2.0)}]
    set pulled {}
    foreach point $points {
        lassign $point x y
        lappend pulled [format "%.3f %.3f" [expr {min(max($x, $inside_x0), $inside_x1)}] \
                                           [expr {min(max($y, $inside_y0), $inside_y1)}]]
    }
    dict set region_points $name [lsort -unique $pulled]
    dict set region_inside $name [list $inside_x0 $inside_y0 $inside_x1 $inside_y1 $narrow]
}

dict for {name points} $region_points {
    dict set region_points $name [lsort -real -index 0 [lsort -real -index 1 $points]]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Returns the row segment at y that holds x0 to x1, or an empty list.
proc segment_at {y x0 x1} {
    if {![dict exists $::rows_at $y]} {
        return {}
    }
    foreach segment [dict get $::rows_at $y] {
        if {[lindex $segment 0] <= $x0 && [lindex $segment 1] >= $x1} {
            return $segment
        }
    }
    return {}
}

# Places the cells of one row from x on, past any obstacle, and returns
# {name x} pairs, or an empty list where the row segment ends first or a
# gap of one site is left before an obstacle.
proc pack_row {y x names} {
    set segment [segment_at $y $x [expr {$x + $::site_width}]]
    if {$segment eq ""} {
        return {}
    }
    lassign $segment segment_x0 segment_x1
    set blocked {}
    if {[dict exists $::obstacles $y]} {
        set blocked [dict get $::obstacles $y]
    }
    set placed {}
    foreach name $names {
        set width [[dict get $::masters [dict get $::cell_master $name]] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach obstacle $blocked {
                lassign $obstacle ox0 ox1
                if {$x < $ox1 && $x + $width > $ox0} {
                    if {[llength $placed] > 0 && $ox0 - $x == $::site_width} {
                        return {}
                    }
                    set x [expr {$segment_x0 + (($ox1 - $segment_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $segment_x1} {
            return {}
        }
        lappend placed [list $name $x]
        incr x $width
    }
    return $placed
}

# Tells whether a span leaves a gap of one site to its neighbours on the row.
proc leaves_one_site {y x0 x1} {
    set segment [segment_at $y $x0 $x1]
    set left  [lindex $segment 0]
    set right [lindex $segment 1]
    if {[dict exists $::obstacles $y]} {
        foreach obstacle [dict get $::obstacles $y] {
            lassign $obstacle ox0 ox1
            if {$ox1 <= $x0} {
                set left [expr {max($left, $ox1)}]
            }
            if {$ox0 >= $x1} {
                set right [expr {min($right, $ox0)}]
            }
        }
    }
    expr {$x0 - $left == $::site_width || $right - $x1 == $::site_width}
}

# Tries a cluster of one shape with its rows from base_y up and centred on
# centre_x. Returns its cells as {name x y orientation}, or an empty list.
proc try_cluster {shape base_y centre_x} {
    set cells {}
    set y $base_y
    foreach names $shape {
        set width  [row_width $names]
        set x0 [expr {$centre_x - $width / 2}]
        set segment [segment_at $y $x0 [expr {$x0 + $width}]]
        if {$segment eq ""} {
            return {}
        }
        lassign $segment segment_x0 segment_x1 orient
        set x0 [expr {$segment_x0 + round(double($x0 - $segment_x0) / $::site_width) * $::site_width}]
        set placed [pack_row $y $x0 $names]
        if {$placed eq ""} {
            return {}
        }
        set row_x0 [lindex $placed 0 1]
        set last   [lindex $placed end]
        set row_x1 [expr {[lindex $last 1] + [[dict get $::masters [dict get $::cell_master [lindex $last 0]]] getWidth]}]
        if {[leaves_one_site $y $row_x0 $row_x1]} {
            return {}
        }
        foreach entry $placed {
            lassign $entry name x
            lappend cells [list $name $x $y $orient]
        }
        incr y $::row_height
    }
    return $cells
}

# Centre of a cell, in microns.
proc cell_centre {cell} {
    lassign $cell name x y
    set master [dict get $::masters [dict get $::cell_master $name]]
    list [to_um [expr {$x + [$master getWidth] / 2.0}]] [to_um [expr {$y + [$master getHeight] / 2.0}]]
}

proc spread_from {cells point} {
    lassign $point px py
    set spread 0.0
    foreach cell $cells {
        lassign [cell_centre $cell] x y
        set spread [expr {max($spread, abs($x - $px) + abs($y - $py))}]
    }
    return $spread
}

# Candidate centres in order of distance from the point: site steps across,
# row steps up and down.
set search_sites [expr {int($search_reach / [to_um $site_width])}]
set search_rows  [expr {int($search_reach / [to_um $row_height])}]
set offsets {}
for {set step_y -$search_rows} {$step_y <= $search_rows} {incr step_y} {
    for {set step_x -$search_sites} {$step_x <= $search_sites} {incr step_x} {
        set distance [expr {abs($step_x) * $site_width + abs($step_y) * $row_height}]
        if {$distance <= [to_dbu $search_reach]} {
            lappend offsets [list $step_x $step_y $distance]
        }
    }
}
set offsets [lsort -integer -index 2 $offsets]

# Returns the cells of the cluster nearest the point whose cells all lie
# within the spread of its centre, or an empty list.
proc place_cluster {point} {
    lassign $point px py
    set best {}
    set best_distance Inf
    foreach count $::cluster_rows {
        set shape [dict get $::shapes $count]
        set height [expr {$count * $::row_height}]
        set base   [expr {$::core_y0 + round(([to_dbu $py] - $height / 2.0 - $::core_y0) / double($::row_height)) * $::row_height}]
        foreach offset $::offsets {
            lassign $offset step_x step_y distance
            if {$distance >= $best_distance} {
                break
            }
            set centre_x [expr {[to_dbu $px] + $step_x * $::site_width}]
            set base_y   [expr {$base + $step_y * $::row_height}]
            set cells [try_cluster $shape $base_y $centre_x]
            if {$cells eq ""} {
                continue
            }
            set centre [list [to_um $centre_x] [to_um [expr {$base_y + $height / 2.0}]]]
            if {[spread_from $cells $centre] <= $::spare_spread} {
                set best $cells
                set best_distance $distance
                break
            }
        }
    }
    return $best
}

# Names what stands at a point where its cluster does not fit.
proc blocked_by {point} {
    lassign $point px py
    set x [to_dbu $px]
    set y [expr {$::core_y0 + (([to_dbu $py] - $::core_y0) / $::row_height) * $::row_height}]
    set half [to_dbu $::pull_x]
    if {[segment_at $y [expr {$x - $half}] [expr {$x + $half}]] eq ""} {
        return "macro keep-out or row end"
    }
    if {[dict exists $::obstacles $y]} {
        foreach obstacle [dict get $::obstacles $y] {
            lassign $obstacle ox0 ox1 kind
            if {$ox0 < $x + $half && $ox1 > $x - $half} {
                return $kind
            }
        }
    }
    return "gap of one site"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set spare_prefix $::env(SPARE_PREFIX)
set clusters     {}
set moved        {}
set cluster      0
foreach region $regions {
    lassign $region region_name class
    foreach point [dict get $region_points $region_name] {
        set cells [place_cluster $point]
        if {$cells eq ""} {
            error "spares: no room for a cluster within $search_reach um of ($point) in $region_name"
        }
        set spread [spread_from $cells $point]
        if {$spread > $spare_spread} {
            lappend moved [format "cluster %3d  %-12s  point %7.2f %7.2f  cells up to %5.2f um from it  %s" \
                               $cluster $region_name {*}$point $spread [blocked_by $point]]
        }

        set stem    [format "%sc%02d_" $spare_prefix $cluster]
        set tie_net [odb::dbNet_create $block ${stem}tie]
        set members {}
        foreach cell $cells {
            lassign $cell name x y orient
            set inst [odb::dbInst_create $block [dict get $masters [dict get $cell_master $name]] $stem$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($name eq $tie_cell && [$iterm isOutputSignal])} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            set box [$inst getBBox]
            add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] spare
            lappend members [list $inst [dict get $cell_function $name] {*}[cell_centre $cell]]
        }
        $tie_net setDoNotTouch 1
        lappend clusters [list $cluster $region_name $class {*}$point $members $spread]
        incr cluster
    }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Each region is sampled on a grid, and each sample's distance to the
# nearest spare of each function is taken. Every cell of a cluster lies
# within the cluster's spread of its grid point, so a cluster can hold the
# nearest cell of a function only if its point less its spread is no
# farther than another's point plus that one's spread.
set functions [lsort -unique [lmap {name master function} $cluster_cells {set function}]]
set coverage  [dict create]
foreach region $regions {
    set region_name [lindex $region 0]
    lassign [dict get $placeable $region_name] x0 y0 x1 y1
    set nearby {}
    foreach entry $clusters {
        lassign $entry number name class cx cy members spread
        set outside [expr {max(0.0, $x0 - $cx, $cx - $x1) + max(0.0, $y0 - $cy, $cy - $y1)}]
        if {$outside <= $spare_bound + $spread} {
            lappend nearby $entry
        }
    }
    set worst 0.0
    set worst_at {}
    for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + $coverage_step}]} {
        for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $coverage_step}]} {
            set farthest Inf
            foreach entry $nearby {
                set d [expr {abs($x - [lindex $entry 3]) + abs($y - [lindex $entry 4]) + [lindex $entry 6]}]
                if {$d < $farthest} {
                    set farthest $d
                }
            }
            set reach [dict create]
            foreach entry $nearby {
                if {abs($x - [lindex $entry 3]) + abs($y - [lindex $entry 4]) - [lindex $entry 6] > $farthest} {
                    continue
                }
                foreach member [lindex $entry 5] {
                    lassign $member inst function cell_x cell_y
                    set d [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                    if {![dict exists $reach $function] || $d < [dict get $reach $function]} {
                        dict set reach $function $d
                    }
                }
            }
            foreach function $functions {
                set d [expr {[dict exists $reach $function] ? [dict get $reach $function] : Inf}]
                if {$d > $worst} {
                    set worst    $d
                    set worst_at [list $function $x $y]
                }
            }
        }
    }
    dict set coverage $region_name [list $worst {*}$worst_at]
}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "spares: reach $spare_reach um from a cluster centre, $spare_spread um of spread, bound $spare_bound um"
puts [format "spares: %-12s %-15s %-17s %8s %14s" region class "rows' extent, um" clusters "worst reach"]
set total_points 0
foreach region $regions {
    lassign $region region_name class
    lassign [dict get $placeable $region_name] x0 y0 x1 y1
    set count [llength [dict get $region_points $region_name]]
    incr total_points $count
    lassign [dict get $coverage $region_name] worst function
    puts [format "spares: %-12s %-15s %7.2f x %7.2f %8d %8.2f um %s" $region_name $class \
              [expr {$x1 - $x0}] [expr {$y1 - $y0}] $count $worst $function]
}
puts "spares: $total_points clusters, [llength $moved] moved off their grid point"
foreach line $moved {
    puts "spares: $line"
}

set by_master [dict create]
set spare_area 0
set spare_list {}
foreach entry $clusters {
    foreach member [lindex $entry 5] {
        set inst   [lindex $member 0]
        set master [$inst getMaster]
        dict incr by_master [$master getName]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        lassign [$inst getLocation] x y
        lappend spare_list [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] [to_um $x] [to_um $y] [$inst getOrient]]
    }
}
foreach master [lsort [dict keys $by_master]] {
    puts [format "spares: %-24s %6d" $master [dict get $by_master $master]]
}
puts [format "spares: %d cells, %.1f um2" [llength $spare_list] [expr {$spare_area / double($dbu * $dbu)}]]

set results $::env(RESULTS_DIR)
set file [open $results/spares.txt w]
puts $file [join $spare_list "\n"]
close $file

set file [open $results/spare_clusters.txt w]
foreach entry $clusters {
    lassign $entry number region_name class x y
    puts $file [format "%d %s {%s} %.3f %.3f" $number $region_name $class $x $y]
}
close $file

dict for {region_name result} $coverage {
    if {[lindex $result 0] > $spare_bound} {
        error "spares: a point of $region_name lies [format %.2f [lindex $result 0]] um from the nearest [lindex $result 1]"
    }
}
