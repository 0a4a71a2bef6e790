# ============================================================================
# check_floorplan.tcl
# Holds a layout to the floorplan and scan targets
# ============================================================================

# Run from the project's root on a DEF of any stage from the floorplan on:
#   CHECK_DEF=build/ttu/5_place.def openroad -no_init -exit scripts/check_floorplan.tcl
# with LEF_FILES in the environment. PENDING names another pending list.

source flow/floorplan_settings.tcl

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
# A miss listed under its key, NAME/floorplan/ITEM, is open rather than
# failed. A miss with a figure is listed only while the row's first
# percentage is that figure, so a row left from an earlier layout fails.
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set pending [dict create]
if {[file exists $pending_file]} {
  if {[catch {open $pending_file} file]} {
    puts "FLOORPLAN CHECK FAILED: $pending_file cannot be read"
    exit 1
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}
puts "info   [dict size $pending] rows in $pending_file"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set design [$block getName]
set misses 0
set open   0

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc miss {item message {figure ""}} {
  set key $::design/floorplan/$item
  if {![dict exists $::pending $key]} {
    puts "MISS   $message"
    incr ::misses
    return
  }
  set listed "no figure"
  regexp {[0-9]+(\.[0-9]+)?%} [dict get $::pending $key] listed
  if {$figure ne "" && $listed ne $figure} {
    puts "MISS   $message; $key lists $listed, measured $figure"
    incr ::misses
  } else {
    puts "OPEN   $message; listed as $key"
    incr ::open
  }
}

proc pass {message} {
  puts "ok     $message"
}

set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_w   [microns [$core dx]]
set core_h   [microns [$core dy]]

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------
# Before the scan swap every flip-flop counts at its scan twin's area, so
# that each stage is held to the same figure.
#
# The outline was sized for the cells, taps and macros of the scan stage, so
# utilization counts the instances of that stage's DEF. The cells that
# placement and repair add raise the placed figure, which is given beside it.
set sized_def [file join [file dirname $::env(CHECK_DEF)] 4_scan.def]
if {[info exists ::env(SIZED_DEF)]} {
  set sized_def $::env(SIZED_DEF)
}
if {![file readable $sized_def]} {
  puts "FLOORPLAN CHECK FAILED: $sized_def cannot be read"
  exit 1
}
set sized  [dict create]
set file   [open $sized_def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set sized $name 1
  }
}
close $file

set used  0.0
set added 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $sized [$inst getName]]} {
    set used [expr {$used + $area}]
  } else {
    set added [expr {$added + $area}]
  }
}
set utilization [expr {$used / ($core_w * $core_h)}]
puts [format "info   placed utilization %.3f, with %.1f um2 of cells added after the scan stage" \
        [expr {($used + $added) / ($core_w * $core_h)}] $added]
set aspect      [expr {$core_w / $core_h}]

# The outline is the one fixed at RTL freeze, to within a site and a row.
set line [format "core %.3f x %.3f um against %.3f x %.3f, aspect %.4f" \
            $core_w $core_h $core_width $core_height $aspect]
if {abs($core_w - $core_width) > $site_width || abs($core_h - $core_height) > $row_height} {
  miss outline $line
} elseif {abs($aspect / $core_aspect - 1.0) > $aspect_tolerance} {
  miss outline $line
} else {
  pass $line
}

set utilization_tolerance 0.01
set figure [format "%.1f%%" [expr {100.0 * $utilization}]]
set line   [format "utilization %s against %.0f%%, tolerance %.0f point" \
              $figure [expr {100.0 * $core_utilization}] [expr {100.0 * $utilization_tolerance}]]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  miss utilization $line $figure
} else {
  pass $line
}

# ----------------------------------------------------------------------------
# Macros: place in the row, orientation and edge
# ----------------------------------------------------------------------------
set edge_tolerance 0.1
set roles {}
foreach pair $row_pairs {
  lassign $pair unit left right type
  lappend roles [list $type $unit $left 0] [list $type $unit $right 1]
}
lappend roles {0 action u_bank 0} {1 action u_bank 0}

