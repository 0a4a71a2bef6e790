# ============================================================================
# report_paths.tcl
# Worst setup and hold paths with their clock arrivals
# ============================================================================

# Run from the project's root for one mode and corner, each in a session of
# its own:
#   LAYOUT=build/ttu/final.def SPEF=build/ttu/final.spef SDC=constraints/ttu_func.sdc \
#   CORNER=SS CHECK=setup openroad -no_init -exit scripts/report_paths.tcl

source [file join [file dirname [info script]] measure_session.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set check  [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set count  [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
switch $check {
  setup   { set delay max }
  hold    { set delay min }
  default { fail "CHECK is $check, not setup or hold" }
}

# The port budgets count from the mean clock arrival of the extracted
# layout, so the parasitics are read ahead of the constraints.
read_layout
read_corners [list $corner]
read_spef -corner $corner [required_file SPEF]
set ::clock_tree_built 1
read_sdc [required_file SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Each row gives the clock arrival at the launching and the capturing clock
# pin, so that a path's slack can be read against the tree. A port has no
# clock pin of its own.
proc clock_arrival {name delay} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 1 [get_pins $name]]
  if {![regexp -line {^\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    return "none"
  }
  expr {$delay eq "max" ? $late : $early}
}

#
# A path's pins run from its endpoint back through the launching clock's
# tree, so its startpoint is the first register clock pin or data port
# counted from the far end.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

proc startpoint {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {[dict exists $::clock_pins $name]} {
      return $name
    }
    if {$name ne "clk" && [get_ports -quiet $name] ne ""} {
      return $name
    }
  }
  fail "no startpoint found on the path to [get_full_name [$path_end pin]]"
}

set paths [find_timing_paths -path_delay $delay -sort_by_slack \
               -group_path_count $count -endpoint_path_count 1 -corner $corner]
if {[llength $paths] == 0} {
  fail "no $check paths found"
}

# The paths are read out first: a later arrival report starts a new search,
# which frees the path objects.
set rows {}
foreach path_end [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $paths] {
  if {[llength $rows] == $count} {
    break
  }
  lappend rows [list [sta::format_time [$path_end slack] 1] [startpoint $path_end] \
                    [get_full_name [$path_end pin]]]
}

puts [format "%-6s %-5s %8s %9s %9s  %s" mode corner slack launch capture "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack start end
  set capture [file dirname $end]/CLK
  set launch_arrival  [expr {[get_ports -quiet $start] ne "" ? "port" : [clock_arrival $start $delay]}]
  set capture_arrival [expr {[get_ports -quiet $end] ne "" ? "port"
                             : [get_pins -quiet $capture] ne "" ? [clock_arrival $capture [expr {$delay eq "max" ? "min" : "max"}]]
                             : [clock_arrival [file dirname $end]/clk [expr {$delay eq "max" ? "min" : "max"}]]}]
  puts [format "%-6s %-5s %8s %9s %9s  %s -> %s" \
            [file rootname [file tail $::env(SDC)]] $corner $slack $launch_arrival $capture_arrival $start $end]
}
