# ============================================================================
# spare_report.tcl
# Spare cells of a stage against the placement's list
# ============================================================================

# The stage that sources this sets spare_stage to its name.
set spare_prefix $::env(SPARE_PREFIX)
set spare_block  [ord::get_db_block]
set spare_dbu    [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# List of the placement
# ----------------------------------------------------------------------------
set spare_regions [dict create]
set file [open $::env(RESULTS_DIR)/spare_clusters.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line number region class
    dict set spare_regions $number [list $region $class]
}
close $file

set spare_expected [dict create]
set file [open $::env(RESULTS_DIR)/spares.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 5} {
        error "spare_report: unreadable line in spares.txt: $line"
    }
    lassign $line name master x y orient
    dict set spare_expected $name [list $master [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}] $orient]
}
close $file
if {[dict size $spare_expected] == 0} {
    error "spare_report: spares.txt lists no spare"
}

# ----------------------------------------------------------------------------
# Spares in the layout
# ----------------------------------------------------------------------------
set spare_found [dict create]
foreach inst [$spare_block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        dict set spare_found [$inst getName] $inst
    }
}

set spare_faults {}
set spare_counts [dict create moved 0 resized 0 removed 0 renamed 0 added 0 unfixed 0 wired 0 untouched 0]
proc spare_fault {kind text} {
    dict incr ::spare_counts $kind
    lappend ::spare_faults [format "%-10s %s" $kind $text]
}

# A cluster's cells and tie net share the stem of their names.
proc spare_stem {name} {
    if {![regexp "^($::spare_prefix\[^_\]+_)" $name -> stem]} {
        return ""
    }
    return $stem
}

set spare_missing {}
set spare_by_master [dict create]
set spare_by_class  [dict create]
dict for {name expected} $spare_expected {
    lassign $expected master x y orient
    if {![dict exists $spare_found $name]} {
        lappend spare_missing $name
        continue
    }
    set inst [dict get $spare_found $name]
    set now  [[$inst getMaster] getName]
    lassign [$inst getLocation] now_x now_y
    if {$now ne $master} {
        spare_fault resized "$name from $master to $now"
    }
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        spare_fault moved [format "%s from %.3f %.3f %s to %.3f %.3f %s" $name \
                               [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] $orient \
                               [expr {double($now_x) / $spare_dbu}] [expr {double($now_y) / $spare_dbu}] [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        spare_fault unfixed "$name is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
        spare_fault untouched "$name has lost dont_touch"
    }

    # Every input and the tie cell's output are on the cluster's tie net, and
    # every other output is open.
    set tie [spare_stem $name]tie
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            continue
        }
        set net  [$iterm getNet]
        set pin  [[$iterm getMTerm] getName]
        set want [expr {[$iterm isInputSignal] || [string match TIE* $now] ? $tie : ""}]
        set have [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$have ne $want} {
            spare_fault wired "$name/$pin on [expr {$have eq {} ? {no net} : $have}], not [expr {$want eq {} ? {open} : $want}]"
        }
    }

    dict incr spare_by_master $now
    regexp {c(\d+)_$} [spare_stem $name] -> digits
    lassign [dict get $spare_regions [scan $digits %d]] region class
    dict incr spare_by_class "$now,$class"
}

# A missing spare whose master and place another spare name took was
# renamed.
dict for {name inst} $spare_found {
    if {[dict exists $spare_expected $name]} {
        continue
    }
    set renamed ""
    foreach missing $spare_missing {
        lassign [dict get $spare_expected $missing] master x y
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] eq $master && $now_x == $x && $now_y == $y} {
            set renamed $missing
        }
    }
    if {$renamed ne ""} {
        spare_fault renamed "$renamed to $name"
        set spare_missing [lsearch -all -inline -not -exact $spare_missing $renamed]
    } else {
        spare_fault added "$name ([[$inst getMaster] getName]) is not in spares.txt"
    }
}
foreach name $spare_missing {
    spare_fault removed $name
}

# Tie nets hold their own cluster's pins alone.
set spare_ties 0
foreach net [$spare_block getNets] {
    set name [$net getName]
    if {![string match $spare_prefix*_tie $name]} {
        continue
    }
    incr spare_ties
    if {![$net isDoNotTouch]} {
        spare_fault untouched "$name has lost dont_touch"
    }
    if {[llength [$net getBTerms]] > 0} {
        spare_fault wired "$name reaches a port"
    }
    set stem [spare_stem $name]
    foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        if {![string match $stem* $owner]} {
            spare_fault wired "$name reaches $owner/[[$iterm getMTerm] getName]"
        }
    }
}
if {$spare_ties != [dict size $spare_regions]} {
    spare_fault removed "[dict size $spare_regions] clusters but $spare_ties tie nets"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set spare_classes {}
dict for {number entry} $spare_regions {
    set class [lindex $entry 1]
    if {$class ni $spare_classes} {
        lappend spare_classes $class
    }
}

set file [open $::env(REPORTS_DIR)/spares_$spare_stage.rpt w]
puts $file "Spare cells after the $spare_stage stage, by master and region:"
puts $file ""
set header [format "%-24s" master]
foreach class $spare_classes {
    append header [format " %14s" $class]
}
puts $file "$header [format %8s total]"
foreach master [lsort [dict keys $spare_by_master]] {
    set line [format "%-24s" $master]
    foreach class $spare_classes {
        set count [expr {[dict exists $spare_by_class "$master,$class"] ? [dict get $spare_by_class "$master,$class"] : 0}]
        append line [format " %14d" $count]
    }
    puts $file "$line [format %8d [dict get $spare_by_master $master]]"
}
puts $file ""
puts $file "Differences from spares.txt:"
dict for {kind count} $spare_counts {
    puts $file [format "%-10s %6d" $kind $count]
}
puts $file ""
foreach line $spare_faults {
    puts $file $line
}
close $file

set spare_total [tcl::mathop::+ {*}[dict values $spare_by_master]]
set spare_summary "spares: $spare_stage, $spare_total of [dict size $spare_expected] cells in [dict size $spare_regions] clusters"
dict for {kind count} $spare_counts {
    append spare_summary ", $count $kind"
}
puts $spare_summary

if {[llength $spare_faults] > 0} {
    error "spare_report: [llength $spare_faults] differences from spares.txt after $spare_stage, see $::env(REPORTS_DIR)/spares_$spare_stage.rpt"
}
