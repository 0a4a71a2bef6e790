# ============================================================================
# extract.tcl
# Parasitic extraction of a routed layout
# ============================================================================

# The flow extracts as the sign-off command does: OpenROAD's extractor with
# the kit's rules at model index 0 and the kit's cut resistances. The place
# and route tool's own extractor gave 6.6% more wire capacitance on the same
# layout, which made the repair stages read hold up to 5.3 ps better than
# sign-off (run 14).
set layout $::env(EXTRACT_DEF)
set spef   $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
read_def $layout

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# Ohms per cut, as the kit's RC settings give them; V9 takes V8's value.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    V1  17.2
    V2  17.2
    V3  17.2
    V4  11.8
    V5  11.8
    V6   8.2
    V7   8.2
    V8   6.3
    V9   6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
