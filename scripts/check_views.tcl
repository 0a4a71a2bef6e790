# ============================================================================
# check_views.tcl
# Read-back of the hand-off views against the netlist
# ============================================================================

set views  $::env(VIEWS_DIR)
set report $::env(CHECK_REPORT)
set lines  {}
set failed {}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
read_verilog $views/ttu.v

# The cells need no timing here, only their pins.
suppress_message ORD 2011
link_design ttu

set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}
set supplies {VDD power VSS ground}
lappend lines [format "%-24s %5d ports" ttu.v [dict size $netlist]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Every view must carry exactly the netlist's signal ports with their
# directions, and the supply pins VDD and VSS.
proc compare {view ports} {
    global netlist supplies lines failed
    set faults {}
    dict for {name direction} [dict merge $netlist $supplies] {
        if {![dict exists $ports $name]} {
            lappend faults "missing $name"
        } elseif {[dict get $ports $name] ne $direction} {
            lappend faults "$name is [dict get $ports $name], not $direction"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $netlist $name] && ![dict exists $supplies $name]} {
            lappend faults "extra $name ($direction)"
        }
    }
    if {[llength $faults]} {
        lappend failed $view
        lappend lines [format "%-24s %5d ports  FAIL" $view [dict size $ports]]
        foreach fault [lrange $faults 0 19] {
            lappend lines "    $fault"
        }
        if {[llength $faults] > 20} {
            lappend lines "    and [expr {[llength $faults] - 20}] more"
        }
    } else {
        lappend lines [format "%-24s %5d ports  pass" $view [dict size $ports]]
    }
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
read_lef $views/ttu.lef
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster ttu]
    if {$found ne "NULL"} {
        set master $found
    }
}
set ports {}
if {$master ne ""} {
    foreach mterm [$master getMTerms] {
        set direction [string tolower [$mterm getIoType]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set direction [string tolower [$mterm getSigType]]
        }
        dict set ports [$mterm getName] $direction
    }
}
compare ttu.lef $ports

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------
set libs [lsort [glob -nocomplain $views/ttu_*.lib]]
if {![llength $libs]} {
    lappend failed "Liberty models"
    lappend lines "no Liberty model in $views"
}
foreach lib $libs {
    set library [file rootname [file tail $lib]]
    read_liberty $lib

    set ports {}
    set cell  [lindex [get_lib_cells -quiet $library/ttu] 0]
    if {$cell ne ""} {
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set bits [list $port]
            if {[$port has_members]} {
                set bits {}
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend bits [$members next]
                }
                $members finish
            }
            foreach bit $bits {
                dict set ports [get_name $bit] [get_property $bit direction]
            }
        }
        $iterator finish
    }
    compare [file tail $lib] $ports
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[llength $failed]} {
    lappend lines "FAIL: views that differ from the netlist: [join $failed {, }]"
} else {
    lappend lines "PASS: every view matches the netlist"
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {[llength $failed]} {
    exit 1
}
