# ============================================================================
# hold_cells.tcl
# Hold cells of a build by cause, stage and slack
# ============================================================================

# Run from the project's root on one build folder:
#   RESULTS_DIR=build/ttu openroad -no_init -threads 8 -exit scripts/hold_cells.tcl
# HOLD_CORNER (FF by default) picks the corner, and HOLD_SPEF its sign-off
# parasitics, by default signoff/ttu/parasitics/CORNER.spef beside the build
# folder.

source [file join [file dirname [info script]] measure_session.tcl]

set results [required_file RESULTS_DIR]
set corner  [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set spef $::env(HOLD_SPEF)
} else {
  set spef [file join [file dirname $results] signoff ttu parasitics $corner.spef]
}
if {![file readable $spef]} {
  fail "sign-off parasitics $spef cannot be read"
}

#                    layout    stage that wrote it
set stages [list     6_cts     "clock tree"    \
                     7_route   "global route"  \
                     8_eco     "routed repair" \
                     8_vt      "Vt recovery"   \
                     final     "final"]
foreach {layout label} $stages {
  if {![file readable $results/$layout.def]} {
    fail "layout $results/$layout.def cannot be read"
  }
}

set modes         {func shift}
set sample_size   20
set chain_limit   64        ;# cells followed from one pin before giving up
set excess_slack  20.0      ;# ps of hold slack past 0 counted as padding beyond need
set tie           0.05      ;# ps, modes closer than this are judged alike
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set classes {
  "parser inputs" "scan SI links" "scan inputs" "SRAM pins" "register port"
  "other D pins" "other" "fan-out"
}

# ----------------------------------------------------------------------------
# Timing of padded endpoints
# ----------------------------------------------------------------------------
# Each endpoint is timed with its padding as built. The slack without the
# padding is that slack less the early arrival difference from the first hold
# cell's input to the endpoint, taken edge by edge: the buffers do not
# invert, so an edge at the endpoint left that cell's input as the same edge.
# The driver's lighter load and the shorter wire of an unpadded net are not
# modelled.
proc open_timing {mode} {
  read_corners [list $::corner]
  read_spef -corner $::corner $::spef
  set ::clock_tree_built 1
  read_sdc constraints/ttu_$mode.sdc
  set_propagated_clock [all_clocks]

  # A pin's arrival property reads what the last full update left, so the
  # worst slack is found first.
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc timing_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "pin $name is not in the timed layout"
    }
    set pin [sta::get_port_pin $port]
  }
  return $pin
}

proc property_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Mean early arrival of clk's rising edge at the register clock pins,
# macros left out, which the port budgets count from.
proc register_clock_mean {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [property_value $pin arrival_min_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no register clock pin of clk has an arrival"
  }
  expr {$sum / $count}
}

# Kind of pin that ends the worst hold path through a pin, such as
# SDFH/D, SRAM/wd_in or port dn1_window.
proc worst_path_end {pin} {
  set path_ends [find_timing_paths -through $pin -path_delay min \
                     -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return "-"
  }
  set end  [[lindex $path_ends 0] pin]
  set name [regsub {\[[0-9]+\]$} [get_full_name $end] {}]
  if {[$end is_top_level_port]} {
    return "port $name"
  }
  set master [get_property [$end instance] ref_name]
  if {[string match fakeram* $master]} {
    set master SRAM
  }
  return "[regsub {x[0-9p]+(f)?_ASAP7_75t_(L|SL|R)$} $master {}]/[lindex [split $name /] end]"
}

