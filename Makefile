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
PICTURE_DEF ?= $(RESULTS_DIR)/final.def
PICTURE_PNG ?= $(REPORTS_DIR)/layout.png
SPARES_PNG  ?= $(REPORTS_DIR)/spares.png
CHECK_DEF   ?= $(RESULTS_DIR)/5_place.def

.PHONY: picture check-floorplan

picture:
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(PICTURE_PNG) \
	    openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/spare_picture.py --def $(PICTURE_DEF) --out $(SPARES_PNG) --prefix $(SPARE_PREFIX) \
	    $(foreach lef,$(LEF_FILES) $(SLVT_LEF_FILES) $(RVT_LEF_FILES),--lef $(lef)) \
	    $(if $(ECO_EDITS),--edits $(ECO_EDITS) --nets $(RESULTS_DIR)/10_edit_nets.txt)

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_DEF     ?= $(RESULTS_DIR)/final.def

# The six worst regions of release 1.0, followed from release to release.
IR_FOLLOW  ?= VDD:107.5,177.5 VDD:72.5,37.5 VDD:67.5,222.5 \
              VSS:157.5,172.5 VSS:222.5,7.5 VSS:147.5,22.5

.PHONY: ir-maps

ir-maps:
	python3 scripts/ir_maps.py --signoff $(IR_SIGNOFF) --def $(IR_DEF) --out $(REPORTS_DIR)/ir \
	    --follow $(IR_FOLLOW)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(lastword $(wildcard $(RESULTS_DIR)/5_place.v $(RESULTS_DIR)/final.v))

.PHONY: reset-check power-up crossing-order scan-shift

reset-check:
	tests/reset_xcheck/run.sh 1

# Register port power-up from random two-state start states, in each order
# of releasing the resets, with the check of port_quiet's timing exception
power-up:
	tests/power_up/run.sh

# Every bench run with the register port taking clk-domain inputs a delta
# after ACLK, as in simulation, and before it, as in the hardware.
crossing-order:
	tests/crossings/run.sh

scan-shift:
	NETLIST=$(SCAN_NETLIST) WORK_DIR=$(RESULTS_DIR)/scan_shift python3 tests/scan_shift/scan_shift.py

# ----------------------------------------------------------------------------
# Measurements on the final layout
# ----------------------------------------------------------------------------
# MODE selects the constraints, func or shift.
MODE       ?= func
FINAL_DEF  := $(RESULTS_DIR)/final.def
FINAL_SPEF := $(RESULTS_DIR)/final.spef
MEASURE     = LAYOUT=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=constraints/ttu_$(MODE).sdc openroad -no_init -exit

SPARE_DEF  ?= $(FINAL_DEF)

.PHONY: check-skew check-vt check-clock-slew check-spare-reach

check-skew:
	$(MEASURE) scripts/check_skew.tcl

check-vt:
	$(MEASURE) scripts/check_vt.tcl

check-clock-slew:
	$(MEASURE) scripts/check_clock_slew.tcl

check-spare-reach:
	python3 scripts/check_spare_reach.py $(SPARE_DEF)

# ----------------------------------------------------------------------------
# Power by cell group
# ----------------------------------------------------------------------------
# power-breakdown reads sign-off's activity of the virus workload by default;
# POWER_CORNER takes TT or SS. power-typical simulates the traffic test on
# the final netlist and reads its activity at TT.
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_CORNER   ?= TT
POWER_WORK_DIR ?= $(RESULTS_DIR)/power_workload

.PHONY: power-breakdown power-typical

power-breakdown:
	CORNER=$(POWER_CORNER) ACTIVITY=$(POWER_ACTIVITY) $(MEASURE) scripts/power_breakdown.tcl

power-typical:
	NETLIST=$(RESULTS_DIR)/final.v LAYOUT=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=constraints/ttu_func.sdc \
	    WORK_DIR=$(POWER_WORK_DIR) scripts/power_workload.sh

# ----------------------------------------------------------------------------
# Hold cells by cause
# ----------------------------------------------------------------------------
# Hold cells of the build by endpoint class and inserting stage, with their
# hold slack at the fast corner on sign-off's parasitics, in both modes.
HOLD_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: hold-cells

