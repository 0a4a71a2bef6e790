# ============================================================================
# ttu_flow.sdc
# Layout constraints, functional mode with scan_en free
# ============================================================================

source flow/output_budgets.tcl
source constraints/ttu_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Layout repairs hold on the shift paths only where scan_en may be 1, so its
# functional case value is lifted. test_mode stays 0: with it free, the test
# clock mux would clock the register port at the core period.
unset_case_analysis [get_ports scan_en]

# scan_en changes only under the 200 MHz shift clock, whose mode times its
# setup. Against the 1.5 GHz clock its tree to every flip-flop cannot meet
# the 530 ps port budget.
set_false_path -setup -from [get_ports scan_en]