set placed [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_lane\[(\d)\].*g_type\[(\d)\]\.u_(filter|table|action)\.(u_\w+)\.u_ram$} \
          $name -> lane type unit member]} {
    miss macros "macro $name is outside the lane hierarchy"
    continue
  }
  dict set placed $lane,$type,$unit,$member $inst
}

foreach lane {0 1} {
  set order {}
  foreach role $roles {
    lassign $role type unit member side
    set key $lane,$type,$unit,$member
    if {![dict exists $placed $key]} {
      miss macros "macro lane $lane type $type $unit $member is missing"
      continue
    }
    set inst [dict get $placed $key]
    set box  [$inst getBBox]
    if {$unit eq "action"} {
      set expected [dict get $action_orientation $lane]
    } else {
      set expected [lindex [dict get $pair_orientation $lane,$unit] $side]
    }
    set orient [$inst getOrient]
    set north  [expr {abs([microns [$core yMax]] - [microns [$box yMax]]) <= $edge_tolerance}]
    set south  [expr {abs([microns [$box yMin]] - [microns [$core yMin]]) <= $edge_tolerance}]
    set edge   [expr {$lane == 0 ? "north" : "south"}]
    if {$orient ne $expected} {
      miss macros "macro lane $lane type $type $unit $member is $orient, planned $expected"
    } elseif {($lane == 0 && !$north) || ($lane == 1 && !$south)} {
      miss macros "macro lane $lane type $type $unit $member is off the $edge core edge"
    }
    lappend order [list [$box xMin] "$type $unit $member"]
  }
  set sorted [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
  if {$sorted ne [lmap item $order {lindex $item 1}]} {
    miss macros "lane $lane macros out of pipeline order west to east: [join $sorted {, }]"
  }
}
pass "[llength $macros] macros checked for order, orientation and edge"

# ----------------------------------------------------------------------------
# Keep-outs and soft blockages
# ----------------------------------------------------------------------------
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr crowded
      break
    }
  }
}
if {$crowded > 0} {
  miss keepouts "$crowded rows reach into a macro keep-out"
} else {
  pass "no row within $macro_halo_x x $macro_halo_y um of a macro"
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set mouths [expr {2 * [llength $row_pairs]}]
if {$soft < $mouths} {
  miss blockages "$soft soft blockages, one is planned at each of the $mouths pair channels' mouths"
} else {
  pass "$soft soft blockages at the pair channels' mouths"
}

# ----------------------------------------------------------------------------
# Taps in every row
# ----------------------------------------------------------------------------
set tap_columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend tap_columns $tap_y $tap_x
  }
}

set short_limit   [expr {round(14.0 * $units)}]
set channel_rows  0
set channel_taps  0
set bare_rows     0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set taps 0
  if {[dict exists $tap_columns [$box yMin]]} {
    foreach tap_x [dict get $tap_columns [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        incr taps
      }
    }
  }
  if {$taps == 0} {
    incr bare_rows
  }
  if {[$box dx] < $short_limit} {
    incr channel_rows
    incr channel_taps $taps
  }
}
set line "$channel_rows channel rows under 14 um hold $channel_taps taps"
if {$bare_rows > 0} {
  miss taps "$bare_rows rows without a tap; $line"
} else {
  pass "every row has a tap; $line"
}

# ----------------------------------------------------------------------------
# Ports on their planned edge and layers
# ----------------------------------------------------------------------------
set die_x0  [$die xMin]
set die_y0  [$die yMin]
set die_x1  [$die xMax]
set die_y1  [$die yMax]
set plan {
  prs0_*          west   {M4 M6}
  prs1_*          west   {M4 M6}
  dn0_*           east   {M4 M6}
  dn1_*           east   {M4 M6}
  s_axi_*         south  {M5 M7}
  aclk_out        south  {M5 M7}
  scan_*          south  {M5 M7}
  test_mode       south  {M5 M7}
  rst_n           south  {M5 M7}
  clk             south  {M5 M7}
}

