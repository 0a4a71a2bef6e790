# ============================================================================
# check_clock_slew.tcl
# Slew at every pin of the clock trees
# ============================================================================

# Run from the project's root once for each mode's SDC, with LAYOUT (DEF or
# odb) and, once the layout is routed, SPEF in the environment:
#   LAYOUT=build/ttu/final.def SPEF=build/ttu/final.spef SDC=constraints/ttu_shift.sdc \
#     openroad -no_init -exit scripts/check_clock_slew.tcl

source [file join [file dirname [info script]] measure_session.tcl]

set typical_limit 60.0       ;# ps, register and SRAM clock pins at the typical corner
set corners       {SS FF TT}

read_layout
read_corners $corners
read_timing $corners
puts "mode [file rootname [file tail $::env(SDC)]]"

# ----------------------------------------------------------------------------
# Limits set by the constraints
# ----------------------------------------------------------------------------
# The constraints are written back out, so that limits from sourced files
# and loops are seen as the timer holds them.
set handle [file tempfile sdc_copy]
close $handle
write_sdc -no_timestamp $sdc_copy
set handle [open $sdc_copy]
set text   [read $handle]
close $handle
file delete $sdc_copy

# The tightest clock-path limit is held at every tree pin, whichever clock
# it was set on.
set clock_limit  ""
set design_limit ""
foreach line [split $text \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)} $line -> value]} {
    set clock_limit [format %.1f [expr {$clock_limit eq "" ? $value : min($clock_limit, $value)}]]
  } elseif {[regexp {^set_max_transition\s+(\S+)\s+\[current_design\]} $line -> value]} {
    set design_limit [format %.1f $value]
  }
}
puts "limit clock path [expr {$clock_limit eq {} ? {none} : "$clock_limit ps"}]"
puts "limit design     [expr {$design_limit eq {} ? {none} : "$design_limit ps"}]"

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# Every pin that carries a clock: tree buffers and inverters, clock gates,
# the test clock mux and the clock pins of registers and SRAMs. The last
# are also held to the typical corner's figure. A register clock pin that
# no clock reaches has no slew to measure, so it fails the check, unless it
# belongs to a spare, whose clock pin is tied.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
set clock_pins [dict create]
set unclocked  {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[is_spare $pin]} {
    incr spare_pins
  } elseif {![sta::is_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set clock_pins [get_full_name $pin] 1
  }
}
puts "clock tree pins [llength $tree_pins], of them register and SRAM clock pins [dict size $clock_pins]"
puts "spare clock pins left out: $spare_pins"
if {[llength $tree_pins] == 0} {
  fail "no pin carries a clock"
}

# ----------------------------------------------------------------------------
# Slew at each corner
# ----------------------------------------------------------------------------
set tree_limit [expr {$clock_limit ne "" ? $clock_limit : $design_limit}]
set misses {}
foreach corner $corners {
  set pin_limit  [expr {$corner eq "TT" ? $typical_limit : ""}]
  set tree_worst 0.0
  set pin_worst  0.0
  set tree_over  0
  set pin_over   0

  foreach pin $tree_pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp { \S+:(\S+) \S+ \S+:(\S+)\s*$} $text -> rise fall]} {
      fail "no slew at [get_full_name $pin] at $corner"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $tree_worst} {
      set tree_worst     $slew
      set tree_worst_pin [get_full_name $pin]
    }
    if {$tree_limit ne "" && $slew > $tree_limit} {
      incr tree_over
    }
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      if {$slew > $pin_worst} {
        set pin_worst     $slew
        set pin_worst_pin [get_full_name $pin]
      }
      if {$pin_limit ne "" && $slew > $pin_limit} {
        incr pin_over
      }
    }
  }

  puts [format "corner %-2s  tree pins   worst %6.1f ps  limit %-9s  %5d over  at %s" \
          $corner $tree_worst [expr {$tree_limit eq "" ? "none" : "$tree_limit ps"}] $tree_over $tree_worst_pin]
  puts [format "corner %-2s  clock pins  worst %6.1f ps  limit %-9s  %5d over  at %s" \
          $corner $pin_worst [expr {$pin_limit eq "" ? "none" : "$pin_limit ps"}] $pin_over $pin_worst_pin]
  if {$tree_over > 0} {
    lappend misses [format "%d tree pins over %s ps at %s" $tree_over $tree_limit $corner]
  }
  if {$pin_over > 0} {
    lappend misses [format "%d clock pins over %s ps at %s" $pin_over $pin_limit $corner]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $unclocked] > 0} {
  lappend misses "[llength $unclocked] register clock pins get no clock, first [lindex $unclocked 0]"
}
if {[llength $misses] > 0} {
  fail [join $misses {, }]
}
puts PASS