# Returns one row for each endpoint: mode, endpoint, slack with and without
# the padding, chain delay, the early clock arrivals at the launching and
# capturing clock pins ("-" where there is none), and for a chain that ends
# inside logic the end of the worst hold path through it.
proc time_endpoints {mode rows} {
  set timed {}
  foreach row $rows {
    lassign $row endpoint first launch capture inside
    set end_pin   [timing_pin $endpoint]
    set first_pin [timing_pin $first]
    set with    ""
    set without ""
    set delay   ""
    foreach edge {rise fall} {
      set slack         [property_value $end_pin slack_min_$edge]
      set end_arrival   [property_value $end_pin arrival_min_$edge]
      set first_arrival [property_value $first_pin arrival_min_$edge]
      if {$slack eq "" || $end_arrival eq "" || $first_arrival eq ""} {
        continue
      }
      set edge_delay [expr {$end_arrival - $first_arrival}]
      if {$with eq "" || $slack < $with} {
        set with $slack
      }
      if {$without eq "" || $slack - $edge_delay < $without} {
        set without [expr {$slack - $edge_delay}]
        set delay   $edge_delay
      }
    }
    set clocks {}
    foreach clock_pin [list $launch $capture] {
      set arrival ""
      if {$clock_pin ne "-"} {
        set arrival [property_value [timing_pin $clock_pin] arrival_min_rise]
      }
      lappend clocks [expr {$arrival eq "" ? "-" : $arrival}]
    }
    set path_end [expr {$inside ? [worst_path_end $end_pin] : "-"}]
    lappend timed [list $mode $endpoint $with $without $delay {*}$clocks $path_end]
  }
  return $timed
}

# ----------------------------------------------------------------------------
# Session for one further mode
# ----------------------------------------------------------------------------
# The modes' constraints cannot share one session: the port budgets of the
# first SDC read hold reference pins that a second cannot replace. The
# first session times func and starts this script again for each further
# mode, with the endpoints in HOLD_ENDPOINTS.
if {[info exists ::env(HOLD_MODE)]} {
  set ::env(LAYOUT) $results/final.def
  read_layout
  set file [open [required_file HOLD_ENDPOINTS]]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  puts "worst [open_timing $::env(HOLD_MODE)]"
  puts "mean [register_clock_mean]"
  foreach row [time_endpoints $::env(HOLD_MODE) $rows] {
    puts "timing $row"
  }
  exit 0
}

set started [clock seconds]
set ::env(LAYOUT) $results/final.def
read_layout
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layout text of each stage
# ----------------------------------------------------------------------------
# Only final.def is loaded, so every stage's components and connections are
# read from its DEF text. Ports are the same in every stage.
proc read_def_text {path} {
  set masters     [dict create]
  set connections [dict create]
  set net_pins    [dict create]
  set section     ""
  set net         ""
  set header      0
  set file [open $path]
  fconfigure $file -buffersize 1048576
  while {[gets $file line] >= 0} {
    set line [string trimleft $line]
    switch -glob -- $line {
      "COMPONENTS *"     { set section components; continue }
      "END COMPONENTS*"  { set section ""; continue }
      "NETS *"           { set section nets; continue }
      "END NETS*"        { break }
    }

    # Names keep their escapes, as the timer takes them, so lines are
    # split by pattern rather than read as Tcl lists.
    if {$section eq "components"} {
      if {[regexp {^- (\S+) (\S+)} $line match inst master]} {
        dict set masters $inst $master
      }
    } elseif {$section eq "nets"} {
      if {[regexp {^- (\S+)} $line match net]} {
        set header 1
        dict set net_pins $net {}
      } elseif {!$header} {
        continue
      }
      foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        dict lappend net_pins $net $inst $pin
        if {$inst ne "PIN"} {
          dict set connections $inst $pin $net
        }
      }
      if {[string first "+" $line] >= 0 || [string first ";" $line] >= 0} {
        set header 0
      }
    }
  }
  close $file
  return [dict create masters $masters connections $connections net_pins $net_pins]
}

set directions [dict create]
proc pin_direction {master pin} {
  if {![dict exists $::directions $master $pin]} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    dict set ::directions $master $pin [$mterm getIoType]
  }
  dict get $::directions $master $pin
}

proc port_direction {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is not in final.def"
  }
  $bterm getIoType
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

proc is_register {master} {
  regexp {^(SDF|DFF)} $master
}

proc cell_pin {graph inst direction} {
  set master [dict get $graph masters $inst]
  dict for {pin net} [dict get $graph connections $inst] {
    if {[pin_direction $master $pin] eq $direction} {
      return [list $pin $net]
    }
  }
  fail "$inst ($master) has no connected [string tolower $direction] pin"
}

