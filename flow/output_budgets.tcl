# ============================================================================
# output_budgets.tcl
# Output port budgets read by the layout timer as sign-off reads them
# ============================================================================

# The layout timer reads an output delay with a reference pin against the
# reference register's early clock arrival for setup and its late one for
# hold, and credits the clock path that the two registers share. Sign-off's
# timer takes the late arrival for setup, the early one for hold, and no
# credit, so the layout timer read every output 36 ps worse at SS than
# sign-off on release 1.4. Each such delay is therefore set against its
# clock alone, less the reference register's arrival as sign-off reads it:
# the late arrival of the slow corner for -max and the early arrival of the
# fast corner for -min, the corners where those checks bind. The arrival is
# taken when the constraints are read, and every stage reads them again
# after it changes the tree or the wires. Input delays are read alike by
# both timers and keep their reference pin. A generated clock keeps it as
# well: this timer adds the clock's source latency to a port delay that has
# no reference pin. Every later constraint file of the session goes through
# this too.
if {[info commands ::set_output_delay_as_given] eq ""} {
    rename set_output_delay ::set_output_delay_as_given

    proc set_output_delay {args} {
        set reference ""
        set sides     {}
        set options   {}
        set values    {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-reference_pin"} {
                set reference [lindex $args [incr index]]
            } elseif {$word in {-max -min}} {
                lappend sides [string range $word 1 end]
            } elseif {$word eq "-clock"} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                lappend options $word
            } else {
                lappend values $word
            }
        }
        set clock [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]
        if {$reference eq "" || [get_property [get_clocks $clock] is_generated]} {
            return [uplevel 1 [list ::set_output_delay_as_given {*}$args]]
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        lassign $values delay objects
        foreach side $sides {
            set arrival [get_property $reference arrival_${side}_rise]
            ::set_output_delay_as_given {*}$options -$side [expr {$delay - $arrival}] $objects
        }
    }
}
