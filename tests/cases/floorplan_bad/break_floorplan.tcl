# ============================================================================
# break_floorplan.tcl
# Floorplan with one macro turned and one port moved
# ============================================================================

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Lane 0's first filter bank turned to face away from its pair
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {*g_lane?0?.*g_type?0?.u_filter.u_bank_a.u_ram} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# Lane 0's valid input moved from the west edge to the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm prs0_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  place_pin -pin_name prs0_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0 - 0.24}] [expr {$y / 1000.0}]] \
    -pin_size {0.48 0.024} -force_to_die_boundary -placed_status
}

write_def $::env(BAD_DEF)
