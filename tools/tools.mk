# ============================================================================
# tools.mk
# Tool names, versions and options used by the flow
# ============================================================================

THREADS        ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) --run-record $(LOG_DIR)/1_synth.run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            := laypnr
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM            := poppy
SIMULATOR      := $(SIM) sim
GATE_SIMULATOR := $(SIM) sim -nospecify -f {files} --top {top} --seed {seed}
export SIMULATOR GATE_SIMULATOR
EQUIVALENCE    := eqcheck

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIVALENCE) --version
