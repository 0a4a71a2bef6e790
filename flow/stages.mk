# ============================================================================
# stages.mk
# Layout stages of ttu, from clock tree to hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------
# The fast and typical corners use the same cells as the slow one. The SRAMs
# have one typical view, which every corner reads. RVT cells enter at the
# flavour stage, so the stages before it read no RVT Liberty.
FAST_LIB_FILES     := $(subst _SS_,_FF_,$(LIB_FILES) $(SLVT_LIB_FILES))
RVT_FAST_LIB_FILES := $(subst _SS_,_FF_,$(RVT_LIB_FILES))
TYPICAL_LIB_FILES  := $(subst _SS_,_TT_,$(LIB_FILES) $(SLVT_LIB_FILES) $(RVT_LIB_FILES))

STAGE_HOOKS     := tools/hooks
VIEWS_DIR       := $(RESULTS_DIR)/views

# Shift has its own period and port budgets, so it gets views at the two
# corners that sign-off times.
VIEWS           := func_slow func_typical func_fast shift_slow shift_fast

# The views are built on the merged layout. A layout copied from another
# build takes VIEWS_NEEDS empty on make's command line, so that no stage
# before the views runs again.
VIEWS_NEEDS     := gds

KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES   = $(foreach lef,$(filter %_1x_220121a.lef,$(LEF_FILES) $(SLVT_LEF_FILES) $(RVT_LEF_FILES)), \
                     $(PLATFORM_DIR)/gds/$(subst _1x_220121a.lef,_220121a.gds,$(notdir $(lef))))
PYTHON_EXE      ?= /opt/eda/bin/python

export FAST_LIB_FILES RVT_FAST_LIB_FILES TYPICAL_LIB_FILES STAGE_HOOKS VIEWS_DIR

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
CTS_INPUTS       = $(RESULTS_DIR)/5_place.odb $(SDC_FILES) $(wildcard $(STAGE_HOOKS)/cts.tcl) flow/cts.tcl flow/scan_stitch.tcl \
                   flow/hold_repair.tcl $(wildcard $(STAGE_HOOKS)/hold_repair.tcl) \
                   flow/floorplan_settings.tcl flow/row_ends.tcl flow/row_end_straps.tcl flow/spare_report.tcl
GROUTE_INPUTS    = $(RESULTS_DIR)/6_cts.odb $(SDC_FILES) flow/groute.tcl flow/hold_repair.tcl \
                   $(wildcard $(STAGE_HOOKS)/hold_repair.tcl) flow/spare_report.tcl
DROUTE_INPUTS    = $(RESULTS_DIR)/7_groute.odb flow/droute.tcl flow/spare_report.tcl
ECO_INPUTS       = $(RESULTS_DIR)/7_route.odb $(RESULTS_DIR)/7_route.spef $(SDC_FILES) flow/eco.tcl flow/hold_repair.tcl \
                   $(wildcard $(STAGE_HOOKS)/hold_repair.tcl) flow/spare_report.tcl
VT_INPUTS        = $(RESULTS_DIR)/8_eco.odb $(RESULTS_DIR)/8_eco.spef $(SDC_FILES) flow/vt_recover.tcl flow/spare_report.tcl
FINAL_INPUTS     = $(RESULTS_DIR)/8_vt.odb flow/final.tcl scripts/check_route.tcl flow/spare_report.tcl
TIMING_INPUTS    = $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.spef $(SDC_FILES) flow/report_timing.tcl
VIEWS_INPUTS     = $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef $(SDC_FILES) flow/views.tcl flow/views_lef.tcl \
                   flow/views_sdc.tcl
COPY_INPUTS      = $(RESULTS_DIR)/final.spef $(RESULTS_DIR)/final.gds
CHECK_INPUTS     = $(foreach view,$(VIEWS),$(VIEWS_DIR)/ttu_$(view).lib) $(VIEWS_DIR)/ttu.lef $(VIEWS_DIR)/ttu.v \
                   scripts/check_views.tcl
SDC_CHECK_INPUTS = $(VIEWS_DIR)/ttu_func.sdc $(VIEWS_DIR)/ttu_shift.sdc $(VIEWS_DIR)/ttu.v $(VIEWS_DIR)/ttu.spef \
                   constraints/ttu_func.sdc constraints/ttu_shift.sdc scripts/check_sdc.tcl
GDS_INPUTS       = $(RESULTS_DIR)/final.def scripts/gds_merge.py

# Extraction of a stage's DEF into its SPEF: $(1) stage, $(2) layout name
RCX_RUN          = EXTRACT_DEF=$(RESULTS_DIR)/$(2).def EXTRACT_SPEF=$(RESULTS_DIR)/$(2).spef \
                     $(RCX) -no_init -threads $(THREADS) -exit flow/extract.tcl
extract          = $(call run_stage,$(1),$(RESULTS_DIR)/$(2).def flow/extract.tcl,$(RESULTS_DIR)/$(2).spef,$(RCX_RUN))

