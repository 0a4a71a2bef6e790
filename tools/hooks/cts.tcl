# ============================================================================
# cts.tcl
# Repair settings that the database keeps from the clock tree on
# ============================================================================

# Repair would otherwise buffer nets against crosstalk, which no limit of
# the specification asks for and which crowds the routes.
set_signoff_parts -noise_cures 0
