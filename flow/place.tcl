# ============================================================================
# place.tcl
# Timing-driven placement, spare cells, scan stitch and repair
# ============================================================================

set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set place_density 0.70
set place_seed    1

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $results/4_scan.odb
foreach lef $::env(SLVT_LEF_FILES) {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(SLVT_LIB_FILES)] {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

source $::env(RC_FILE)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every input and output gets a buffer of its own at the port, kept from
# repair, which would otherwise merge it into the gate behind it or drive
# the pin from logic. The forwarded clock keeps the driver of its own
# generated clock. The scan outputs keep the buffers from synthesis, which
# the stitch moves to the chain ends and the routed repair resizes.
set forwarded_clock [get_nets -of_objects [get_ports aclk_out]]
set_dont_touch   $forwarded_clock
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
unset_dont_touch $forwarded_clock

set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk aclk_out}
        || [string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers kept: $port_buffers"

# ----------------------------------------------------------------------------
# Port cells at their pins
# ----------------------------------------------------------------------------
# Each port buffer is set just inside the core beside its pin and held there
# through global placement, so that the wire between the two is short and
# the repair that follows buffers the wire on the core side. A parser input
# leaves 211 ps from its west-edge pin to its register, too little for a
# wire across the core, where the placer put some registers that fan out
# far inside; the registers that such an input feeds directly are held
# beside its buffer, and their fan-out then has the whole cycle.
set block     [ord::get_db_block]
set micron    [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]

# Returns a point inside the core, depth microns in from the pin, on a row.
proc beside_pin {bterm depth} {
    global core micron row_step
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {$depth * $micron}]
    set x   [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - 2 * $micron, $x))}]
    set y   [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - $row_step, $y))}]
    set y   [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
    list $x $y
}

set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![$buffer isDoNotTouch] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        $buffer setLocation {*}[beside_pin $bterm 1]
        $buffer setPlacementStatus FIRM
        lappend held $buffer
        if {![string match prs* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match SDF* [[$register getMaster] getName]]} {
                $register setLocation {*}[beside_pin $bterm 3]
                $register setPlacementStatus FIRM
                lappend held $register
            }
        }
    }
}
puts "port cells held at their pins: [llength $held]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The port cells are still held, so the spares keep clear of them.
source flow/spares.tcl

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design also builds the buffer tree of scan_en, which the swap
# puts on every scan flip-flop.
estimate_parasitics -placement
repair_design
repair_timing -setup
report_worst_slack -max -digits 1

# SLVT may take at most a quarter of the cells. It is freed only for a
# second setup repair, which puts it on the paths that LVT leaves missed.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/report_place.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/5_place.odb
write_def $results/5_place.def

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_stage place
source flow/spare_report.tcl
