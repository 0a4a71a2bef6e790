# ============================================================================
# pdn.tcl
# Power grid of ttu, rails to bump straps
# ============================================================================

source flow/floorplan_settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------
# The drop at 1.25 times the virus power is 3% per rail, so 2.4% (16.8 mV)
# at the virus power of about 360 mA, with 15 bumps a rail at 24 mA each.
# Sheet resistances are 0.40 ohm a square on M7 to M9, 0.38 on M6 and 0.46
# on M5. The SRAM rows load the grid hardest, at 8 uA/um2.
#
# M9 and M8: the bump current spreads over a sheet of 0.40 x 5.44 / 1.6 =
# 1.36 ohm a square from a 16 um pad to about 40 um, the radius that a bump
# feeds, so the drop is 24 mA x 1.36 / 2 pi x (ln(40 / 8) - 0.5) = 5.8 mV.
# Wider straps break the 1.0 um spacing that M8 and M9 need beside them.
#
# M7 to M5: a strap fed at both ends from the layer above drops
# R/um x J x pitch x span^2 / 8, which gives 0.2 mV on M7 (span 5.44 um),
# 0.7 mV on M6 (span 10.88 um) and 0.3 mV on M5 (span 4.32 um).
#
# Rails and via stacks: M1 and M2 rails fed every 4.32 um drop 0.1 mV, and
# the single-cut stack from M2 to M5 carrying 9 uA adds 0.4 mV.
#
# That is 7.5 mV in all, which leaves half the limit for the uneven load
# at the SRAM rows and the input strip, and for bumps at the die's edge.

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6,M7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $grid_cut_pitch M8,M9]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across their width. M5 straps at half
# the core's pitch take them up, since the SRAMs draw twice the mean current.
define_pdn_grid -name macros -macro -cells [list $row_macro $action_macro] \
  -voltage_domains Core -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
  -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -pitch 2.16 -offset 1.08 -spacing 0.96
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
