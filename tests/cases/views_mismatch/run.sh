#!/bin/sh
# ============================================================================
# run.sh
# The views check must fail on a Liberty model missing one pin
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on the
# views of a finished build.
views=${VIEWS:-build/ttu/views}
case=${CASE_DIR:-build/ttu/views_mismatch}

VIEWS_DIR=$views CASE_DIR=$case python3 tests/cases/views_mismatch/make_case.py || exit 2

if VIEWS_DIR=$case CHECK_REPORT=$case/check.rpt openroad -no_init -exit scripts/check_views.tcl \
     > $case/check.log 2>&1; then
  echo "views_mismatch: the check passed a model without dn1_mark"
  exit 1
fi
grep -E 'FAIL|missing|extra| is ' $case/check.rpt
echo "views_mismatch: the check failed, as it must"