# Loads and drivers of a net, each as {instance pin}, ports as {PIN name}.
proc net_ends {graph net} {
  set loads   {}
  set drivers {}
  foreach {inst pin} [dict get $graph net_pins $net] {
    if {$inst eq "PIN"} {
      set direction [expr {[port_direction $pin] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    } else {
      set direction [pin_direction [dict get $graph masters $inst] $pin]
    }
    if {$direction eq "INPUT"} {
      lappend loads [list $inst $pin]
    } elseif {$direction eq "OUTPUT"} {
      lappend drivers [list $inst $pin]
    }
  }
  list $loads $drivers
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Follows a hold cell's output forward through buffers that each drive one
# load, and its input back through buffers to the first other driver.
# Returns endpoint, depth (buffers from the cell to the endpoint), fan-out
# (0 on a single-load chain) and start.
proc trace_chain {graph inst} {
  set endpoint ""
  set fanout   0
  set depth    0
  set net      [lindex [cell_pin $graph $inst OUTPUT] 1]
  while {$endpoint eq "" && $fanout == 0} {
    lassign [net_ends $graph $net] loads
    if {[llength $loads] == 0} {
      fail "chain from $inst: net $net has no load"
    } elseif {[llength $loads] > 1} {
      set fanout [llength $loads]
    } else {
      lassign [lindex $loads 0] load_inst load_pin
      if {$load_inst ne "PIN" && [is_buffer [dict get $graph masters $load_inst]]} {
        set net [lindex [cell_pin $graph $load_inst OUTPUT] 1]
        incr depth
      } else {
        set endpoint [lindex $loads 0]
      }
    }
    if {$depth > $::chain_limit} {
      fail "chain from $inst runs past $::chain_limit buffers"
    }
  }

  set start ""
  set net   [lindex [cell_pin $graph $inst INPUT] 1]
  for {set steps 0} {$start eq ""} {incr steps} {
    lassign [net_ends $graph $net] loads drivers
    if {[llength $drivers] != 1} {
      fail "chain into $inst: net $net has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] driver_inst driver_pin
    if {$driver_inst ne "PIN" && [is_buffer [dict get $graph masters $driver_inst]]} {
      set net [lindex [cell_pin $graph $driver_inst INPUT] 1]
    } else {
      set start [lindex $drivers 0]
    }
    if {$steps > $::chain_limit} {
      fail "chain into $inst runs back past $::chain_limit buffers"
    }
  }
  list $endpoint $depth $fanout $start
}

proc describe_end {graph end} {
  lassign $end inst pin
  if {$inst eq "PIN"} {
    return "port [regsub {\\?\[.*$} $pin {}]"
  }
  set master [dict get $graph masters $inst]
  if {[string match fakeram* $master]} {
    return "SRAM"
  }
  return "[regsub {x[0-9p]+(f)?_ASAP7_75t_(L|SL|R)$} $master {}]/$pin"
}

# Where a chain's start leads back to through inverters and buffers, as
# {instance pin}, and where its endpoint leads on to, as a description.
proc origin {graph driver} {
  for {set steps 0} {$steps <= $::chain_limit} {incr steps} {
    lassign $driver inst pin
    if {$inst eq "PIN" || ![regexp {^(INV|BUF|HB)} [dict get $graph masters $inst]]} {
      return $driver
    }
    lassign [net_ends $graph [lindex [cell_pin $graph $inst INPUT] 1]] loads drivers
    if {[llength $drivers] != 1} {
      fail "[end_name $driver]: [llength $drivers] drivers ahead of it"
    }
    set driver [lindex $drivers 0]
  }
  fail "no origin within $::chain_limit cells of [end_name $driver]"
}

proc destination {graph load} {
  for {set steps 0} {$steps <= $::chain_limit} {incr steps} {
    lassign $load inst pin
    if {$inst eq "PIN" || ![regexp {^(INV|BUF|HB)} [dict get $graph masters $inst]]} {
      return [describe_end $graph $load]
    }
    lassign [net_ends $graph [lindex [cell_pin $graph $inst OUTPUT] 1]] loads
    if {[llength $loads] != 1} {
      return "[llength $loads] loads"
    }
    set load [lindex $loads 0]
  }
  fail "no destination within $::chain_limit cells of [end_name $load]"
}

proc chain_class {graph trace} {
  lassign $trace endpoint depth fanout start
  lassign $start start_inst start_pin
  lassign $endpoint end_inst end_pin
  if {$fanout > 0} {
    return [list "fan-out" "$fanout loads"]
  }
  if {$start_inst eq "PIN"} {
    switch -glob -- $start_pin {
      prs*     { return [list "parser inputs" ""] }
      scan_in* { return [list "scan inputs" ""] }
      s_axi*   { return [list "register port" ""] }
    }
  }
  set end_master   [expr {$end_inst eq "PIN" ? "" : [dict get $graph masters $end_inst]}]
  set start_master [expr {$start_inst eq "PIN" ? "" : [dict get $graph masters $start_inst]}]
  if {[string match fakeram* $end_master]} {
    return [list "SRAM pins" ""]
  }
  if {$end_pin eq "SI" && [string match SDF* $end_master] && [is_register $start_master]} {
    return [list "scan SI links" ""]
  }
  if {$end_pin eq "D" && [is_register $end_master]} {
    return [list "other D pins" ""]
  }
  set text "[describe_end $graph $start] to [describe_end $graph $endpoint]"
  list "other" [format "%-28s from %s, on to %s" $text \
                  [describe_end $graph [origin $graph $start]] [destination $graph $endpoint]]
}

proc end_name {end} {
  lassign $end inst pin
  expr {$inst eq "PIN" ? $pin : "$inst/$pin"}
}

# Clock pin of an instance that has one, or "-".
proc clock_pin {graph inst} {
  foreach pin {CLK clk} {
    if {[dict exists $graph connections $inst $pin]} {
      return $inst/$pin
    }
  }
  return "-"
}

# ----------------------------------------------------------------------------
# Hold cells of every stage
# ----------------------------------------------------------------------------
# found: stage -> hold cell -> {master class detail endpoint depth}
# The final layout's text is kept for the clock pins and scan links.
set found [dict create]
foreach {layout label} $stages {
  set graph [read_def_text $results/$layout.def]
  dict set found $layout [dict create]
  dict for {inst master} [dict get $graph masters] {
    if {![string match hold* $inst]} {
      continue
    }
    set trace [trace_chain $graph $inst]
    lassign [chain_class $graph $trace] class detail
    lassign $trace endpoint depth fanout start
    dict set found $layout $inst [list $master $class $detail [end_name $endpoint] $depth]
    if {$layout eq "final" && $fanout == 0} {
      set launch [origin $graph $start]
      dict set clock_pins [end_name $endpoint] [list \
          [expr {[lindex $launch 0] eq "PIN" ? "-" : [clock_pin $graph [lindex $launch 0]]}] \
          [expr {[lindex $endpoint 0] eq "PIN" ? "-" : [clock_pin $graph [lindex $endpoint 0]]}]]
    }
  }
  puts [format "read %-12s %5d hold cells" $layout.def [dict size [dict get $found $layout]]]
}
set final_cells [dict get $found final]
if {[dict size $final_cells] == 0} {
  fail "final.def holds no hold cell"
}

proc master_area {master} {
  set cell [$::db findMaster $master]
  expr {double([$cell getWidth]) * [$cell getHeight] / ($::dbu * $::dbu)}
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]
}

proc ruled_title {text} {
  puts ""
  puts [string repeat = 78]
  puts $text
  puts [string repeat = 78]
}

# ----------------------------------------------------------------------------
# a. Classes in the final layout
# ----------------------------------------------------------------------------
ruled_title "a. Hold cells of final.def by the endpoint they pad"
set class_cells [dict create]
set class_area  [dict create]
set details     [dict create]
set endpoints   [dict create]
dict for {inst entry} $final_cells {
  lassign $entry master class detail endpoint depth
  dict incr class_cells $class
  dict set class_area $class [expr {[value_or $class_area $class 0.0] + [master_area $master]}]
  if {$detail ne ""} {
    dict incr details "$class, $detail"
  }
  if {$class ne "fan-out"} {
    dict lappend endpoints $class $endpoint
  }
}
dict for {class ends} $endpoints {
  dict set endpoints $class [lsort -dictionary -unique $ends]
}

puts [format "%-16s %8s %10s %10s" class cells endpoints "area um2"]
set total_area 0.0
foreach class $classes {
  set count [value_or $class_cells $class 0]
  set area  [value_or $class_area $class 0.0]
  set ends  [expr {$class eq "fan-out" ? "-" : [llength [value_or $endpoints $class {}]]}]
  set total_area [expr {$total_area + $area}]
  puts [format "%-16s %8d %10s %10.2f" $class $count $ends $area]
}
puts [format "%-16s %8d %10s %10.2f" total [dict size $final_cells] "" $total_area]
if {[dict size $details] > 0} {
  puts ""
  puts "Other and fan-out cells, by start and endpoint, and where these lead"
  puts "through inverters and buffers:"
  foreach {text count} [lsort -stride 2 -index 0 [dict get $details]] {
    puts [format "  %-70s %5d" $text $count]
  }
}

# ----------------------------------------------------------------------------
# b. Stages
# ----------------------------------------------------------------------------
# A hold cell is counted as inserted by the first stage whose layout holds
# it. A name kept from one stage to the next whose endpoint changed is
# counted apart, since a repair may reuse a freed name.
ruled_title "b. Hold cells by the stage that inserted them"
puts [format "%-12s %-14s %8s %8s %8s %10s" layout stage cells new removed "moved end"]
set previous ""
set inserted [dict create]
set removed  [dict create]
foreach {layout label} $stages {
  set cells [dict get $found $layout]
  set added 0
  set gone  0
  set moved 0
  dict for {inst entry} $cells {
    if {$previous eq "" || ![dict exists $found $previous $inst]} {
      incr added
      dict set inserted $inst $layout
    } elseif {[lindex [dict get $found $previous $inst] 3] ne [lindex $entry 3]} {
      incr moved
    }
  }
  if {$previous ne ""} {
    dict for {inst entry} [dict get $found $previous] {
      if {![dict exists $cells $inst]} {
        incr gone
        dict set removed $inst [list $layout {*}$entry]
      }
    }
  }
  puts [format "%-12s %-14s %8d %8d %8d %10d" $layout.def $label [dict size $cells] $added $gone $moved]
  set previous $layout
}

puts ""
puts "Removed hold cells by the stage that removed them and their class before:"
puts [format "  %-14s %-16s %8s %10s" stage class cells "area um2"]
set removed_count [dict create]
set removed_area  [dict create]
dict for {inst entry} $removed {
  lassign $entry layout master class
  set key [list $layout $class]
  dict incr removed_count $key
  dict set removed_area $key [expr {[value_or $removed_area $key 0.0] + [master_area $master]}]
}
foreach key [lsort [dict keys $removed_count]] {
  lassign $key layout class
  puts [format "  %-14s %-16s %8d %10.2f" [dict get $stages $layout] $class \
        [dict get $removed_count $key] [dict get $removed_area $key]]
}
if {[dict size $removed_count] == 0} {
  puts "  none"
}

# ----------------------------------------------------------------------------
# c. Class by stage
# ----------------------------------------------------------------------------
ruled_title "c. Hold cells of final.def, class by inserting stage (cells, um2)"
set line [format "%-16s" class]
foreach {layout label} $stages {
  append line [format " %17s" $label]
}
puts $line
set table      [dict create]
set table_area [dict create]
dict for {inst entry} $final_cells {
  lassign $entry master class
  foreach key [list [list $class [dict get $inserted $inst]] [list total [dict get $inserted $inst]]] {
    dict incr table $key
    dict set table_area $key [expr {[value_or $table_area $key 0.0] + [master_area $master]}]
  }
}
foreach class [concat $classes total] {
  set line [format "%-16s" $class]
  foreach {layout label} $stages {
    set key [list $class $layout]
    append line [format " %6d %10.2f" [value_or $table $key 0] [value_or $table_area $key 0.0]]
  }
  puts $line
}

# ----------------------------------------------------------------------------
# d. Chain lengths
# ----------------------------------------------------------------------------
ruled_title "d. Hold cells per endpoint in final.def"
#             low  high
set bins {    1    1
              2    2
              3    3
              4    6
              7    1000000 }
puts [format "%-16s %9s %6s %6s %6s %6s %6s  %s" class endpoints 1 2 3 4-6 7+ masters]
set chain_cells [dict create]
set chain_first [dict create]
dict for {inst entry} $final_cells {
  lassign $entry master class detail endpoint depth
  if {$class eq "fan-out"} {
    continue
  }
  dict lappend chain_cells $endpoint $inst
  if {![dict exists $chain_first $endpoint] || $depth > [lindex [dict get $chain_first $endpoint] 1]} {
    dict set chain_first $endpoint [list $inst $depth]
  }
}
foreach class $classes {
  if {$class eq "fan-out"} {
    continue
  }
  set ends   [value_or $endpoints $class {}]
  set counts {}
  foreach {low high} $bins {
    set count 0
    foreach endpoint $ends {
      set length [llength [dict get $chain_cells $endpoint]]
      if {$length >= $low && $length <= $high} {
        incr count
      }
    }
    lappend counts $count
  }
  set masters [dict create]
  dict for {inst entry} $final_cells {
    if {[lindex $entry 1] eq $class} {
      dict incr masters [regsub {_ASAP7_75t} [lindex $entry 0] {}]
    }
  }
  set master_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    string cat $name " " $count
  }] ", "]
  puts [format "%-16s %9d %6d %6d %6d %6d %6d  %s" $class [llength $ends] {*}$counts $master_text]
}

