# ============================================================================
# hold_repair.tcl
# Hold repair pads only the ends that miss
# ============================================================================

# Without this option the repair also pads ends that already meet the hold
# margin. On release 1.1, 1,543 hold cells stood 20 ps or more past zero at
# FF, ahead of ends that needed none.
set ::hold_repair_options {-hold_missed_only}