hold-cells:
	@mkdir -p $(REPORTS_DIR)
	@HOLD_SPEF=$(HOLD_SPEF) openroad -no_init -threads $(THREADS) -exit scripts/hold_cells.tcl \
	    > $(REPORTS_DIR)/hold_cells.log 2>&1 || { tail -n 5 $(REPORTS_DIR)/hold_cells.log; exit 1; }
	@sed -n '/^read /,$$p' $(REPORTS_DIR)/hold_cells.log | grep -v '^\[' > $(REPORTS_DIR)/hold_cells.rpt
	@echo "$(REPORTS_DIR)/hold_cells.rpt"

# Worst paths of each mode, setup at the slow corner and hold at the fast.
PATH_REPORTS = func_SS_setup func_FF_hold shift_SS_setup shift_FF_hold

.PHONY: paths

paths:
	@mkdir -p $(REPORTS_DIR)/paths
	@for report in $(PATH_REPORTS); do \
	    set -- $$(echo $$report | tr _ ' '); \
	    LAYOUT=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=constraints/ttu_$$1.sdc CORNER=$$2 CHECK=$$3 \
	        openroad -no_init -exit scripts/report_paths.tcl > $(REPORTS_DIR)/paths/$$report.log 2>&1 || exit 1; \
	    sed -n '/^mode/,$$p' $(REPORTS_DIR)/paths/$$report.log > $(REPORTS_DIR)/paths/$$report.rpt; \
	    echo "$(REPORTS_DIR)/paths/$$report.rpt"; \
	done

# ----------------------------------------------------------------------------
# Path classes in both timers
# ----------------------------------------------------------------------------
# The worst path of each class (cycles 3 and 4, executor rows, each port
# group) in each mode on the final layout, read by the layout timer with
# both corners loaded, as the flow's stages read them, and by sign-off's
# timer one corner at a time. CLASS_LOGS of another build give the
# comparison with that build.
CLASS_LOGS    := $(REPORTS_DIR)/path_classes
COMPARE_LOGS  ?= $(CLASS_LOGS)

.PHONY: path-classes

path-classes:
	@mkdir -p $(CLASS_LOGS)
	for mode in func shift; do \
	    CLASS_MODE=$$mode CLASS_CORNERS="slow fast" $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_LOGS)/layout_$$mode.log 2>&1 || exit 1; \
	    for corner in slow fast; do \
	        CLASS_MODE=$$mode CLASS_CORNERS=$$corner $(TIMER_RUN) scripts/path_classes.tcl > $(CLASS_LOGS)/signoff_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	python3 scripts/path_classes.py layout $(CLASS_LOGS)/layout_*.log -- signoff $(CLASS_LOGS)/signoff_*.log \
	    | tee $(REPORTS_DIR)/path_classes_timers.rpt

