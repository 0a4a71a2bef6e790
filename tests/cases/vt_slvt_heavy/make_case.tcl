# ============================================================================
# make_case.tcl
# Layout with every third logic cell in SLVT
# ============================================================================

# The SLVT twin of a cell has the same outline and pins, so the layout stays
# legal and only the flavour count changes.

source scripts/measure_session.tcl

read_layout

set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> function]} {
    continue
  }
  set twin [$db findMaster ${function}_ASAP7_75t_SL]
  if {[incr index] % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}

puts "$swapped cells moved to SLVT"
write_def $::env(OUT)
