# ============================================================================
# measure_session.tcl
# Layout, corners and parasitics for the measurement scripts
# ============================================================================

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  fail "neither PLATFORM_DIR nor FLOW_HOME is set"
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "$variable names $::env($variable), which cannot be read"
  }
  return $::env($variable)
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare instance carries the flow's prefix. A spare flip-flop or clock
# gate has its clock pin tied low, so no clock reaches it until an ECO wires
# it.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]

proc is_spare {pin} {
  return [string match "${::spare_prefix}*" [get_full_name [$pin instance]]]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Every Vt flavour is read, so that a layout holding any of them loads.
proc read_layout {} {
  set lef_dir $::platform_dir/lef
  foreach lef [list asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeram_256x128.lef \
                    fakeram7_2048x39.lef] {
    read_lef $lef_dir/$lef
  }

  set layout [required_file LAYOUT]
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  puts "layout $layout"
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Corner names are the kit's process corners: SS, FF or TT. The SRAMs have
# one typical view, which serves every corner.
proc read_corners {corners} {
  define_corners {*}$corners
  set lib_dir $::platform_dir/lib/NLDM
  foreach corner $corners {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach flavour {RVT LVT SLVT} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
          fail "no $group $flavour Liberty for corner $corner"
        }
        read_liberty -corner $corner [lindex $found 0]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Without an extracted SPEF the wires are estimated from placement with the
# kit's layer values, which is good for trend only.
proc read_timing {corners} {
  read_sdc [required_file SDC]
  set_propagated_clock [all_clocks]

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [required_file SPEF]
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    puts "parasitics $spef"
  } else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
}
