# ============================================================================
# make_case.tcl
# Layout with one SRAM clock pin delayed by buffers
# ============================================================================

# Six buffers in series go in front of the first SRAM's clock pin, next to
# the pin, which puts that pin well over 60 ps behind the rest of the tree.

source scripts/measure_session.tcl

set delay_cells 6
set delay_cell  BUFx2_ASAP7_75t_L

read_layout

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_cell]
set sram   ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  fail "no SRAM in the layout"
}

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------
set clock_pin [$sram findITerm clk]
set net       [$clock_pin getNet]
set box       [$clock_pin getBBox]
$clock_pin disconnect

for {set index 0} {$index < $delay_cells} {incr index} {
  set buffer [odb::dbInst_create $block $master "skew_case_delay_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "skew_case_net_$index"]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

puts "[$sram getName]: clock pin behind $delay_cells $delay_cell"
write_def $::env(OUT)
