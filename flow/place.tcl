# ============================================================================
# place.tcl
# Timing-driven placement, scan stitch and design repair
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
# Every input gets a buffer of its own at the port, kept from repair, which
# would otherwise merge it into the gate behind it.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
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
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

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
