# ============================================================================
# flow.mk
# Layout stages of ttu, from RTL to placed design
# ============================================================================

DESIGN          := ttu
FLOW_HOME       ?= /opt/orfs/flow

RESULTS_DIR     := build/$(DESIGN)
REPORTS_DIR     := $(RESULTS_DIR)/reports
LOG_DIR         := $(RESULTS_DIR)/logs
STAMP_DIR       := $(RESULTS_DIR)/stamps

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         := $(PLATFORM_DIR)/lef

LIB_FILES       := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/fakeram7_2048x39.lib
LEF_FILES       := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/fakeram_256x128.lef \
                   $(LEF_DIR)/fakeram7_2048x39.lef
SLVT_LIB_FILES  := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
SLVT_LEF_FILES  := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
RVT_LIB_FILES   := $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
RVT_LEF_FILES   := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
RC_FILE         := $(PLATFORM_DIR)/setRC.tcl

# Hold repair may use the kit's delay cells, which the fractional drive
# pattern above leaves out: HB4xp67 gives about 34 ps at FF in 0.378 um,
# where BUFx2 gives 12 ps in 0.270 um (LVT, 1 fF).
HOLD_CELLS      := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routed layouts are extracted by OpenROAD's own extractor, the one that
# sign-off runs.
RCX             := openroad

# The final layout is timed by OpenROAD's timer, the one that sign-off runs.
# The layout timer reads output budgets as sign-off does only through
# flow/output_budgets.tcl, and still reads the register port's paths 9 to
# 23 ps worse at SS and FF, since it removes no pessimism along ACLK's
# source path through the divider (run 41).
TIMER           := openroad

# Every flip-flop needs a scan twin with the same pins, and scan flip-flops
# come only from the swap. The fractional drive cells are left out to ease
# routing congestion, as the kit's own flow does.
DONT_USE_CELLS  := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
                   DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* \
                   *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
RTL_FILES       := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                        rtl/ttu_pkg.sv $(filter-out rtl/ttu_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Every spare cell's name and tie net start with this prefix, which every
# stage that picks cells by master, kind or slack leaves out.
SPARE_PREFIX    := spare_

# Synthesis reads the functional mode, layout the same with scan_en free.
SYNTH_SDC       := constraints/ttu_func.sdc
FLOW_SDC        := constraints/ttu_flow.sdc
SDC_FILES       := $(wildcard constraints/*.sdc) flow/output_budgets.tcl

export RESULTS_DIR REPORTS_DIR LOG_DIR PLATFORM_DIR THREADS
export LIB_FILES MACRO_LIB_FILES LEF_FILES SLVT_LIB_FILES SLVT_LEF_FILES RVT_LIB_FILES RVT_LEF_FILES RC_FILE DONT_USE_CELLS HOLD_CELLS RTL_FILES SYNTH_SDC FLOW_SDC
export SPARE_PREFIX

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# A stage runs again only when the checksum of its inputs differs from the
# one stored after its last good run, or when its result is missing.
# $(1) stage, $(2) input files, $(3) result, $(4) command
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR)
	@sum=$$( { sha256sum $(2); echo "$(4)"; } | sha256sum | cut -d ' ' -f 1 ); \
	stamp=$(STAMP_DIR)/$(1).sha256; \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$sum" = "$$(cat $$stamp)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(4) > $(LOG_DIR)/$(1).log 2>&1; then \
	        echo "$$sum" > $$stamp; \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -n 30 $(LOG_DIR)/$(1).log; \
	        echo "$(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(LIB_FILES) $(MACRO_LIB_FILES)
FLOORPLAN_INPUTS = $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sdc $(wildcard flow/floorplan*.tcl)
PDN_INPUTS       = $(RESULTS_DIR)/2_floorplan.odb flow/floorplan_settings.tcl flow/pdn.tcl
SCAN_INPUTS      = $(RESULTS_DIR)/3_pdn.odb flow/scan_swap.tcl
PLACE_INPUTS     = $(RESULTS_DIR)/4_scan.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl \
                   flow/spares.tcl flow/spare_report.tcl

.PHONY: synth floorplan pdn scan place

synth:
	$(call run_stage,1_synth,$(SYNTH_INPUTS),$(RESULTS_DIR)/1_synth.v,$(SYNTH_RUN))

floorplan: synth
	$(call run_stage,2_floorplan,$(FLOORPLAN_INPUTS),$(RESULTS_DIR)/2_floorplan.odb,$(PNR_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,3_pdn,$(PDN_INPUTS),$(RESULTS_DIR)/3_pdn.odb,$(PNR_RUN) flow/pdn.tcl)

scan: pdn
	$(call run_stage,4_scan,$(SCAN_INPUTS),$(RESULTS_DIR)/4_scan.odb,$(PNR_RUN) flow/scan_swap.tcl)

place: scan
	$(call run_stage,5_place,$(PLACE_INPUTS),$(RESULTS_DIR)/5_place.odb,$(PNR_RUN) flow/place.tcl)
