#!/bin/sh
# ============================================================================
# run.sh
# The Vt check must fail with a third of the cells in SLVT
# ============================================================================
# Run from the project's root on a placed or routed layout.
good=${LAYOUT:-build/ttu/final.def}
bad=${BAD_LAYOUT:-build/ttu/vt_slvt_heavy.def}

LAYOUT=$good OUT=$bad openroad -no_init -exit tests/cases/vt_slvt_heavy/make_case.tcl > $bad.make.log 2>&1 || exit 2

if LAYOUT=$bad openroad -no_init -exit scripts/check_vt.tcl > $bad.log 2>&1; then
  echo "vt_slvt_heavy: the check passed a third of the cells in SLVT"
  exit 1
fi
grep -E '^(R|L|SL|all|FAIL)' $bad.log
echo "vt_slvt_heavy: the check failed, as it must"
