rtl/ttu_pkg.sv
rtl/ttu.sv
rtl/ttu_action.sv
rtl/ttu_clock_buffer.sv
rtl/ttu_clock_gate.sv
rtl/ttu_clock_mux.sv
rtl/ttu_clock_reset.sv
rtl/ttu_delay.sv
rtl/ttu_edit.sv
rtl/ttu_filter.sv
rtl/ttu_hash.sv
rtl/ttu_ingress.sv
rtl/ttu_lane.sv
rtl/ttu_lane_counters.sv
rtl/ttu_lane_update.sv
rtl/ttu_mbist.sv
rtl/ttu_regs.sv
rtl/ttu_resolve.sv
rtl/ttu_sram_2048x39.sv
rtl/ttu_sram_256x128.sv
rtl/ttu_sync.sv
rtl/ttu_table.sv
rtl/ttu_update.sv
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/BUFx4_ASAP7_75t_L.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/INVx2_ASAP7_75t_L.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram_256x128.v
tests/power_up/ttu_power_up_tb.sv