proc same_leaf {graph launch capture} {
  if {$launch eq "-" || $capture eq "-"} {
    return ""
  }
  set launch_net  [dict get $graph connections {*}[split [regsub {/(CLK|clk)$} $launch { \1}] " "]]
  set capture_net [dict get $graph connections {*}[split [regsub {/(CLK|clk)$} $capture { \1}] " "]]
  expr {$launch_net eq $capture_net}
}

# ----------------------------------------------------------------------------
# Scan links and their clock leaves
# ----------------------------------------------------------------------------
# A scan link runs from a flip-flop's output, through buffers alone, to the
# SI pin of another. Its clock leaf is the net on each flip-flop's CLK pin.
set final_graph $graph
set leaf_links  [dict create]
dict for {inst master} [dict get $final_graph masters] {
  if {![string match SDF* $master] || ![dict exists $final_graph connections $inst SI]} {
    continue
  }
  set net [dict get $final_graph connections $inst SI]
  for {set steps 0} {$steps <= $chain_limit} {incr steps} {
    lassign [net_ends $final_graph $net] loads drivers
    if {[llength $drivers] != 1} {
      break
    }
    lassign [lindex $drivers 0] driver_inst driver_pin
    if {$driver_inst eq "PIN"} {
      break
    }
    set driver_master [dict get $final_graph masters $driver_inst]
    if {[is_buffer $driver_master]} {
      set net [lindex [cell_pin $final_graph $driver_inst INPUT] 1]
      continue
    }
    if {[is_register $driver_master]} {
      set same [same_leaf $final_graph [clock_pin $final_graph $driver_inst] [clock_pin $final_graph $inst]]
      dict set leaf_links $inst/SI [expr {$same eq "1"}]
    }
    break
  }
}

