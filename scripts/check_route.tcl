# ============================================================================
# check_route.tcl
# Router violations in a layout's DRC report
# ============================================================================
# Usage: tclsh scripts/check_route.tcl REPORT

if {$argc != 1} {
    puts "usage: tclsh scripts/check_route.tcl REPORT"
    exit 2
}
set report [lindex $argv 0]

if {![file isfile $report]} {
    puts "FAIL: $report missing, the layout was not checked"
    exit 1
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# Each marker opens with its type, and its detail lines follow indented. A
# line of any other form fails the check, so that a report in a changed
# format is never read as clean.
set violations 0
set type       ""
set counts     [dict create]
set firsts     [dict create]
set number     0
set file [open $report]
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
        incr violations
    } elseif {$type ne "" && [regexp {^\s+bbox = (\([^)]*\)) - \([^)]*\) on Layer (\S+)\s*$} $line -> corner layer]} {
        set group [list $type $layer]
        if {![dict exists $counts $group]} {
            dict set firsts $group $corner
        }
        dict incr counts $group
    } elseif {$type ne "" && [regexp {^\s+(srcs|comment):} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        close $file
        puts "FAIL: $report line $number not understood: $line"
        exit 1
    }
}
close $file

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[dict size $counts] > 0} {
    puts [format "%-24s %-6s %6s  %s" type layer count first]
}
dict for {group count} $counts {
    lassign $group type layer
    puts [format "%-24s %-6s %6d  %s" $type $layer $count [dict get $firsts $group]]
}
puts "router violations $violations"

if {$violations > 0} {
    puts "FAIL: $violations router violations in $report"
    exit 1
}
puts "PASS"
