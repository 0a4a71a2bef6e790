# ============================================================================
# ttu_func_tight.sdc
# Functional constraints with a clock-path slew limit no tree meets
# ============================================================================

source constraints/ttu_func.sdc

set_max_transition -clock_path 20 [all_clocks]
