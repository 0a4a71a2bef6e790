# ============================================================================
# stages.mk
# Layout stages of ttu, from clock tree to hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------
# The fast corner uses the same cells as the slow one. The SRAMs have one
# typical view, which both corners read.
FAST_LIB_FILES  := $(subst _SS_,_FF_,$(LIB_FILES) $(SLVT_LIB_FILES))

STAGE_HOOKS     := tools/hooks
VIEWS_DIR       := $(RESULTS_DIR)/views
VIEWS_SDC       := constraints/ttu_func.sdc

KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES   = $(foreach lef,$(filter %_1x_220121a.lef,$(LEF_FILES) $(SLVT_LEF_FILES)), \
                     $(PLATFORM_DIR)/gds/$(subst _1x_220121a.lef,_220121a.gds,$(notdir $(lef))))
PYTHON_EXE      ?= /opt/eda/bin/python

export FAST_LIB_FILES STAGE_HOOKS VIEWS_DIR VIEWS_SDC

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
CTS_INPUTS       = $(RESULTS_DIR)/5_place.odb $(SDC_FILES) $(wildcard $(STAGE_HOOKS)/cts.tcl) flow/cts.tcl
GROUTE_INPUTS    = $(RESULTS_DIR)/6_cts.odb $(SDC_FILES) flow/groute.tcl
DROUTE_INPUTS    = $(RESULTS_DIR)/7_groute.odb flow/droute.tcl
ECO_INPUTS       = $(RESULTS_DIR)/7_route.odb $(SDC_FILES) flow/eco.tcl
FINAL_INPUTS     = $(RESULTS_DIR)/8_eco.odb flow/final.tcl
VIEWS_INPUTS     = $(RESULTS_DIR)/final.odb $(SDC_FILES) flow/views.tcl
GDS_INPUTS       = $(RESULTS_DIR)/final.def scripts/gds_merge.py

GDS_RUN          = $(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS_DIR)/final.def \
                     --tech $(KLAYOUT_TECH) --top $(DESIGN) --out $(RESULTS_DIR)/final.gds \
                     $(foreach lef,$(LEF_FILES) $(SLVT_LEF_FILES),--lef $(lef)) $(foreach gds,$(CELL_GDS_FILES),--gds $(gds))

.PHONY: cts groute route eco final views gds

cts: place
	$(call run_stage,6_cts,$(CTS_INPUTS),$(RESULTS_DIR)/6_cts.odb,$(PNR_RUN) flow/cts.tcl)

groute: cts
	$(call run_stage,7_groute,$(GROUTE_INPUTS),$(RESULTS_DIR)/7_groute.odb,$(PNR_RUN) flow/groute.tcl)

route: groute
	$(call run_stage,7_droute,$(DROUTE_INPUTS),$(RESULTS_DIR)/7_route.odb,$(PNR_RUN) flow/droute.tcl)

eco: route
	$(call run_stage,8_eco,$(ECO_INPUTS),$(RESULTS_DIR)/8_eco.odb,$(PNR_RUN) flow/eco.tcl)

final: eco
	$(call run_stage,8_final,$(FINAL_INPUTS),$(RESULTS_DIR)/final.odb,$(PNR_RUN) flow/final.tcl)

views: final
	$(call run_stage,9_views_slow,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_slow.lib,VIEW_CORNER=slow $(PNR_RUN) flow/views.tcl)
	$(call run_stage,9_views_fast,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_fast.lib,VIEW_CORNER=fast $(PNR_RUN) flow/views.tcl)

gds: final
	$(call run_stage,9_gds,$(GDS_INPUTS),$(RESULTS_DIR)/final.gds,$(GDS_RUN))
