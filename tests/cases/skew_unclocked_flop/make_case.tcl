# ============================================================================
# make_case.tcl
# Layout with two flip-flops whose clocks are tied low
# ============================================================================

# Both flip-flops are built as a spare is, with clock and data pins on one
# tie-low cell, and stand on the first register's place. Only the name
# prefix tells them apart.

source scripts/measure_session.tcl

set flop_cell DFFHQNx1_ASAP7_75t_L
set tie_cell  TIELOx1_ASAP7_75t_L
set flops     [list ${spare_prefix}case_flop case_flop]

read_layout

set block [ord::get_db_block]
set db    [ord::get_db]
set place ""
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    set place [$inst getLocation]
    break
  }
}
if {$place eq ""} {
  fail "no flip-flop in the layout"
}

# ----------------------------------------------------------------------------
# Tie cell and flip-flops
# ----------------------------------------------------------------------------
set net [odb::dbNet_create $block case_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] case_tielo]
$tie setLocation {*}$place
$tie setPlacementStatus PLACED
[$tie findITerm L] connect $net

foreach name $flops {
  set flop [odb::dbInst_create $block [$db findMaster $flop_cell] $name]
  $flop setLocation {*}$place
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $net
  [$flop findITerm D] connect $net
}

puts "[join $flops {, }]: clock and data pins tied low"
write_def $::env(OUT)
