# ============================================================================
# check_skew.tcl
# Core clock skew over register and SRAM clock pins
# ============================================================================

# Run from the project's root once for each mode's SDC (func by default),
# with LAYOUT (DEF or odb) and, once the layout is routed, SPEF in the
# environment:
#   LAYOUT=build/ttu/final.def SPEF=build/ttu/final.spef SDC=constraints/ttu_shift.sdc \
#     openroad -no_init -exit scripts/check_skew.tcl

source [file join [file dirname [info script]] measure_session.tcl]

set clock_name  clk
set skew_limit  60.0        ;# ps, the specification's core clock skew
set corners     {SS FF}

if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/ttu_func.sdc
}

read_layout
read_corners $corners
read_timing $corners

# ----------------------------------------------------------------------------
# Clock pins of clk
# ----------------------------------------------------------------------------
# Both ends are read at late arrival, so the OCV derate on the tree does not
# count as skew. Registers of the divided clock are not sinks of clk.
# The register that divides clk for a generated clock is left out as well:
# its arrival is part of that clock's latency, which the timer holds on
# every path between the two clocks. Spare flip-flops and clock gates are
# left out by their prefix, since their clock pins are tied.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set dividers [dict create]
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  set pins [get_property $clock sources]
  for {set depth 0} {$depth < 4 && [llength $pins] > 0} {incr depth} {
    set drivers {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {[dict exists $registers $cell]} {
        dict set dividers $cell 1
        continue
      }
      foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        lappend drivers {*}[get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      }
    }
    set pins $drivers
  }
}

# The ACLK divider register is clocked at the root in every mode. In shift
# mode the test clock mux passes clk to the register port and the divider's
# output goes unused, so it is left out there too.
foreach name {u_clock_reset.aclk_divider$_DFF_P_} {
  if {![dict exists $registers $name]} {
    fail "the ACLK divider register $name is not in the layout"
  }
  dict set dividers $name 1
}

set sinks      {}
set unclocked  {}
set macro_pins 0
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $dividers [get_full_name [$pin instance]]]} {
    continue
  }
  if {[is_spare $pin]} {
    incr spare_pins
    continue
  }

  set arrivals [dict create]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp -line "^\\($clock_name \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]} {
      dict set arrivals $corner $late
    }
  }
  if {[dict size $arrivals] == [llength $corners]} {
    lappend sinks [list [get_full_name $pin] $arrivals]
    incr macro_pins [get_property [$pin instance] is_memory]
  } elseif {[dict size $arrivals] == 0 && ![sta::is_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}

puts [format "sinks of %s: %d clock pins, %d of them SRAM pins" $clock_name [llength $sinks] $macro_pins]
puts "dividers left out: [expr {[dict size $dividers] ? [join [dict keys $dividers] {, }] : {none}}]"
puts "spare clock pins left out: $spare_pins"

# ----------------------------------------------------------------------------
# Skew at each corner
# ----------------------------------------------------------------------------
set misses {}
foreach corner $corners {
  set ranked [lsort -real -index 1 [lmap sink $sinks {
    list [lindex $sink 0] [dict get [lindex $sink 1] $corner]
  }]]
  if {[llength $ranked] == 0} {
    break
  }
  lassign [lindex $ranked 0]   early_pin early
  lassign [lindex $ranked end] late_pin  late
  set skew [expr {$late - $early}]
  puts [format "corner %-2s  skew %6.1f ps  earliest %6.1f ps %s  latest %6.1f ps %s" \
          $corner $skew $early $early_pin $late $late_pin]
  if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps at %s over %.0f ps" $skew $corner $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $sinks] == 0} {
  fail "no clock pin is reached by $clock_name"
}
if {$macro_pins == 0} {
  fail "no SRAM clock pin is reached by $clock_name"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins get no clock, first [lindex $unclocked 0]"
}
if {[llength $misses] > 0} {
  fail [join $misses {, }]
}
puts PASS
