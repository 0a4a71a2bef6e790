# ============================================================================
# metal_eco.mk
# Metal-only ECO on the base's routed layout
# ============================================================================

# The base is the layout that the stages above build in build/ttu. The ECO
# runs as a make of its own with RESULTS_DIR at ECO_DIR, so that every stage
# of the views, checks and patterns serves it by the same names.
ECO_BASE        := build/ttu
ECO_DIR         := build/ttu_eco
ECO_EDITS_FILE  := eco/edits.tsv
ECO_EQ_DIR      ?= build/eq_eco
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SOURCES     := $(ECO_DIR)/sources
ECO_RTL_FILES   := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_MAKE         = $(MAKE) --no-print-directory RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
                     ECO_EDITS=$(ECO_EDITS_FILE) EQ_DIR=$(ECO_EQ_DIR)

# Spares in use, read by the pattern generator and the own checks; empty for
# the base.
ECO_EDITS       ?=
export ECO_BASE ECO_DIR ECO_EDITS

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
SOURCE_INPUTS    = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.sv) design.json $(ECO_PATCHES) scripts/eco_sources.py
EDIT_INPUTS      = $(ECO_BASE)/final.odb $(ECO_EDITS_FILE) flow/metal_edit.tcl
ROUTE_INPUTS     = $(RESULTS_DIR)/10_edit.def $(RESULTS_DIR)/10_edit_nets.txt flow/metal_route.tcl
SPLICE_INPUTS    = $(RESULTS_DIR)/10_edit.def $(RESULTS_DIR)/10_route.def scripts/def_splice.py
METAL_INPUTS     = $(RESULTS_DIR)/10_spliced.def flow/metal_final.tcl
COMPARE_INPUTS   = $(ECO_BASE)/final.def $(RESULTS_DIR)/final.def $(ECO_EDITS_FILE) scripts/eco_compare.py
LEF_COMPARE      = cmp $(ECO_BASE)/views/ttu.lef $(RESULTS_DIR)/views/ttu.lef && \
                     echo "LEF abstract equal to the base, $(ECO_BASE)/views/ttu.lef" | tee $(REPORTS_DIR)/10_lef_compare.rpt

SOURCE_RUN       = python3 scripts/eco_sources.py $(ECO_SOURCES) $(ECO_PATCHES)
EDIT_RUN         = ECO_DIR=$(RESULTS_DIR) ECO_EDITS=$(ECO_EDITS_FILE) $(PNR_RUN) flow/metal_edit.tcl
ROUTE_RUN        = ECO_DIR=$(RESULTS_DIR) $(PNR_RUN) flow/metal_route.tcl
SPLICE_RUN       = python3 scripts/def_splice.py $(RESULTS_DIR)/10_edit.def $(RESULTS_DIR)/10_route.def \
                     $(RESULTS_DIR)/10_edit_nets.txt $(RESULTS_DIR)/10_spliced.def
METAL_RUN        = ECO_DIR=$(RESULTS_DIR) $(PNR_RUN) flow/metal_final.tcl
COMPARE_RUN      = { python3 scripts/eco_compare.py $(ECO_BASE)/final.def $(RESULTS_DIR)/final.def \
                     $(ECO_EDITS_FILE) $(RESULTS_DIR)/10_edit_nets.txt > $(REPORTS_DIR)/10_compare.rpt; \
                     status=$$?; cat $(REPORTS_DIR)/10_compare.rpt; exit $$status; }

.PHONY: eco eco-layout eco-sources eco-views

# Any other target of the project on the ECO's layout, e.g. eco-scan-shift.
eco-%:
	@$(ECO_MAKE) $*

# The base is built first, up to its views, in its own folder.
eco: views
	@$(ECO_MAKE) eco-views

eco-sources:
	$(call run_stage,10_sources,$(SOURCE_INPUTS),$(ECO_SOURCES)/design.json,$(SOURCE_RUN))

eco-layout: eco-sources synth
	$(call run_stage,10_edit,$(EDIT_INPUTS),$(RESULTS_DIR)/10_edit.def,$(EDIT_RUN))
	$(call run_stage,10_route,$(ROUTE_INPUTS),$(RESULTS_DIR)/10_route.def,$(ROUTE_RUN))
	$(call run_stage,10_splice,$(SPLICE_INPUTS),$(RESULTS_DIR)/10_spliced.def,$(SPLICE_RUN))
	$(call run_stage,10_final,$(METAL_INPUTS),$(RESULTS_DIR)/final.odb,$(METAL_RUN))
	$(call run_stage,10_compare,$(COMPARE_INPUTS),$(REPORTS_DIR)/10_compare.rpt,$(COMPARE_RUN))
	$(call extract,10_final_rcx,final)
	$(call run_stage,8_timing_slow,$(TIMING_INPUTS),$(REPORTS_DIR)/8_final_timing_slow.rpt,REPORT_CORNER=slow $(TIMER_RUN) flow/report_timing.tcl)
	$(call run_stage,8_timing_fast,$(TIMING_INPUTS),$(REPORTS_DIR)/8_final_timing_fast.rpt,REPORT_CORNER=fast $(TIMER_RUN) flow/report_timing.tcl)
	$(call run_stage,9_gds,$(GDS_INPUTS),$(RESULTS_DIR)/final.gds,$(GDS_RUN))

eco-views: eco-layout
	@$(MAKE) --no-print-directory views VIEWS_NEEDS=
	$(call run_stage,10_lef_compare,$(ECO_BASE)/views/ttu.lef $(RESULTS_DIR)/views/ttu.lef,$(REPORTS_DIR)/10_lef_compare.rpt,$(LEF_COMPARE))
