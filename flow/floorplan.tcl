# ============================================================================
# floorplan.tcl
# Outline, macros, taps, blockages and pins of ttu
# ============================================================================

source flow/floorplan_settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design ttu

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Netlist's area in the frozen outline
# ----------------------------------------------------------------------------
set db           [ord::get_db]
set cell_area    0.0
set scan_area    0.0
set macro_area   0.0
set macros       {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set area [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
  }
  set scan_area [expr {$scan_area + $area}]
}

set tap_area  [master_area [$db findMaster $tap_master]]
set rows      [expr {round($core_height / $row_height)}]
set taps      [expr {$rows * (int($core_width / $tap_distance / 2) + 1)}]
set total     [expr {$scan_area + $macro_area + $taps * $tap_area}]

puts [format "Synthesized cell area   %10.1f um2" $cell_area]
puts [format "Cell area after scan    %10.1f um2" $scan_area]
puts [format "Macro area              %10.1f um2 (%d macros)" $macro_area [llength $macros]]
puts [format "Core                    %10.3f x %.3f um" $core_width $core_height]
puts [format "Utilization             %10.3f (%.2f at RTL freeze)" [expr {$total / ($core_width * $core_height)}] $core_utilization]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $die_margin}]
set die_y1  [expr {$core_y1 + $die_margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros by lane, type and unit
# ----------------------------------------------------------------------------
set row_master    [$db findMaster $row_macro]
set action_master [$db findMaster $action_macro]
set row_width     [microns [$row_master getWidth]]
set row_height_m  [microns [$row_master getHeight]]
set action_width  [microns [$action_master getWidth]]
set action_height [microns [$action_master getHeight]]

set macro_of [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_lane\[(\d)\].*g_type\[(\d)\]\.u_(filter|table|action)\.(u_\w+)\.u_ram$} \
          $name -> lane type unit member]} {
    error "macro $name does not follow the lane hierarchy"
  }
  dict set macro_of $lane,$type,$unit,$member $inst
}

set pair_width   [expr {2 * $row_width + $pair_channel}]
set action_pitch [expr {2 * $action_width + $action_channel}]
set stack_width  [expr {$west_strip + 4 * $pair_width + 2 * $action_pitch + $east_strip}]
set stack_fits   [expr {$stack_width <= $core_width}]
puts [format "Macro stack             %10.2f um needed, %.2f um wide: %s" \
        $stack_width $core_width [expr {$stack_fits ? "fits" : "west strip moves into the band"}]]

# Without room for the west strip, the input registers move to the west end
# of the band between the rows and the first pairs stand on the west edge.
set stack_x0 [expr {$core_x0 + ($stack_fits ? $west_strip : 0.0)}]
set east_room [expr {$core_x1 - $stack_x0 - 4 * $pair_width - 2 * $action_pitch}]
puts [format "East strip              %10.2f um" $east_room]
if {$east_room < 0} {
  error "the macros need [format %.2f [expr {-$east_room}]] um more than the core's width"
}

# place_macro puts the pins on track, which may move a macro off the core's
# edge by a few nanometres: it is then stepped back inside by one M4 pitch.
proc place_one {inst x y orientation} {
  set core [[$::block getCoreArea] yMax]
  set base [[$::block getCoreArea] yMin]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > $core} {
      set y [expr {$y - 0.048}]
    } elseif {[$box yMin] < $base} {
      set y [expr {$y + 0.048}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

foreach lane {0 1} {
  set y [expr {$lane == 0 ? $core_y1 - $row_height_m : $core_y0}]
  set x $stack_x0
  foreach pair $row_pairs {
    lassign $pair unit left right type
    lassign [dict get $pair_orientation $lane,$unit] left_orient right_orient
    place_one [dict get $macro_of $lane,$type,$unit,$left] $x $y $left_orient
    place_one [dict get $macro_of $lane,$type,$unit,$right] \
      [expr {$x + $row_width + $pair_channel}] $y $right_orient
    set x [expr {$x + $pair_width}]
  }
}

# Each action pair holds one type: lane 0's bank on the north edge, lane 1's
# on the south edge, their pins facing across one channel.
set x [expr {$stack_x0 + 4 * $pair_width}]
foreach type {0 1} {
  place_one [dict get $macro_of 0,$type,action,u_bank] \
    $x [expr {$core_y1 - $action_height}] [dict get $action_orientation 0]
  place_one [dict get $macro_of 1,$type,action,u_bank] \
    [expr {$x + $action_width + $action_channel}] $core_y0 [dict get $action_orientation 1]
  set x [expr {$x + $action_pitch}]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
tapcell \
  -tapcell_master $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# Rows in the pair channels are too short for the tap step.
set tap_columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend tap_columns $tap_y $tap_x
  }
}

proc row_has_tap {row} {
  set box [$row getBBox]
  if {![dict exists $::tap_columns [$box yMin]]} {
    return 0
  }
  foreach tap_x [dict get $::tap_columns [$box yMin]] {
    if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
      return 1
    }
  }
  return 0
}