# ----------------------------------------------------------------------------
# e. Hold slack
# ----------------------------------------------------------------------------
# Every padded endpoint is timed in every mode. The sample takes every Nth
# endpoint of a class in name order, N being the class's endpoint count
# over the sample size, rounded up.
set rows {}
dict for {endpoint first} $chain_first {
  lassign [dict get $clock_pins $endpoint] launch capture
  set inside [expr {[lindex [dict get $final_cells [lindex $first 0]] 1] eq "other"}]
  lappend rows [list $endpoint "[lindex $first 0]/A" $launch $capture $inside]
}

set worsts [dict create [lindex $modes 0] [open_timing [lindex $modes 0]]]
set means  [dict create [lindex $modes 0] [register_clock_mean]]
set timed [time_endpoints [lindex $modes 0] $rows]

set endpoint_file [file tempfile endpoint_path]
puts $endpoint_file [join $rows "\n"]
close $endpoint_file
set ::env(HOLD_ENDPOINTS) $endpoint_path
foreach mode [lrange $modes 1 end] {
  set ::env(HOLD_MODE) $mode
  if {[catch {exec openroad -no_init -threads $threads -exit [info script] 2>@1} output]} {
    file delete $endpoint_path
    fail "the $mode session failed: [lindex [split $output \n] end]"
  }
  foreach line [split $output "\n"] {
    if {[string match "timing *" $line]} {
      lappend timed [lrange $line 1 end]
    } elseif {[string match "mean *" $line]} {
      dict set means $mode [lindex $line 1]
    } elseif {[string match "worst *" $line]} {
      dict set worsts $mode [lindex $line 1]
    }
  }
}
unset ::env(HOLD_MODE)
file delete $endpoint_path

