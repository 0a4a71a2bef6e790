# ============================================================================
# ttu_common.sdc
# Interfaces, port loads, derates and reset inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set parser_inputs      [get_ports prs* -filter "direction == input"]
set parser_outputs     [get_ports prs*_bubble_req]
set downstream_outputs [get_ports dn*]
set register_inputs    [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                                   s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                                   s_axi_rready}]
set register_outputs   [get_ports s_axi_* -filter "direction == output"]
set test_inputs        [get_ports {scan_en test_mode scan_in*}]
set test_outputs       [get_ports scan_out*]
set reset_inputs       [get_ports {rst_n s_axi_aresetn}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load         4.0                                [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have only a typical Liberty view, so their arcs carry 10% in
# place of the 5% that the slow corner's cells get, and their setup checks
# grow by 10%. Their hold checks keep the full value: an early derate on a
# check would shrink it.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay             $sram_cells
set_timing_derate -late  1.10 -cell_delay -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# rst_n and s_axi_aresetn change at any time and enter two-flop synchronizers
# on clk. The 400 ps bound keeps each first stage close to its pin.
set_max_delay 400 -ignore_clock_latency -from $reset_inputs

# The first synchronizer stage takes the reset in any cycle, so no hold
# relation exists at its input.
set_false_path -hold -from $reset_inputs
