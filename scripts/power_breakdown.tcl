# ============================================================================
# power_breakdown.tcl
# Power by cell group and leakage by flavour
# ============================================================================

# Run from the project's root with ACTIVITY naming a VCD of the power
# workload bench or a Tcl file of pin activities, such as sign-off's:
#   LAYOUT=build/ttu/final.def SPEF=build/ttu/final.spef SDC=constraints/ttu_func.sdc \
#   CORNER=TT ACTIVITY=build/signoff/ttu/activity/activity.tcl \
#     openroad -no_init -exit scripts/power_breakdown.tcl

source [file join [file dirname [info script]] measure_session.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
if {$corner ni {TT SS}} {
  fail "CORNER is $corner, not TT or SS"
}

read_layout

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The timer's activity walk stops at a clock-to-output arc of a cell that
# has no flip-flop group, so the file's activity at the SRAMs' read data,
# and in the logic behind them, would go unread. The SRAMs are read from
# copies with that arc combinational, written for this session and deleted
# at once. This script reports no timing.
define_corners $corner
set lib_dir $::platform_dir/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      fail "no $group $flavour Liberty for corner $corner"
    }
    read_liberty -corner $corner [lindex $found 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_2048x39} {
  set handle [open $lib_dir/$sram.lib]
  set text   [read $handle]
  close $handle
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] == 0} {
    fail "$sram.lib has no clock-to-output arc"
  }
  set handle [file tempfile copy $sram.lib]
  puts -nonewline $handle $text
  close $handle
  read_liberty -corner $corner $copy
  file delete $copy
}

set conditions [[lindex [get_libs asap7sc7p5t_*] 0] default_operating_conditions]
puts [format "cells  %s Liberty, %.2f V, %.0f C" $corner [$conditions voltage] [$conditions temperature]]
foreach library [get_libs fakeram*] {
  set conditions [$library default_operating_conditions]
  puts [format "SRAMs  %s, typical Liberty, %.2f V, %.0f C, the only view" [get_name $library] \
    [$conditions voltage] [$conditions temperature]]
}

# ----------------------------------------------------------------------------
# Parasitics, constraints and activity
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the extracted
# layout, so the parasitics are read ahead of the constraints.
read_spef -corner $corner [required_file SPEF]
set ::clock_tree_built 1
read_sdc [required_file SDC]
set_propagated_clock [all_clocks]

set activity [required_file ACTIVITY]
if {[file size $activity] == 0} {
  fail "ACTIVITY $activity is empty"
}
switch -glob -- $activity {
  *.vcd {
    set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : "power_workload_tb/bench/dut"}]
    read_vcd -scope $scope $activity
  }
  *.tcl {
    # Sign-off's activity file keeps its figures in namespace so, which
    # must exist before the file is sourced.
    namespace eval ::so {}
    source $activity
  }
  default {
    fail "ACTIVITY $activity is neither a VCD nor a Tcl file"
  }
}
puts "activity $activity"

# ----------------------------------------------------------------------------
# Cells by group
# ----------------------------------------------------------------------------
# Clock nets are the nets of signal type CLOCK and the nets that reach a
# clock pin of a register, SRAM or clock gate. Fillers, decaps and taps are
# left out.
set cells          {}
set clock_pin_nets [dict create]
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$inst liberty_cell] eq "NULL" || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock] && [$pin net] ne "NULL"} {
      dict set clock_pin_nets [get_full_name [$pin net]] 1
    }
  }
}

proc is_clock_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::clock_pin_nets [get_full_name $net]]} {
    return 1
  }
  expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}
}

# A buffer or inverter on a clock net belongs to the clock network, as does
# any cell that drives one: the clock muxes and the divider's buffers.
proc cell_group {inst} {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    return sram
  }
  if {[get_property $inst is_clock_gate]} {
    return clock
  }
  set register     0
  set on_clock     0
  set drives_clock 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
    if {[is_clock_net [$pin net]]} {
      set on_clock 1
      if {[get_property $pin direction] eq "output"} {
        set drives_clock 1
      }
    }
  }
  set buffer [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
  set name   [get_full_name $inst]
  if {$register} {
    return register
  }
  if {$drives_clock || ($buffer && $on_clock)} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match input* $name] || [string match output* $name]} {
    return port
  }
  return logic
}

set groups  {sram clock register hold port logic}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
foreach inst $cells {
  dict lappend members [cell_group $inst] $inst
}

# ----------------------------------------------------------------------------
# Annotated pins
# ----------------------------------------------------------------------------
# A pin counts when the activity file gave it a figure. The timer's list of
# unannotated pins is read, since at a pin of the clock tree the timer
# reports the clock's activity, not the file's.
with_output_to_variable report {report_activity_annotation -report_unannotated}
set unannotated [dict create]
set listing     0
foreach line [split $report \n] {
  if {$line eq "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

set pin_count 0
set annotated 0
foreach inst $cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {![dict exists $unannotated [get_full_name $pin]]} {
      incr annotated
    }
  }
}
if {$pin_count == 0} {
  fail "no pin of a cell with Liberty"
}
puts [format "annotated %d of %d pins, %.2f%%" $annotated $pin_count [expr {100.0 * $annotated / $pin_count}]]

