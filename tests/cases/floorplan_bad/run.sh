#!/bin/sh
# ============================================================================
# run.sh
# The floorplan check must fail on a broken floorplan
# ============================================================================
# Run from the project's root after the floorplan stage, with LEF_FILES set.
good=${GOOD_DEF:-build/ttu/2_floorplan.def}
bad=${BAD_DEF:-build/ttu/floorplan_bad.def}

GOOD_DEF=$good BAD_DEF=$bad openroad -no_init -exit tests/cases/floorplan_bad/break_floorplan.tcl > /dev/null || exit 2

if CHECK_DEF=$bad openroad -no_init -exit scripts/check_floorplan.tcl > $bad.log 2>&1; then
  echo "floorplan_bad: the check passed a broken floorplan"
  exit 1
fi
grep -E '^(MISS|FLOORPLAN)' $bad.log
echo "floorplan_bad: the check failed, as it must"
