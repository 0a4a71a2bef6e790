# ============================================================================
# check_sdc.tcl
# Read-back of the hand-off constraints against the netlist
# ============================================================================

set views  $::env(VIEWS_DIR)
set report $::env(CHECK_REPORT)
set modes  {func shift}

# Messages of one command, caught with any error it raises. Each line is a
# message, a continuation of the last one, or unclassified.
proc capture {script} {
    utl::redirectStringBegin
    set code [catch {uplevel #0 $script} error]
    set text [utl::redirectStringEnd]
    set messages {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\[INFO [A-Z]+-[0-9]+\]} $line]} {
            lappend messages info $line
        } elseif {[regexp {^(\[WARNING [A-Z]+-[0-9]+\]|Warning: )} $line]} {
            lappend messages warning $line
        } elseif {[regexp {^(\[ERROR [A-Z]+-[0-9]+\]|Error: )} $line]} {
            lappend messages error $line
        } elseif {[regexp {^  \S} $line] && [llength $messages]} {
            lappend messages item $line
        } else {
            lappend messages unclassified $line
        }
    }
    if {$code && ![string match "Error: *" $error]} {
        set error "Error: $error"
    }
    if {$code} {
        lappend messages error $error
    }
    return $messages
}

# ----------------------------------------------------------------------------
# One mode, in a session of its own
# ----------------------------------------------------------------------------
if {[info exists ::env(SDC_CHECK_MODE)]} {
    set mode    $::env(SDC_CHECK_MODE)
    set result  $::env(SDC_CHECK_RESULT)
    set sdc     $views/ttu_$mode.sdc
    set project constraints/ttu_$mode.sdc
    set lines   {}
    set faults  {}

    # A fault is listed once with at most ten of its lines.
    proc fault {title {details {}}} {
        global faults
        lappend faults $title
        foreach detail [lrange $details 0 9] {
            lappend faults "    $detail"
        }
        if {[llength $details] > 10} {
            lappend faults "    and [expr {[llength $details] - 10}] more"
        }
    }

    proc finish {} {
        global result lines faults mode
        set file [open $result w]
        puts $file [join [concat $lines $faults] "\n"]
        if {[llength $faults]} {
            puts $file "FAIL: $mode"
        }
        close $file
        exit 0
    }

    # Messages of a read that must print nothing beyond notes
    proc read_quietly {what script} {
        set shown {}
        foreach {kind line} [capture $script] {
            if {$kind ne "info"} {
                lappend shown $line
            }
        }
        if {[llength $shown]} {
            fault "$what, warnings, errors or unclassified lines: [llength $shown]" $shown
            return 0
        }
        return 1
    }

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    set libraries [concat $::env(LIB_FILES) $::env(SLVT_LIB_FILES) $::env(RVT_LIB_FILES) $::env(MACRO_LIB_FILES)]
    set lefs      [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)]
    set missing   {}
    foreach file [concat $lefs $libraries [list $views/ttu.v $views/ttu.spef $sdc $project]] {
        if {![file readable $file] || [file size $file] == 0} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        fault "files missing, empty or unreadable" $missing
        finish
    }

    # ------------------------------------------------------------------------
    # Edit table
    # ------------------------------------------------------------------------
    # The spares that the ECO's edit table lists are logic, and findings on
    # their pins are kept. Without a table no spare is in use.
    set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
    set table        [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
    set in_use       {}
    if {$table ne ""} {
        if {[catch {open $table} file]} {
            fault "edit table $table cannot be read: $file"
            finish
        }
        set rows [split [read $file] "\n"]
        close $file

        set connection {[^\s=,/]+=[^\s=,]+}
        set taken_over {[^\s=,]+/[^\s=,/]+=[^\s=,]+}
        set inputs_form [string map [list @ $connection] {^@(,@)*$}]
        set output_form [string map [list @ $connection] {^@$}]
        set taken_form  [string map [list @ $taken_over] {^(-|@(,@)*)$}]
        set number      0
        set bad_rows    {}
        foreach row $rows {
            incr number
            set words [regexp -all -inline {\S+} $row]
            if {![llength $words] || [string match "#*" [lindex $words 0]]} {
                continue
            }
            if {[llength $words] != 5} {
                lappend bad_rows "line $number: [llength $words] columns, not 5"
                continue
            }
            lassign $words spare function inputs output taken
            if {![string match "${spare_prefix}*" $spare] || ![regexp {^[a-z][a-z0-9_]*$} $function]} {
                lappend bad_rows "line $number: $spare $function is not a spare and a function"
            } elseif {![regexp $inputs_form $inputs] || ![regexp $output_form $output] ||
                      ![regexp $taken_form $taken]} {
                lappend bad_rows "line $number: inputs, output or replaced connections not understood"
            } elseif {[dict exists $in_use $spare]} {
                lappend bad_rows "line $number: $spare listed again"
            } else {
                dict set in_use $spare $number
            }
        }
        if {[llength $bad_rows]} {
            fault "edit table $table, rows not understood: [llength $bad_rows]" $bad_rows
            finish
        }
    }

    # ------------------------------------------------------------------------
    # Netlist and parasitics
    # ------------------------------------------------------------------------
    # The kit's own notes on its Liberty files stay in the log.
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libraries {
        read_liberty $lib
    }

    # Filler and tap cells have no Liberty model.
    suppress_message ORD 2011
    if {![read_quietly "netlist ttu.v" [list read_verilog $views/ttu.v]] ||
        ![read_quietly "netlist ttu.v" {link_design ttu}] ||
        ![read_quietly "parasitics ttu.spef" [list read_spef $views/ttu.spef]]} {
        finish
    }

    set absent {}
    dict for {spare number} $in_use {
        if {[[ord::get_db_block] findInst $spare] eq "NULL"} {
            lappend absent "$spare (line $number)"
        }
    }
    if {[llength $absent]} {
        fault "spares of the edit table not in the netlist: [llength $absent]" $absent
        finish
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    set text [read [set file [open $sdc]]]
    close $file

    # Commands by name, continued lines joined
    set commands {}
    set command  ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command] || [regexp {\\$} $line]} {
            continue
        }
        set command [string trim $command]
        if {$command ne "" && ![string match "#*" $command]} {
            dict incr commands [lindex [split $command] 0]
        }
        set command ""
    }
    set command_count [tcl::mathop::+ 0 {*}[dict values $commands]]
    if {$command_count == 0} {
        fault "$sdc holds no command"
        finish
    }

    # A warning leaves the file read on, so the checks below still run and
    # name the objects concerned.
    read_quietly "read_sdc ttu_$mode.sdc" [list read_sdc $sdc]

    # Every object query is run again on its own, so that a query matching
    # nothing is found even where the timer printed no warning for it.
    set query_pattern {\[get_[a-z_]+(?:\s+(?:\{[^{}]*\}|[^\s\[\]{}]+))*\]}
    set queries  [lsort -unique [regexp -all -inline $query_pattern $text]]
    set objects  0
    set unmatched {}
    foreach query $queries {
        set matched {}
        capture "set ::query_result $query"
        if {[info exists ::query_result]} {
            set matched $::query_result
            unset ::query_result
        }
        if {[llength $matched]} {
            incr objects [llength $matched]
        } else {
            lappend unmatched $query
        }
    }
    if {[llength $unmatched]} {
        fault "object queries that match nothing: [llength $unmatched]" $unmatched
    }

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    # The project's constraints name every clock that they create.
    set text [read [set file [open $project]]]
    close $file
    set expected {}
    foreach {match name} [regexp -all -inline -line {^\s*create_(?:generated_)?clock\s.*-name\s+(\S+)} $text] {
        lappend expected $name
    }
    set created [regexp -all -line {^\s*create_(?:generated_)?clock\s} $text]
    if {$created != [llength $expected]} {
        fault "$project, clocks created without -name on their first line: [expr {$created - [llength $expected]}]"
    }

    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    set missing {}
    foreach name $expected {
        if {$name ni $clocks} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $clocks {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fault "clocks of $project missing from the read-back: [join $missing {, }]"
    }
    if {[llength $extra]} {
        fault "clocks read back that $project does not create: [join $extra {, }]"
    }

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------
    set registers [llength [all_registers]]
    set messages  [capture {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
    set endpoints [sta::endpoint_count]
    if {$registers > 0 && $endpoints == 0} {
        fault "no timing endpoint in a netlist of $registers registers"
    }

    # Findings of the check, each a header with its items
    set findings {}
    set header   ""
    set stray    {}
    foreach {kind line} $messages {
        if {$kind eq "warning" && [regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> header]} {
            dict set findings $header {}
        } elseif {$kind eq "item" && $header ne ""} {
            dict lappend findings $header [string trim $line]
        } else {
            lappend stray $line
        }
    }
    if {[llength $stray]} {
        fault "check_setup, lines not understood: [llength $stray]" $stray
    }

    # Spare flip-flops keep their clock pins tied low until an ECO wires
    # them, and check_setup lists those pins as unclocked. Findings on spare
    # pins are therefore left out by the prefix, but for the spares in use.
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr spares [string match "${spare_prefix}*" [$inst getName]]
    }
    set spare_items     0
    set spare_endpoints 0
    set used_items      0
    set kept            {}
    dict for {header items} $findings {
        set others {}
        foreach item $items {
            set owner [regsub {/[^/]*$} $item ""]
            if {[dict exists $in_use $owner]} {
                incr used_items
                lappend others $item
            } elseif {[string match "${spare_prefix}*/*" $item]} {
                incr spare_items
                incr spare_endpoints [regexp {^unconstrained endpoints?$} $header]
            } else {
                lappend others $item
            }
        }
        if {[llength $others] || ![llength $items]} {
            dict set kept $header $others
        }
    }
    set findings $kept

    # An output that carries a clock has no data check, and a reset input
    # bounded only by set_max_delay has no clock at its start. Both are
    # constrained. Some timers also list an input that drives nothing (the
    # tag priority bits), which has nothing to time. Anything else listed is
    # unconstrained.
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set block         [ord::get_db_block]
    set clock_outputs 0
    set bounded       0
    set unused        0
    set unconstrained {}
    dict for {header items} $findings {
        if {![regexp {^unconstrained endpoints?$} $header]} {
            fault "check_setup, $header: [llength $items]" $items
            continue
        }
        foreach name $items {
            set pins [get_pins -quiet $name]
            if {![llength $pins]} {
                set pins [get_ports -quiet $name]
            }
            set delays 0
            if {[llength $pins]} {
                foreach end [find_timing_paths -to $pins -path_delay max] {
                    incr delays [$end is_path_delay]
                }
            }
            set bterm [$block findBTerm $name]
            set loads 1
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
                set net   [$bterm getNet]
                set loads [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
            }
            if {$name in $sources && [llength [get_ports -quiet $name]]} {
                incr clock_outputs
            } elseif {!$loads} {
                incr unused
            } elseif {$delays} {
                incr bounded
            } else {
                lappend unconstrained $name
            }
        }
    }
    if {[llength $unconstrained]} {
        fault "unconstrained endpoints: [llength $unconstrained]" $unconstrained
    }

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------
    set constrained [expr {$endpoints - [llength $unconstrained] - $clock_outputs - $unused - $spare_endpoints}]
    lappend lines [format "%-6s commands %d, object queries %d, objects matched %d, clocks %s" \
                       $mode $command_count [llength $queries] $objects [join $clocks {, }]]
    dict for {name count} $commands {
        lappend lines [format "    %-26s %5d" $name $count]
    }
    lappend lines [format "%-6s endpoints %d, constrained %d (by set_max_delay alone %d), clock outputs %d, unused inputs %d, unconstrained %d" \
                       $mode $endpoints $constrained $bounded $clock_outputs $unused [llength $unconstrained]]
    lappend lines [format "%-6s spares %d, check_setup items on their pins left out %d (endpoints %d)" \
                       $mode $spares $spare_items $spare_endpoints]
    lappend lines [format "%-6s spares in use %d (edit table %s), check_setup items on their pins kept %d" \
                       $mode [dict size $in_use] [expr {$table eq "" ? "none" : $table}] $used_items]
    if {![llength $faults]} {
        lappend lines [format "PASS: %s, %d SDC commands read, %d objects matched, %d clocks, %d constrained endpoints" \
                           $mode $command_count $objects [llength $clocks] $constrained]
    }
    finish
}

# ----------------------------------------------------------------------------
# Every mode
# ----------------------------------------------------------------------------
set lines  {}
set failed {}
set base   [file rootname $report]
foreach mode $modes {
    set result ${base}_$mode.txt
    set log    ${base}_$mode.log
    file delete $result

    set ::env(SDC_CHECK_MODE)   $mode
    set ::env(SDC_CHECK_RESULT) $result
    set code [catch {exec [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]] \
                          >& $log} error]
    unset ::env(SDC_CHECK_MODE) ::env(SDC_CHECK_RESULT)

    # A session that ended without its verdict fails, whatever it printed.
    set verdict {}
    if {[file readable $result]} {
        set file [open $result]
        set verdict [split [string trimright [read $file]] "\n"]
        close $file
    }
    if {![llength $verdict] || ![regexp {^(PASS|FAIL): } [lindex $verdict end]]} {
        lappend verdict "FAIL: $mode session ended without a result (exit: $error), log in $log"
    } elseif {$code} {
        lappend verdict "FAIL: $mode session exited with an error ($error), log in $log"
    }
    if {[string match "FAIL:*" [lindex $verdict end]]} {
        lappend failed $mode
    }
    lappend lines {*}$verdict
}

if {[llength $failed]} {
    lappend lines "FAIL: hand-off constraints that do not read back cleanly: [join $failed {, }]"
} else {
    lappend lines "PASS: every hand-off constraint file reads back cleanly"
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {[llength $failed]} {
    exit 1
}