# ----------------------------------------------------------------------------
# Power of each group
# ----------------------------------------------------------------------------
# Figures are kept as {switching internal leakage} in W.
proc flavour {cell} {
  switch -regexp -- $cell {
    {^fakeram}       { return SRAM }
    {_ASAP7_75t_R$}  { return RVT }
    {_ASAP7_75t_L$}  { return LVT }
    {_ASAP7_75t_SL$} { return SLVT }
  }
  fail "cell $cell is of no known flavour"
}

set scene   [sta::cmd_scene]
set power   [dict create]
set leakage [dict create RVT {0 0.0} LVT {0 0.0} SLVT {0 0.0} SRAM {0 0.0}]
foreach group $groups {
  set sum {0.0 0.0 0.0}
  foreach inst [dict get $members $group] {
    lassign [sta::instance_power $inst $scene] internal switching cell_leakage
    set sum [lmap total $sum value [list $switching $internal $cell_leakage] {expr {$total + $value}}]
    set flavour [flavour [get_property $inst ref_name]]
    lassign [dict get $leakage $flavour] count value
    dict set leakage $flavour [list [incr count] [expr {$value + $cell_leakage}]]
  }
  dict set power $group $sum
}

# ----------------------------------------------------------------------------
# Clock pin share of registers and SRAMs
# ----------------------------------------------------------------------------
# The clock pin share is the internal power that a register or SRAM draws
# with its clock pin at its own activity and every other pin at density 0.
# Each pin keeps its duty, so the states in the Liberty's when conditions
# stay as they were. The share moves from its group to the clock network.
# Every activity is read before the first is set, since each setting sends
# the timer through the whole design again at the next reading.
set settings {}
foreach group {register sram} {
  foreach inst [dict get $members $group] {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      lassign [get_property $pin activity] density duty
      if {![get_property $pin is_clock]} {
        set density 0.0
      }
      lappend settings $pin $density $duty
    }
  }
}
foreach {pin density duty} $settings {
  sta::set_power_pin_activity $pin $density $duty
}

set clock_share [dict create]
foreach group {register sram} {
  set share 0.0
  foreach inst [dict get $members $group] {
    set share [expr {$share + [lindex [sta::instance_power $inst $scene] 0]}]
  }
  dict set clock_share $group $share
  dict set power $group [lreplace [dict get $power $group] 1 1 [expr {[lindex [dict get $power $group] 1] - $share}]]
  dict set power clock  [lreplace [dict get $power clock] 1 1 [expr {[lindex [dict get $power clock] 1] + $share}]]
}

# ----------------------------------------------------------------------------
# SRAM estimate
# ----------------------------------------------------------------------------
# Sign-off adds its own figure for each SRAM to the Liberty power, from
# macro_mw in the limits file.
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/ttu.limits.toml"}]
set handle [open $limits]
set text   [read $handle]
close $handle
set macro_mw [dict create]
foreach {line cell value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $text] {
  dict set macro_mw $cell $value
}
set estimate 0.0
foreach inst [dict get $members sram] {
  set cell [get_property $inst ref_name]
  if {![dict exists $macro_mw $cell]} {
    fail "$limits gives no macro_mw for $cell"
  }
  set estimate [expr {$estimate + [dict get $macro_mw $cell]}]
}

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
set labels [dict create \
  sram     "SRAMs, Liberty" \
  clock    "clock network" \
  register "registers" \
  hold     "hold cells" \
  port     "port buffers" \
  logic    "combinational logic"]

proc row {label figures} {
  lassign $figures switching internal leakage
  puts [format "%-34s %10.3f %10.3f %10.3f %10.3f" $label [expr {1e3 * $switching}] [expr {1e3 * $internal}] \
    [expr {1e3 * $leakage}] [expr {1e3 * ($switching + $internal + $leakage)}]]
}

puts ""
puts [format "%-34s %10s %10s %10s %10s" "power, mW" switching internal leakage total]
set sum {0.0 0.0 0.0}
foreach group $groups {
  set figures [dict get $power $group]
  row [dict get $labels $group] $figures
  set sum [lmap total $sum value $figures {expr {$total + $value}}]
}
row total $sum
set timer_total [expr {1e3 * [tcl::mathop::+ {*}$sum]}]
puts [format "%-34s %43.3f" "SRAM estimate, added by sign-off" $estimate]
puts [format "%-34s %43.3f" "total with SRAM estimate" [expr {$timer_total + $estimate}]]

puts ""
puts [format "clock pins in the clock network: registers %.3f mW, SRAMs %.3f mW" \
  [expr {1e3 * [dict get $clock_share register]}] [expr {1e3 * [dict get $clock_share sram]}]]
dict for {cell value} $macro_mw {
  puts "SRAM estimate: $value mW for each $cell, from $limits"
}

# ----------------------------------------------------------------------------
# Leakage by flavour
# ----------------------------------------------------------------------------
puts ""
puts [format "%-10s %8s %12s" "leakage" cells "uW, $corner"]
set total_count 0
set total_value 0.0
dict for {flavour figures} $leakage {
  lassign $figures count value
  puts [format "%-10s %8d %12.1f" $flavour $count [expr {1e6 * $value}]]
  incr total_count $count
  set total_value [expr {$total_value + $value}]
}
puts [format "%-10s %8d %12.1f" total $total_count [expr {1e6 * $total_value}]]