set channel_taps  0
set tap_master_db [$db findMaster $tap_master]
set tap_step      [expr {round($tap_distance * $units)}]
foreach row [$block getRows] {
  if {[row_has_tap $row]} {
    continue
  }
  set box     [$row getBBox]
  set spacing [$row getSpacing]
  set count   [expr {([$box dx] + $tap_step - 1) / $tap_step}]
  set pitch   [expr {[$box dx] / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set tap_x [expr {[$box xMin] + $pitch * $index + $pitch / 2 - [$tap_master_db getWidth] / 2}]
    set tap_x [expr {[$box xMin] + (($tap_x - [$box xMin]) / $spacing) * $spacing}]
    set tap   [odb::dbInst_create $block $tap_master_db "TAP_CHANNEL_$channel_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr channel_taps
  }
}
puts "Taps added to rows the tap step left bare: $channel_taps"

# ----------------------------------------------------------------------------
# Soft blockages at the pair channels' mouths
# ----------------------------------------------------------------------------
foreach lane {0 1} {
  set x [expr {$stack_x0 + $row_width}]
  if {$lane == 0} {
    set mouth_y1 [expr {$core_y1 - $row_height_m}]
    set mouth_y0 [expr {$mouth_y1 - $mouth_depth}]
  } else {
    set mouth_y0 [expr {$core_y0 + $row_height_m}]
    set mouth_y1 [expr {$mouth_y0 + $mouth_depth}]
  }
  foreach pair $row_pairs {
    create_blockage -soft -region [list \
      [expr {$x - $mouth_overhang}] $mouth_y0 \
      [expr {$x + $pair_channel + $mouth_overhang}] $mouth_y1]
    set x [expr {$x + $pair_width}]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Tracks as make_tracks sets them: offset and pitch across the edge.
set pin_tracks {
  M4  {0.012 0.048}
  M5  {0.012 0.048}
  M6  {0.016 0.064}
  M7  {0.016 0.064}
}

proc on_track {layer value} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports along one span of an edge, layers taken in turn.
proc place_span {names edge low high layers} {
  set count [llength $names]
  set step  [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$low + ($index + 0.5) * $step}]]
    set width    [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::units)}]
    switch $edge {
      west  { set location [list $::pin_middle $position];                     set size [list $::pin_depth $width] }
      east  { set location [list [expr {$::die_x1 - $::pin_middle}] $position]; set size [list $::pin_depth $width] }
      south { set location [list $position $::pin_middle];                     set size [list $width $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set pin_middle   [expr {$pin_depth / 2}]
set die_middle_y [expr {$die_y1 / 2}]
set edge_low     [expr {$core_y0 + $pin_corner_gap}]
set edge_high    [expr {$core_y1 - $pin_corner_gap}]
if {$stack_fits} {
  set west_low   $edge_low
  set west_high  $edge_high
} else {
  set west_low   [expr {$core_y0 + $row_height_m + $macro_halo_y}]
  set west_high  [expr {$core_y1 - $row_height_m - $macro_halo_y}]
}
set west_middle [expr {($west_low + $west_high) / 2}]

place_span [ports_like prs0_*] west $west_middle $west_high $side_pin_layers
place_span [ports_like prs1_*] west $west_low $west_middle $side_pin_layers
place_span [ports_like dn0_*]  east $die_middle_y $edge_high $side_pin_layers
place_span [ports_like dn1_*]  east $edge_low $die_middle_y $side_pin_layers

# South edge: register port west of the clock, test pins east of it.
set die_middle_x  [expr {$die_x1 / 2}]
set south_low     [expr {$core_x0 + $pin_corner_gap}]
set south_high    [expr {$core_x1 - $pin_corner_gap}]
set register_pins [concat [ports_like s_axi_a*] [ports_like s_axi_w*] [ports_like s_axi_b*] \
                     [ports_like s_axi_r*] aclk_out rst_n]
set test_pins     [concat test_mode scan_en [ports_like scan_in*] [ports_like scan_out*]]

place_pin -pin_name clk -layer M7 -location [list [on_track M7 $die_middle_x] $pin_middle] \
  -pin_size [list 0.032 $pin_depth] -force_to_die_boundary -placed_status
place_span $register_pins south $south_low [expr {$die_middle_x - 1.0}] $south_pin_layers
place_span $test_pins     south [expr {$die_middle_x + 1.0}] $south_high $south_pin_layers

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