proc pin_edge {box} {
  if {[$box xMin] == $::die_x0} { return west }
  if {[$box xMax] == $::die_x1} { return east }
  if {[$box yMin] == $::die_y0} { return south }
  if {[$box yMax] == $::die_y1} { return north }
  return inside
}

set lane_y [dict create]
set wrong  0
set ports  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr ports
  set rule ""
  foreach {pattern edge layers} $plan {
    if {[string match $pattern $name]} {
      set rule [list $pattern $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    miss ports "port $name has no planned edge"
    incr wrong
    continue
  }
  lassign $rule pattern edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss ports "port $name is not placed"
    incr wrong
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side  [pin_edge $box]
      if {$side ne $edge || $layer ni $layers} {
        miss ports "port $name is on the $side edge on $layer, planned $edge on [join $layers { or }]"
        incr wrong
      }
      dict lappend lane_y $pattern [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$name eq "clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

# Lane 0 takes the north part of its edges, lane 1 the south part.
foreach {north south} {prs0_* prs1_* dn0_* dn1_*} {
  if {[dict exists $lane_y $north] && [dict exists $lane_y $south] &&
      [tcl::mathfunc::min {*}[dict get $lane_y $north]] <= [tcl::mathfunc::max {*}[dict get $lane_y $south]]} {
    miss ports "ports $north and $south overlap; lane 0 must lie north of lane 1"
    incr wrong
  }
}
set centre [expr {($die_x0 + $die_x1) / 2}]
if {[info exists clock_x] && abs($clock_x - $centre) > 0.05 * ($die_x1 - $die_x0)} {
  miss ports [format "clk is %.1f um from the south edge's centre" [microns [expr {abs($clock_x - $centre)}]]]
  incr wrong
}
if {$wrong == 0} {
  pass "$ports ports on their planned edges and layers"
}

# ----------------------------------------------------------------------------
# Signal layers in the flow's settings
# ----------------------------------------------------------------------------
set top_allowed [lindex $signal_layers end]
set ranges {}
foreach file [glob -nocomplain flow/*.tcl flow/*.mk] {
  set handle [open $file]
  set text   [read $handle]
  close $handle
  foreach {all low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(M\d)-(M\d)} $text] {
    lappend ranges [list $file $low $high]
  }
}
if {[llength $ranges] == 0} {
  miss layers "no signal layer range (set_routing_layers -signal) in the flow's scripts"
}
foreach range $ranges {
  lassign $range file low high
  if {$low ni $signal_layers || $high ni $signal_layers} {
    miss layers "$file routes signals on $low to $high, planned [lindex $signal_layers 0] to $top_allowed"
  } else {
    pass "$file routes signals on $low to $high"
  }
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer {M8 M9} {
    if {[$wire getLength [[ord::get_db_tech] findLayer $layer]] > 0} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  miss layers "$high_wires signal nets have wires on M8 or M9"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains 0
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set input  [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set feeds_chain 0
  foreach iterm [[$input getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set feeds_chain 1
    }
  }
  set driven 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  incr stitched $feeds_chain
  incr chains [expr {$feeds_chain && $driven}]
}
if {$stitched == 0} {
  pass "scan chains not stitched yet, not judged"
} elseif {$chains != $scan_chains} {
  miss chains "$chains complete scan chains, planned $scan_chains"
} else {
  pass "$chains scan chains from scan_in to scan_out"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses not covered by $pending_file, $open listed"
  exit 1
}
if {$open > 0} {
  puts "FLOORPLAN CHECK OPEN: $open listed in $pending_file"
  exit 0
}
puts "FLOORPLAN CHECK PASSED"
