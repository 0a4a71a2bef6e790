# ============================================================================
# floorplan_settings.tcl
# Outline, macro, pin and power grid settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_utilization     0.62     ;# cells, taps and macros over the core
set core_aspect          1.2      ;# width over height

# The outline was sized at RTL freeze from the scan netlist's area at 62%
# utilization and is kept since: the memory test logic of release 1.4 adds
# its cells inside it, and the utilization follows (specification, 9.1).
set core_width           283.176
set core_height          235.98

# The macro rows stand on the north and south core edges, whose margin is
# then the only place where M2 and M4 run past a row. At 2.16 um the pin
# wires along the south edge overflowed it at the channel mouths; the core
# keeps its size.
set die_margin           4.32     ;# core to die, room for the pins
set site_width           0.054
set row_height           0.270

# Scan replaces every flip-flop after the floorplan, so the core is sized
# for the scan twins' area, not for the synthesized flip-flops.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L   SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L   SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L   SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L   SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L   SDFLx3_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set row_macro            fakeram_256x128
set action_macro         fakeram7_2048x39
set pair_channel         9.0      ;# between the pin edges of a 256x128 pair
set action_channel       6.0      ;# between the pin edges of an action pair
set west_strip           20.0     ;# input registers and hashing
set east_strip           15.0     ;# edit output registers

# Pairs of a lane row, west to east: unit, left member, right member
set row_pairs {
  {filter  u_bank_a      u_bank_b      0}
  {table   u_subtable_0  u_subtable_1  0}
  {filter  u_bank_a      u_bank_b      1}
  {table   u_subtable_0  u_subtable_1  1}
}

# Orientation of the left and right member, by lane and unit
set pair_orientation {
  0,filter  {MY   R0}
  0,table   {R180 MX}
  1,filter  {R180 MX}
  1,table   {MY   R0}
}
set action_orientation {
  0         MY
  1         MX
}

# ----------------------------------------------------------------------------
# Keep-outs, blockages and taps
# ----------------------------------------------------------------------------
set macro_halo_x         1.08     ;# no rows this close to a macro's side
set macro_halo_y         0.54     ;# nor above or below it
set mouth_depth          6.0      ;# soft blockage beyond each pair channel
set mouth_overhang       2.0      ;# and on either side of it
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25.0     ;# within the kit's 30 um rule

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set side_pin_layers      {M4 M6}  ;# west and east edges
set south_pin_layers     {M5 M7}
set pin_depth            0.48
set pin_corner_gap       4.0      ;# kept free at each end of an edge span

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_volts         0.7
set bump_pitch           50.0     ;# VDD and VSS alternate in both directions
set bump_pad             16.0
set source_step          4.0      ;# feed points along a strap under a pad

#        layer  width  pitch   offset
set grid_straps {
  M5     0.120  4.32   1.08
  M6     0.288  4.32   1.08
  M7     0.544  10.88  2.72
  M8     1.600  5.44   1.36
  M9     1.600  5.44   1.36
}
set grid_cut_pitch {
  M6,M7  0.078
  M8,M9  0.114
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set aspect_tolerance       0.01
set signal_layers          {M1 M2 M3 M4 M5 M6 M7}
set scan_chains            16