# result: endpoint -> mode -> {with without delay launch capture path_end}
set result [dict create]
foreach row $timed {
  lassign $row mode endpoint with without delay launch capture path_end
  dict set result $endpoint $mode [list $with $without $delay $launch $capture $path_end]
}
foreach mode $modes {
  set count [llength [lmap endpoint [dict keys $result] {
    expr {[dict exists $result $endpoint $mode] ? 1 : [continue]}
  }]]
  if {$count != [dict size $chain_first]} {
    fail "[dict size $chain_first] padded endpoints, $count timed in $mode"
  }
}

proc column {value} {
  if {$value eq "" || $value eq "-"} {
    return [format %7s none]
  }
  format %7.1f $value
}

ruled_title "e. Hold slack at $corner with and without the padding (ps)"
puts "Parasitics $spef,"
puts "propagated clocks, $corner Liberty of every flavour. The slack without"
puts "the padding is the slack with it less the early arrival difference from"
puts "the first hold cell's input to the endpoint, on the edge that gives the"
puts "least. A class is judged in the mode that gives it the least slack."
puts ""
dict for {mode worst} $worsts {
  puts [format "Worst hold slack of the layout, %-5s %7.2f" $mode $worst]
}
puts ""
puts "Every padded endpoint:"
puts [format "%-16s %-5s %6s %8s %7s %7s %7s %7s %8s %7s %7s %6s" \
      class mode timed "with min" median max ">=[format %.0f $excess_slack]" delay \
      "w/o min" median max "<0"]
