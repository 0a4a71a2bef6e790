#!/bin/sh
# ============================================================================
# run.sh
# The clock slew check must fail under a 20 ps clock-path limit
# ============================================================================
# Run from the project's root on a layout with a clock tree.
layout=${LAYOUT:-build/ttu/final.def}
log=${LOG:-build/ttu/clock_slew_tight.log}

if LAYOUT=$layout SDC=tests/cases/clock_slew_tight/ttu_func_tight.sdc \
     openroad -no_init -exit scripts/check_clock_slew.tcl > $log 2>&1; then
  echo "clock_slew_tight: the check passed a tree against a 20 ps limit"
  exit 1
fi
grep -E '^(limit|corner|FAIL)' $log
echo "clock_slew_tight: the check failed, as it must"
