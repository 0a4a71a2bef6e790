# ============================================================================
# views_lef.tcl
# Supply pins and M9 obstruction of the LEF abstract
# ============================================================================

# The abstract writer blocks all of M9 over the die, the supply pins
# included, which leaves the top no free landing on them. The supply pins are
# therefore written again from the M9 straps of the database, where the bumps
# land, and M9 is blocked only where no strap lies.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Straps on M9
# ----------------------------------------------------------------------------
set supplies {}
set straps   {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    if {![llength $shapes]} {
        error "views_lef: supply net [$net getName] has no strap on M9"
    }
    dict set supplies [$net getName] [list [$net getSigType] [lsort -unique $shapes]]
    lappend straps {*}$shapes
}

# ----------------------------------------------------------------------------
# Free M9 between the straps
# ----------------------------------------------------------------------------
# The die is cut into slabs at every strap edge, and each slab's free spans
# are blocked.
set edges [list [$die xMin] [$die xMax]]
foreach strap $straps {
    lappend edges [lindex $strap 0] [lindex $strap 2]
}
set edges [lsort -integer -unique $edges]

set blocked {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
            lappend covered [list $y0 $y1]
        }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $bottom} {
            lappend blocked [list $left $bottom $right $y0]
        }
        set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
        lappend blocked [list $left $bottom $right [$die yMax]]
    }
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
proc lef_rect {box dbu} {
    lassign $box x0 y0 x1 y1
    format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
}

set file [open $results/ttu_abstract.lef]
set lines [split [read $file] "\n"]
close $file

set out     {}
set skip    ""
set in_obs  0
set written 0
foreach line $lines {
    if {$skip ne ""} {
        if {[string trim $line] eq "END $skip"} {
            set skip ""
        }
        continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] && [dict exists $supplies $pin]} {
        set skip $pin
        continue
    }

    # supply pins ahead of the obstructions
    if {[string trim $line] eq "OBS"} {
        dict for {name supply} $supplies {
            lassign $supply type shapes
            lappend out "  PIN $name" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT" "      LAYER M9 ;"
            foreach shape $shapes {
                lappend out [lef_rect $shape $dbu]
            }
            lappend out "    END" "  END $name"
        }
        set written 1
        set in_obs  1
        set layer   ""
    }

    if {$in_obs} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer eq "M9"} continue
        } elseif {[string trim $line] eq "END"} {
            lappend out "    LAYER M9 ;"
            foreach box $blocked {
                lappend out [lef_rect $box $dbu]
            }
            set in_obs 0
        } elseif {$layer eq "M9"} {
            continue
        }
    }
    lappend out $line
}

if {!$written} {
    error "views_lef: the abstract has no obstruction section"
}

set file [open $views/ttu.lef w]
puts -nonewline $file [join $out "\n"]
close $file

puts "views_lef: [dict size $supplies] supply pins, [llength $straps] M9 straps,\
      [llength $blocked] M9 obstruction rectangles"
