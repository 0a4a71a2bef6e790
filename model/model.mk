# ============================================================================
# model.mk
# Murphi models of the update engine, checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODELS        := ttu_update ttu_progress

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# ----------------------------------------------------------------------------
# Verifier source and binary
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.run 2>&1 || { grep -v '^\s*thread' $@.run | tail -n 60; exit 1; }
	mv $@.run $@
	@grep -E 'No error found|states, ' $@ | sort -u
