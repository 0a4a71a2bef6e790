# ============================================================================
# row_end_straps.tcl
# Straps along the row ends beside macros
# ============================================================================

# The core straps stop at each macro's keep-out, so a row that ends beside a
# macro reaches its nearest M5 strap only along the thin rails, up to a strap
# pitch away, and a large clock buffer there drew 2 to 4 mV more than the
# cells around it. Where no strap of a net runs within edge_reach of such row
# ends, a strap of that net runs along them, with a via stack at every rail
# of the net and a via into every M6 strap of the net.
set edge_reach   1.08     ;# um, an existing strap this close serves
set edge_inset   0.30     ;# um, first strap centre inside the row ends
set edge_step    0.432    ;# um, between the two nets' straps
set edge_width   0.120    ;# um, as the core's M5 straps
set edge_gap     0.220    ;# um, least centre distance, wide spacing included

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Shapes of each net by layer, and one via of each layer pair to copy
set vias   {}
set via_x  {}
set straps {VDD {} VSS {}}
set rails  {VDD {} VSS {}}
set m6     {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set pair [[$via getBottomLayer] getName],[[$via getTopLayer] getName]
          if {![dict exists $vias $name $pair]} {
            dict set vias $name $pair $via
            dict set via_x $name $pair [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M2 { dict lappend rails  $name $shape }
        M5 { dict lappend straps $name $shape }
        M6 { dict lappend m6     $name $shape }
      }
    }
  }
  foreach pair {M2,M3 M3,M4 M4,M5 M5,M6} {
    if {![dict exists $vias $name $pair]} {
      error "pdn: no $pair via on $name to copy"
    }
  }
}

# New straps keep the core straps' place on the M3 and M5 track grids.
set m3       [[ord::get_db_tech] findLayer M3]
set m3_pitch [$m3 getPitch]
set m5_pitch [$m5 getPitch]
set track    [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set phase    [expr {[dict get $via_x VDD M2,M3] % $track}]

# A strap serves the row ends when it runs along all of them; any overlap
# counts for spacing.
proc nearest_strap {net x low high overlap} {
  set best Inf
  foreach shape [dict get $::straps $net] {
    lassign $shape x0 y0 x1 y1
    if {$overlap eq "along" && ($y1 < $high - [um 1.0] || $y0 > $low + [um 1.0])} {
      continue
    }
    if {$y1 < $low || $y0 > $high} {
      continue
    }
    set best [expr {min($best, abs(($x0 + $x1) / 2 - $x))}]
  }
  return $best
}

proc strap_blocked {x low high} {
  expr {[nearest_strap VDD $x $low $high any] < [um $::edge_gap] ||
        [nearest_strap VSS $x $low $high any] < [um $::edge_gap]}
}

set edge_file [open $::env(REPORTS_DIR)/6_cts_row_ends.rpt w]
puts $edge_file [format "%-4s %-5s %9s %6s %6s  %s" net side x_um rails m6 macro]
set half [expr {[um $edge_width] / 2}]

# The two M3 pads of a via stack cross, and M3 takes rectangles only: a fill
# rectangle over both makes one, as the grid generator does at its stacks.
set m3_half_x 0
set m3_half_y 0
foreach pair {M2,M3 M3,M4} {
  foreach box [[dict get $vias VDD $pair] getBoxes] {
    if {[$box getTechLayer] eq $m3} {
      set m3_half_x [expr {max($m3_half_x, max(-[$box xMin], [$box xMax]))}]
      set m3_half_y [expr {max($m3_half_y, max(-[$box yMin], [$box yMax]))}]
    }
  }
}
set edge_straps 0
foreach entry [macro_row_ends $block $macro_halo_x $macro_halo_y] {
  lassign $entry macro side end into low high
  set offset [um $edge_inset]
  foreach name {VDD VSS} {
    set reach [nearest_strap $name $end $low $high along]
    if {$reach <= [um $edge_reach]} {
      puts $edge_file [format "%-4s %-5s %9s %6s %6s  %s" $name $side served - - $macro]
      continue
    }
    set x [expr {$end + $into * $offset}]
    set x [expr {$x - (($x - $phase) % $track)}]
    while {[strap_blocked $x $low $high]} {
      set x [expr {$x + $into * $track}]
    }
    set offset [expr {abs($x - $end) + [um $edge_step]}]

    set ys {}
    foreach shape [dict get $rails $name] {
      lassign $shape x0 y0 x1 y1
      if {$x0 <= $x && $x1 >= $x && $y0 >= $low - [um 0.1] && $y1 <= $high + [um 0.1]} {
        lappend ys [expr {($y0 + $y1) / 2}]
      }
    }
    set ys [lsort -integer -unique $ys]
    if {[llength $ys] < 2} {
      error "pdn: $macro $side: no $name rails under a strap at [expr {$x / double($dbu)}] um"
    }
    set bottom [expr {[lindex $ys 0] - [um 0.030]}]
    set top    [expr {[lindex $ys end] + [um 0.030]}]

    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    odb::dbSBox_create $swire $m5 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
    foreach y $ys {
      foreach pair {M2,M3 M3,M4 M4,M5} {
        odb::dbSBox_create $swire [dict get $vias $name $pair] $x $y STRIPE
      }
      odb::dbSBox_create $swire $m3 [expr {$x - $m3_half_x}] [expr {$y - $m3_half_y}] \
        [expr {$x + $m3_half_x}] [expr {$y + $m3_half_y}] DRCFILL
    }
    set joined 0
    foreach shape [dict get $m6 $name] {
      lassign $shape x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      if {$x0 <= $x && $x1 >= $x && $y > $bottom && $y < $top} {
        odb::dbSBox_create $swire [dict get $vias $name M5,M6] $x $y STRIPE
        incr joined
      }
    }
    dict lappend straps $name [list [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
    incr edge_straps
    puts $edge_file [format "%-4s %-5s %9.3f %6d %6d  %s" $name $side [expr {$x / double($dbu)}] \
                       [llength $ys] $joined $macro]
  }
}
close $edge_file
puts "row-end straps: $edge_straps"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