# The final stage fails on any router violation in the final layout. Its DRC
# report is removed first, so that a report left by an earlier run is never
# read.
FINAL_DRC        = $(REPORTS_DIR)/8_final_drc.rpt
FINAL_RUN        = { rm -f $(FINAL_DRC) && $(PNR_RUN) flow/final.tcl && tclsh scripts/check_route.tcl $(FINAL_DRC); }

TIMER_RUN        = $(TIMER) -no_init -threads $(THREADS) -exit
VIEW_RUN         = $(PNR_RUN) flow/views.tcl
SDC_RUN          = $(PNR_RUN) flow/views_sdc.tcl
COPY_RUN         = cp $(RESULTS_DIR)/final.spef $(VIEWS_DIR)/ttu.spef && cp $(RESULTS_DIR)/final.gds $(VIEWS_DIR)/ttu.gds
CHECK_RUN        = CHECK_REPORT=$(REPORTS_DIR)/9_views_check.rpt $(PNR_RUN) scripts/check_views.tcl
SDC_CHECK_RUN    = CHECK_REPORT=$(REPORTS_DIR)/9_views_sdc_check.rpt $(PNR_RUN) scripts/check_sdc.tcl
GDS_RUN          = $(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS_DIR)/final.def \
                     --tech $(KLAYOUT_TECH) --top $(DESIGN) --out $(RESULTS_DIR)/final.gds \
                     $(foreach lef,$(LEF_FILES) $(SLVT_LEF_FILES) $(RVT_LEF_FILES),--lef $(lef)) $(foreach gds,$(CELL_GDS_FILES),--gds $(gds))

.PHONY: cts groute route repair vt final views gds

cts: place
	$(call run_stage,6_cts,$(CTS_INPUTS),$(RESULTS_DIR)/6_cts.odb,$(PNR_RUN) flow/cts.tcl)

groute: cts
	$(call run_stage,7_groute,$(GROUTE_INPUTS),$(RESULTS_DIR)/7_groute.odb,$(PNR_RUN) flow/groute.tcl)

route: groute
	$(call run_stage,7_droute,$(DROUTE_INPUTS),$(RESULTS_DIR)/7_route.odb,$(PNR_RUN) flow/droute.tcl)
	$(call extract,7_route_rcx,7_route)

repair: route
	$(call run_stage,8_eco,$(ECO_INPUTS),$(RESULTS_DIR)/8_eco.odb,$(PNR_RUN) flow/eco.tcl)
	$(call extract,8_eco_rcx,8_eco)

vt: repair
	$(call run_stage,8_vt,$(VT_INPUTS),$(RESULTS_DIR)/8_vt.odb,$(PNR_RUN) flow/vt_recover.tcl)

final: vt
	$(call run_stage,8_final,$(FINAL_INPUTS),$(RESULTS_DIR)/final.odb,$(FINAL_RUN))
	$(call extract,8_final_rcx,final)
	$(call run_stage,8_timing_slow,$(TIMING_INPUTS),$(REPORTS_DIR)/8_final_timing_slow.rpt,REPORT_CORNER=slow $(TIMER_RUN) flow/report_timing.tcl)
	$(call run_stage,8_timing_fast,$(TIMING_INPUTS),$(REPORTS_DIR)/8_final_timing_fast.rpt,REPORT_CORNER=fast $(TIMER_RUN) flow/report_timing.tcl)

# The extraction rules are the same at every corner, so one SPEF serves all.
views: $(VIEWS_NEEDS)
	$(call run_stage,9_views_func_slow,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_func_slow.lib,VIEW_MODE=func VIEW_CORNER=slow $(VIEW_RUN))
	$(call run_stage,9_views_func_typical,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_func_typical.lib,VIEW_MODE=func VIEW_CORNER=typical $(VIEW_RUN))
	$(call run_stage,9_views_func_fast,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_func_fast.lib,VIEW_MODE=func VIEW_CORNER=fast $(VIEW_RUN))
	$(call run_stage,9_views_shift_slow,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_shift_slow.lib,VIEW_MODE=shift VIEW_CORNER=slow $(VIEW_RUN))
	$(call run_stage,9_views_shift_fast,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_shift_fast.lib,VIEW_MODE=shift VIEW_CORNER=fast $(VIEW_RUN))
	$(call run_stage,9_views_func_sdc,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_func.sdc,VIEW_MODE=func $(SDC_RUN))
	$(call run_stage,9_views_shift_sdc,$(VIEWS_INPUTS),$(VIEWS_DIR)/ttu_shift.sdc,VIEW_MODE=shift $(SDC_RUN))
	$(call run_stage,9_views_copy,$(COPY_INPUTS),$(VIEWS_DIR)/ttu.gds,$(COPY_RUN))
	$(call run_stage,9_views_check,$(CHECK_INPUTS),$(REPORTS_DIR)/9_views_check.rpt,$(CHECK_RUN))
	$(call run_stage,9_views_sdc_check,$(SDC_CHECK_INPUTS),$(REPORTS_DIR)/9_views_sdc_check.rpt,$(SDC_CHECK_RUN))

gds: final
	$(call run_stage,9_gds,$(GDS_INPUTS),$(RESULTS_DIR)/final.gds,$(GDS_RUN))