set judged [dict create]
foreach class $classes {
  set ends [value_or $endpoints $class {}]
  if {$class eq "fan-out" || [llength $ends] == 0} {
    continue
  }
  set least {}
  foreach mode $modes {
    set withs    {}
    set withouts {}
    set delays   {}
    foreach endpoint $ends {
      lassign [dict get $result $endpoint $mode] with without delay
      if {$with ne ""} {
        lappend withs    $with
        lappend withouts $without
        lappend delays   $delay
      }
    }
    if {[llength $withs] == 0} {
      puts [format "%-16s %-5s %6d  not checked" $class $mode 0]
      continue
    }
    set excess [llength [lmap value $withs { expr {$value >= $excess_slack ? 1 : [continue]} }]]
    set needed [llength [lmap value $withouts { expr {$value < 0 ? 1 : [continue]} }]]
    puts [format "%-16s %-5s %6d %8.1f %7.1f %7.1f %7d %7.1f %8.1f %7.1f %7.1f %6d" \
          $class $mode [llength $withs] \
          [percentile $withs 0] [percentile $withs 0.5] [percentile $withs 1] $excess \
          [percentile $delays 0.5] \
          [percentile $withouts 0] [percentile $withouts 0.5] [percentile $withouts 1] $needed]
    lappend least [list $mode [percentile $withs 0]]
  }
  set least [lsort -real -index 1 $least]
  set modes_alike [lmap entry $least {
    expr {[lindex $entry 1] - [lindex $least 0 1] < $tie ? [lindex $entry 0] : [continue]}
  }]
  dict set judged $class [join $modes_alike " and "]
}
puts ""
puts "Judged in:"
dict for {class text} $judged {
  puts [format "  %-16s %s" $class $text]
}

puts ""
puts "Class other, by the pin that ends the worst hold path through the"
puts "padding, judged mode:"
puts [format "  %-28s %9s %8s %8s %7s %8s %6s" "path end" endpoints "with min" median \
      ">=[format %.0f $excess_slack]" "w/o min" "<0"]
