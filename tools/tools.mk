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
# Two-state start of {module}: {start} is random:N for drawn values or 1
START_SIMULATOR := $(SIM) sim --two-state={start} --two-state-module {module}
export SIMULATOR GATE_SIMULATOR START_SIMULATOR
EQUIVALENCE    := eqcheck

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIVALENCE) --version
