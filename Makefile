# ============================================================================
# Makefile
# Build of the Almansa-TTU block
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include flow/stages.mk
include tools/equivalence.mk
-include model/model.mk

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Layout checks and pictures
# ----------------------------------------------------------------------------
PICTURE_DEF ?= $(lastword $(wildcard $(RESULTS_DIR)/5_place.def $(RESULTS_DIR)/final.def))
PICTURE_PNG ?= $(REPORTS_DIR)/layout.png
CHECK_DEF   ?= $(RESULTS_DIR)/5_place.def

.PHONY: picture check-floorplan

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(PICTURE_PNG) \
	    openroad -no_init -exit scripts/layout_picture.tcl

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(lastword $(wildcard $(RESULTS_DIR)/5_place.v $(RESULTS_DIR)/final.v))

.PHONY: reset-check scan-shift

reset-check:
	tests/reset_xcheck/run.sh 1

scan-shift:
	NETLIST=$(SCAN_NETLIST) WORK_DIR=$(RESULTS_DIR)/scan_shift python3 tests/scan_shift/scan_shift.py

# ----------------------------------------------------------------------------
# Sign-off and landing checks
# ----------------------------------------------------------------------------
FINAL_DEF  := $(RESULTS_DIR)/final.def
FINAL_SPEF := $(RESULTS_DIR)/final.spef
MEASURE     = LAYOUT=$(FINAL_DEF) SPEF=$(FINAL_SPEF) openroad -no_init -exit

.PHONY: ci signoff measure run-case

ci:
	scripts/ci.sh

run-case:
	sh $(CASE)

measure:
	$(MEASURE) scripts/check_skew.tcl
	$(MEASURE) scripts/check_vt.tcl
	SDC=constraints/ttu_func.sdc  $(MEASURE) scripts/check_clock_slew.tcl
	SDC=constraints/ttu_shift.sdc $(MEASURE) scripts/check_clock_slew.tcl
	$(MAKE) check-floorplan CHECK_DEF=$(RESULTS_DIR)/5_place.def
	$(MAKE) scan-shift SCAN_NETLIST=$(RESULTS_DIR)/final.v
	$(MAKE) reset-check

signoff: gds
	signoff run signoff/ttu.toml -j 10
	$(MAKE) measure

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: versions clean

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS_DIR)