if {[dict exists $judged other]} {
  set mode [lindex [dict get $judged other] 0]
  set by_end [dict create]
  foreach endpoint [dict get $endpoints other] {
    lassign [dict get $result $endpoint $mode] with without delay launch capture path_end
    if {$with ne ""} {
      dict lappend by_end $path_end [list $with $without]
    }
  }
  foreach {path_end values} [lsort -stride 2 -index 0 $by_end] {
    set withs    [lmap value $values { lindex $value 0 }]
    set withouts [lmap value $values { lindex $value 1 }]
    set excess [llength [lmap value $withs { expr {$value >= $excess_slack ? 1 : [continue]} }]]
    set needed [llength [lmap value $withouts { expr {$value < 0 ? 1 : [continue]} }]]
    puts [format "  %-28s %9d %8.1f %8.1f %7d %8.1f %6d" $path_end [llength $values] \
          [percentile $withs 0] [percentile $withs 0.5] $excess [percentile $withouts 0] $needed]
  }
}

puts ""
puts "Early clock arrivals at the padded endpoints, judged mode (ps). Launch"
puts "is the register ahead of the chain, through inverters and buffers; the"
puts "mean is over clk's register clock pins."
puts [format "%-16s %-5s %7s %9s %9s %7s %7s %9s %7s %7s" \
      class mode mean capture "cap-mean" pairs "same" "cap-laun" min max]
foreach class $classes {
  if {![dict exists $judged $class]} {
    continue
  }
  set mode     [lindex [dict get $judged $class] 0]
  set captures {}
  set gaps     {}
  set same     0
  foreach endpoint [dict get $endpoints $class] {
    lassign [dict get $result $endpoint $mode] with without delay launch capture
    if {$capture ne "-"} {
      lappend captures $capture
    }
    if {$launch ne "-" && $capture ne "-"} {
      lappend gaps [expr {$capture - $launch}]
      incr same [same_leaf $final_graph {*}[dict get $clock_pins $endpoint]]
    }
  }
  set mean [dict get $means $mode]
  set line [format "%-16s %-5s %7.1f" $class $mode $mean]
  if {[llength $captures] > 0} {
    set capture [percentile $captures 0.5]
    append line [format " %9.1f %9.1f" $capture [expr {$capture - $mean}]]
  } else {
    append line [format " %9s %9s" none none]
  }
  append line [format " %7d %7d" [llength $gaps] $same]
  if {[llength $gaps] > 0} {
    append line [format " %9.1f %7.1f %7.1f" \
                 [percentile $gaps 0.5] [percentile $gaps 0] [percentile $gaps 1]]
  }
  puts $line
}

puts ""
puts "Sample of $sample_size endpoints a class, every Nth in name order; delay"
puts "is the chain's in the judged mode:"
puts [format "%-16s %4s %5s %7s %7s %7s %7s %7s  %s" \
      class N cells "func" "w/o" "shift" "w/o" "delay" endpoint]
foreach class $classes {
  if {![dict exists $judged $class]} {
    continue
  }
  set ends [dict get $endpoints $class]
  set step [expr {max(1, int(ceil(double([llength $ends]) / $sample_size)))}]
  set mode [lindex [dict get $judged $class] 0]
  for {set index 0} {$index < [llength $ends]} {incr index $step} {
    set endpoint [lindex $ends $index]
    set line [format "%-16s %4d %5d" $class $step [llength [dict get $chain_cells $endpoint]]]
    foreach column_mode $modes {
      lassign [dict get $result $endpoint $column_mode] with without
      append line " [column $with] [column $without]"
    }
    append line " [column [lindex [dict get $result $endpoint $mode] 2]]  $endpoint"
    puts $line
  }
}

# ----------------------------------------------------------------------------
# Clock leaves of scan links
# ----------------------------------------------------------------------------
set link_count  [dict size $leaf_links]
set link_same   [llength [lmap {endpoint same} $leaf_links { expr {$same ? 1 : [continue]} }]]
set padded      [value_or $endpoints "scan SI links" {}]
set padded_same [llength [lmap endpoint $padded {
  expr {[value_or $leaf_links $endpoint 0] ? 1 : [continue]}
}]]
puts ""
puts "Scan links in final.def, flip-flop to SI through buffers alone:"
puts [format "  %-8s %7s %10s" links all "same leaf"]
puts [format "  %-8s %7d %10d" every $link_count $link_same]
puts [format "  %-8s %7d %10d" padded [llength $padded] $padded_same]

puts ""
puts "hold_cells: [dict size $final_cells] hold cells, [dict size $chain_first] padded endpoints,\
      [expr {[clock seconds] - $started}] s"
