# ============================================================================
# equivalence.mk
# Equivalence of the last layout netlist with the RTL
# ============================================================================

EQ_DIR          ?= build/eq
EQ_THREADS      ?= 4
EQ_BUDGET_S     ?= 900
EQ_JOB          := tools/equivalence.yaml
EQ_LIB_FILES     = $(LIB_FILES) $(SLVT_LIB_FILES) $(RVT_LIB_FILES) $(MACRO_LIB_FILES)

# The newest of final.v and the stage databases. A database is first written
# out as a netlist. EQ_SOURCE may name another netlist or database.
EQ_CANDIDATES    = $(wildcard $(RESULTS_DIR)/final.v $(RESULTS_DIR)/[0-9]_*.odb)
EQ_SOURCE       ?= $(if $(EQ_CANDIDATES),$(firstword $(shell ls -t $(EQ_CANDIDATES))))

.PHONY: equivalence

equivalence:
	@rm -rf $(EQ_DIR)/in
	@mkdir -p $(EQ_DIR)/in

# Netlist, with the scan outputs taken off a copy, since the RTL ties them
# to 0 and the reference lacks them
	@source="$(EQ_SOURCE)"; \
	case "$$source" in \
	    "") \
	        echo "equivalence: FAILED, no netlist or stage database in $(RESULTS_DIR)"; \
	        exit 1 ;; \
	    *.odb) \
	        netlist=$(EQ_DIR)/$$(basename $$source .odb).v; \
	        echo "equivalence: writing $$netlist from $$source"; \
	        NETLIST_DB=$$(realpath $$source) NETLIST_FILE=$$(realpath -m $$netlist) \
	            $(PNR_RUN) flow/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 || { \
	            tail -n 20 $(EQ_DIR)/write_netlist.log; \
	            echo "equivalence: FAILED, no netlist written from $$source"; \
	            exit 1; } ;; \
	    *) \
	        netlist=$$source ;; \
	esac; \
	if [ ! -s "$$netlist" ]; then \
	    echo "equivalence: FAILED, netlist $$netlist missing or empty"; \
	    exit 1; \
	fi; \
	echo "equivalence: netlist $$netlist"; \
	perl -0p \
	    -e 's/(module\s+$(DESIGN)\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$$1/;' \
	    -e 's/\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/;' \
	    $$netlist > $(EQ_DIR)/in/netlist.v

# Copy checked
	@if ! grep -q '^\s*module\s\+$(DESIGN)\b' $(EQ_DIR)/in/netlist.v || \
	    grep -q '^\s*output\b.*\bscan_out\b' $(EQ_DIR)/in/netlist.v; then \
	    echo "equivalence: FAILED, no module $(DESIGN) or scan outputs left on the netlist"; \
	    exit 1; \
	fi

# Reference from the RTL, read as synthesis reads it
	@$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/reference.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { \
	    tail -n 20 $(EQ_DIR)/reference.log; \
	    echo "equivalence: FAILED, no reference written"; \
	    exit 1; }

# Synthesis stages as hints
	@if [ ! -f $(RESULTS_DIR)/1_stages/ladder.txt ]; then \
	    echo "equivalence: FAILED, synthesis stages missing in $(RESULTS_DIR)/1_stages"; \
	    exit 1; \
	fi
	@cp -r $(RESULTS_DIR)/1_stages $(EQ_DIR)/in/stages

# Job
	@sed -e "s|@LIBERTY_FILES@|$$(printf "'%s', " $(EQ_LIB_FILES) | sed 's/, $$//')|" \
	     -e "s|@THREADS@|$(EQ_THREADS)|" \
	     -e "s|@BUDGET_S@|$(EQ_BUDGET_S)|" \
	     $(EQ_JOB) > $(EQ_DIR)/job.yaml

# Check, in the real folder, since the checker refuses a path through a
# link and inputs beside the job
	@cd $$(realpath $(EQ_DIR)) || exit 1; \
	rm -f report.json eqcheck.log run.log; \
	start=$$(date +%s); \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /equivalence: /'; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQ_DIR)/run.log"; \
	if [ $$status -ne 0 ] || ! grep -Eq '"verdict": *"EQUIVALENT"' report.json 2>/dev/null; then \
	    tail -n 20 run.log; \
	    grep -o 'Found difference for PO: [^ ]*' run.log | sed 's/^.*PO: /equivalence: output differs: /' | sort -u; \
	    echo "equivalence: FAILED"; \
	    exit 1; \
	fi; \
	echo "equivalence: passed"
