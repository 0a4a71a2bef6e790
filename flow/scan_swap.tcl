# ============================================================================
# scan_swap.tcl
# Replaces every flip-flop by its scan twin
# ============================================================================

set results $::env(RESULTS_DIR)

read_db $results/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan flip-flops have two pins more than their plain twins, which the
# database's own master swap refuses. Each flip-flop is therefore rebuilt
# under its own name, with its clock, data and output nets, and its scan
# enable on the scan_en port. The scan inputs are stitched after the first
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

# The ACLK divider register is clocked at the clock root, ahead of the
# balanced tree. On scan_en it would be a port register 275 ps before the
# mean arrival in shift mode, so it stays a plain flip-flop; the test clock
# mux takes its output off the register port's clock in test mode.
set plain_flops {u_clock_reset.aclk_divider$_DFF_P_}
set kept        0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.)$} $master -> edge drive suffix]} {
        continue
    }
    if {[$inst getName] in $plain_flops} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $master has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

if {$kept != [llength $plain_flops]} {
    error "scan_swap: $kept of [llength $plain_flops] plain flip-flops found"
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops, $kept kept plain"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/4_scan.odb
write_def $results/4_scan.def
