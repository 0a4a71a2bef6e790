# ============================================================================
# check_vt.tcl
# Threshold-voltage mix of the placed standard cells
# ============================================================================

# Run from the project's root with LAYOUT (DEF or odb) in the environment:
#   LAYOUT=build/ttu/final.def openroad -no_init -exit scripts/check_vt.tcl

source [file join [file dirname [info script]] measure_session.tcl]

set slvt_limit 0.25          ;# the specification's share of SLVT cells

read_layout

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Fillers, decaps (both spacers in the kit's LEF) and taps carry no logic
# and are left out. The flavour is the suffix of the kit's cell names.
set counts  [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { lappend unknown $name }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cell in the layout"
}
dict for {flavour count} $counts {
  puts [format "%-4s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "all  %7d cells" $total]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set slvt_share [expr {double([dict get $counts SLVT]) / $total}]
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT %.1f%% of cells, over %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}]]
}
puts PASS
