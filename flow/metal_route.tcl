# ============================================================================
# metal_route.tcl
# Routes the ECO's nets with every base wire held
# ============================================================================

set eco $::env(ECO_DIR)

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
read_def $eco/10_edit.def

set block [ord::get_db_block]

set file [open $eco/10_edit_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set routed $name 1
}
close $file

# ----------------------------------------------------------------------------
# Base wires held
# ----------------------------------------------------------------------------
# The router moves neighbouring wires and clock trunks even where they are
# marked fixed, so every base net is made special here, its shapes copied to
# special wiring, which the router treats as obstructions. This session is a
# scratch copy: only the routed nets' wiring leaves it. A held net under a
# non-default rule (the clock tree's double spacing) has its wires widened
# by the rule's extra spacing, so that the routed nets keep that spacing
# from the held wires, as the rule asks of them.
set extra [dict create]
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        dict set extra [$rule getName] [$layer getName] \
            [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
}

set held 0
set widened 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set margins [expr {$rule eq "NULL" ? {} : [dict get $extra [$rule getName]]}]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            set margin 0
            if {[dict exists $margins [$layer getName]]} {
                set margin [dict get $margins [$layer getName]]
            }
            odb::dbSBox_create $special $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
            incr widened [expr {$margin > 0}]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_route: $held base nets held as special wiring, $widened wire shapes widened by their rule's spacing, [dict size $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Held clock wires lose their double-spacing rule as special wiring, so the
# nets that the ECO adds take that rule themselves: they keep the clock
# rule's spacing and stand twice the minimum from every base wire. Base nets
# that the ECO touches are routed by the default rule, as in the base.
set rule [lindex [$block getNonDefaultRules] 0]
if {$rule eq ""} {
    error "metal_route: the base holds no double-spacing rule"
}
set added 0
foreach name [dict keys $routed] {
    if {[string match eco_* $name]} {
        [$block findNet $name] setNonDefaultRule $rule
        incr added
    }
}
puts "metal_route: $added added nets routed under [$rule getName]"

set_routing_layers -signal M2-M7
global_route -verbose -congestion_report_file $eco/reports/10_route_congestion.rpt

detailed_route -output_drc $eco/reports/10_route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer M7 \
               -verbose 1

write_def $eco/10_route.def
