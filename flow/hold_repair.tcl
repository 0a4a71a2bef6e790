# ============================================================================
# hold_repair.tcl
# Hold repair with delay cells, parser inputs apart
# ============================================================================

# The delay cells pad most ends in fewer and smaller cells than BUFx2, but
# cost more delay at SS for each picosecond they give at FF (1.8 times
# against 1.67 for BUFx2 in LVT). The parser inputs meet setup at SS only
# with the least padding that holds at FF, so their nets are held while the
# delay cells pad the rest, and a second pass pads them from the buffers.

# Options of the place-and-route tool's own, from its hook.
set ::hold_repair_options {}
if {[file exists $::env(STAGE_HOOKS)/hold_repair.tcl]} {
    source $::env(STAGE_HOOKS)/hold_repair.tcl
}

# Nets from each parser input port through its buffers to its register.
proc parser_input_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {![string match prs* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            lappend nets $net
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                break
            }
            set net [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

# With pad_parser 0 the parser inputs get no padding in this stage.
proc repair_hold_in_two_passes {block margin {pad_parser 1}} {
    set parser_nets [parser_input_nets $block]
    foreach net $parser_nets {
        $net setDoNotTouch 1
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $::env(HOLD_CELLS)

    foreach net $parser_nets {
        $net setDoNotTouch 0
    }
    if {$pad_parser} {
        repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
        puts "hold_repair: [llength $parser_nets] parser input nets padded in the second pass"
    }
}
