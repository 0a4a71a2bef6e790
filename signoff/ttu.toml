# ============================================================================
# ttu.toml
# Sign-off configuration of level ttu
# ============================================================================

include  = "signoff/ttu.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/ttu/1_synth.v"
def   = "build/ttu/final.def"
gds   = "build/ttu/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ttu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttu_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "both resets are asynchronous inputs, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "in scan shift the synchronizer stages are scan cells loaded through their chains"
