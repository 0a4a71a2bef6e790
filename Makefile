# ============================================================================
# Makefile
# Build of the Almansa-TTU block
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include flow/stages.mk
-include model/model.mk

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: versions clean

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS_DIR)
