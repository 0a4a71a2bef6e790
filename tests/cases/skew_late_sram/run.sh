#!/bin/sh
# ============================================================================
# run.sh
# The skew check must fail with one SRAM clocked late
# ============================================================================
# Run from the project's root on a layout with a clock tree.
good=${LAYOUT:-build/ttu/final.def}
bad=${BAD_LAYOUT:-build/ttu/skew_late_sram.def}

LAYOUT=$good OUT=$bad openroad -no_init -exit tests/cases/skew_late_sram/make_case.tcl > $bad.make.log 2>&1 || exit 2

if LAYOUT=$bad openroad -no_init -exit scripts/check_skew.tcl > $bad.log 2>&1; then
  echo "skew_late_sram: the check passed a late SRAM clock"
  exit 1
fi
grep -E '^(corner|FAIL)' $bad.log
echo "skew_late_sram: the check failed, as it must"
