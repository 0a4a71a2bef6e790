# Almansa-TTU, level ttu_eco (the metal-only ECO of level ttu): the specification's limits
kind  = "block"
kit   = "asap7"
cells = 70000                        # ceiling: twice the 34,000 cells of two lanes as built

[limits]
ir_drop_pct = 2.4                    # 3% of the supply at 1.25 times the virus power; static drop is linear in current

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
workload = "test=virus"              # both lanes valid every cycle, every filter passing, every edit a double push
macro_mw.fakeram_256x128  = 6.0      # read every cycle (estimate)
macro_mw.fakeram7_2048x39 = 9.0      # read every cycle (estimate)

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6667              # 1.5 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.3334              # core clock divided by two in the block
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "aclk_out"
modes          = ["func"]
period_ns      = 1.3334              # ACLK forwarded to the register port's master
uncertainty_ns = [0.008, 0.020]
optional       = true

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "aclk_out"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]
optional       = true

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["prs*"]                 # parser interface, west edge, incl. bubble requests
modes     = ["func"]
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name      = ["dn*"]                  # downstream interface, east edge
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["s_axi_*"]              # AXI4-Lite, south edge, 40% of ACLK
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["scan_*", "test_mode"]  # test pins, south edge
modes     = ["func", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name       = ["prs*"]
modes      = ["shift"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["dn*"]
modes      = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["s_axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- every port
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_lookup_gbps"         # two lanes carry a 1.6 Tb/s pipe of 64-byte frames
min    = 1600

[[goal]]
figure = "bench_latency_cycles"      # fixed for every header
max    = 10

[[goal]]
figure = "die_area_um2"              # outline at RTL freeze: 62% utilization, width 1.2 x height
min    = 71300                       # core 283.18 x 235.98 um, 4.32 um to the die edge: 71,384 um2
max    = 71470
