# ============================================================================
# row_ends.tcl
# Row ends beside macros, for the grid and the tree
# ============================================================================

# Returns one entry for each macro side where rows end at the keep-out:
# {macro side end into low high}, in database units. end is the rows' end,
# into the direction from it into the rows (-1 or 1), low and high the span
# of those rows.
proc macro_row_ends {block halo_x halo_y} {
  set dbu   [$block getDbUnitsPerMicron]
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set site   [[lindex [$block getRows] 0] getSpacing]
  set sides  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach side {west east} {
      set ends {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$macro yMin] - $halo_y || [$box yMin] >= [$macro yMax] + $halo_y} {
          continue
        }
        if {$side eq "west"} {
          set gap [expr {[$macro xMin] - [$box xMax]}]
          set end [$box xMax]
        } else {
          set gap [expr {[$box xMin] - [$macro xMax]}]
          set end [$box xMin]
        }
        if {$gap >= 0 && $gap <= $halo_x + $site} {
          lappend ends [list $end [$box yMin] [$box yMax]]
        }
      }
      if {[llength $ends] == 0} {
        continue
      }
      set xs   [lsort -integer -unique [lmap end $ends {lindex $end 0}]]
      set low  [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 1}]]
      set high [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 2}]]
      if {$side eq "west"} {
        lappend sides [list [$inst getName] $side [lindex $xs 0] -1 $low $high]
      } else {
        lappend sides [list [$inst getName] $side [lindex $xs end] 1 $low $high]
      }
    }
  }
  return $sides
}