# ----------------------------------------------------------------------------
# Scan patterns
# ----------------------------------------------------------------------------
# The pattern generator reads the final netlist and writes the hand-off
# patterns with their fault list and coverage report. patterns-check loads
# them through the chains in gate-level simulation with every SRAM word
# unknown, injects faults drawn from those of class detected and chain and
# from those in the memory test logic, injects BIST_SAMPLE faults of the bist
# class into the testbench's BIST run (BIST_JOBS runs at a time), and holds
# the test coverage to PATTERN_BOUND, the figure that the run records state.
# The bist class counts as detected there only where that injection caught
# every fault. FIRST and COUNT bound the proof, SAMPLE, CHAIN_SAMPLE and
# TEST_LOGIC_SAMPLE the injected faults of each kind. bist-faults runs the
# BIST injection alone, and patterns-mutants runs the patterns on mutants of
# the test logic.
ATPG_SOURCES      := $(wildcard dft/atpg/*.cpp dft/atpg/*.h)
ATPG              := build/dft/ttu_atpg
ATPG_BUILD         = mkdir -p $(dir $(ATPG)) && g++ -std=c++17 -O2 -pthread -o $(ATPG) \
                       $(filter %.cpp,$(ATPG_SOURCES)) -lz3 -lz
PATTERN_NETLIST   ?= $(RESULTS_DIR)/final.v
PATTERNS_DIR      := $(RESULTS_DIR)/patterns
# The write-read step takes 640 select faults, not the generator's 160: at
# 160 the select faults left beyond the bound held the test coverage with
# the bist class at 97.89%, under the bound of 98.0%.
PATTERN_FLAGS     ?= --select-targets 640
PATTERN_RUN        = $(ATPG) --netlist $(PATTERN_NETLIST) --liberty-dir $(LIB_DIR) --out $(PATTERNS_DIR) \
                       --threads $(THREADS) --seed 1 $(if $(ECO_EDITS),--edits $(ECO_EDITS)) $(PATTERN_FLAGS)
PATTERN_BOUND     ?= 98.0
PATTERN_BENCH      = NETLIST=$(PATTERN_NETLIST) PATTERNS=$(PATTERNS_DIR)/ttu.patterns FIRST=$(FIRST) COUNT=$(COUNT)
PATTERN_PROOF      = $(PATTERN_BENCH) WORK_DIR=$(RESULTS_DIR)/patterns_check python3 tests/patterns/patterns.py
PATTERN_MUTANTS    = $(PATTERN_BENCH) WORK_DIR=$(RESULTS_DIR)/patterns_mutants python3 tests/patterns/mutants.py
FIRST             ?= 0
COUNT             ?=
SAMPLE            ?= 500
CHAIN_SAMPLE      ?= 50
TEST_LOGIC_SAMPLE ?= 200
BIST_SAMPLE       ?= 40
BIST_JOBS         ?= 4
BIST_REPORT       := $(RESULTS_DIR)/bist_faults/bist_injection.rpt
BIST_RUN           = NETLIST=$(PATTERN_NETLIST) FAULTS=$(PATTERNS_DIR)/faults.txt SAMPLE=$(BIST_SAMPLE) SEED=1 \
                       JOBS=$(BIST_JOBS) WORK_DIR=$(dir $(BIST_REPORT)) REPORT=$(BIST_REPORT) \
                       python3 tests/bist_faults/bist_faults.py

.PHONY: atpg patterns patterns-check patterns-coverage patterns-mutants bist-faults

atpg:
	$(call run_stage,atpg,$(ATPG_SOURCES),$(ATPG),$(ATPG_BUILD))

patterns: atpg
	$(call run_stage,patterns,$(PATTERN_NETLIST) $(ATPG) $(ECO_EDITS),$(PATTERNS_DIR)/ttu.patterns,$(PATTERN_RUN))

patterns-coverage:
	python3 scripts/check_coverage.py $(PATTERNS_DIR)/coverage.rpt $(PATTERN_BOUND) $(BIST_REPORT)

patterns-check: patterns
	$(PATTERN_PROOF)
	FAULTS=$(PATTERNS_DIR)/faults.txt SAMPLE=$(SAMPLE) CHAIN_SAMPLE=$(CHAIN_SAMPLE) \
	    TEST_LOGIC_SAMPLE=$(TEST_LOGIC_SAMPLE) SEED=1 $(PATTERN_PROOF)
	$(BIST_RUN)
	@$(MAKE) -s patterns-coverage

patterns-mutants: patterns
	$(PATTERN_MUTANTS)

bist-faults: patterns
	$(BIST_RUN)

# ----------------------------------------------------------------------------
# Sign-off and landing checks
# ----------------------------------------------------------------------------
# SIGNOFF_BUILD lists the stages built before the checks. Every check runs
# even after a failure, with its log in SIGNOFF_LOGS, and the run fails at
# the end naming each failed check. A release run takes
# SIGNOFF_FLAGS=--release.
SIGNOFF_BUILD   := views
SIGNOFF_CORES   ?= 10
SIGNOFF_CONFIG  ?= signoff/ttu.toml
SIGNOFF_OUT     ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_FLAGS   ?=
SIGNOFF_COMMAND ?= signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
SIGNOFF_LOGS    ?= $(REPORTS_DIR)/signoff
ALL_CHECKS       = SCAN_NETLIST=$(RESULTS_DIR)/final.v scripts/signoff_all.sh $(SIGNOFF_LOGS)

.PHONY: ci signoff measure run-case

ci:
	scripts/ci.sh

run-case:
	sh $(CASE)

measure:
	@$(ALL_CHECKS)

signoff: $(SIGNOFF_BUILD)
	@SIGNOFF_COMMAND="$(SIGNOFF_COMMAND)" $(ALL_CHECKS)

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------
# The views, sign-off parasitics, IR maps, patterns and sign-off logs are
# copied into HANDOFF_DIR with a manifest. Nothing is built, so the target
# runs after make signoff, and fails naming each missing input.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN  = python3 scripts/handoff.py --level $(notdir $(RESULTS_DIR)) --results $(RESULTS_DIR) \
                 --signoff $(SIGNOFF_OUT) --out $(HANDOFF_DIR)/$(notdir $(RESULTS_DIR)) --versions '$(TOOL_VERSIONS)'

.PHONY: handoff

handoff:
	@$(HANDOFF_RUN)

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: versions clean

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS_DIR)
