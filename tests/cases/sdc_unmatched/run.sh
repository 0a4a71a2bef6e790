#!/bin/sh
# ============================================================================
# run.sh
# The constraints check must fail on a renamed port and a dropped clock
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on the
# views of a finished build.
views=${VIEWS:-build/ttu/views}
case=${CASE_DIR:-build/ttu/sdc_unmatched}

VIEWS_DIR=$views CASE_DIR=$case python3 tests/cases/sdc_unmatched/make_case.py || exit 2

if VIEWS_DIR=$case CHECK_REPORT=$case/check.rpt openroad -no_init -exit scripts/check_sdc.tcl \
     > $case/check.log 2>&1; then
  echo "sdc_unmatched: the check passed a renamed port and a dropped clock"
  exit 1
fi

# Each mode must fail for its own fault.
for fault in "read_sdc ttu_func.sdc, " "dn1_marker" "missing from the read-back: aclk_out"; do
  if ! grep -q "$fault" $case/check.rpt; then
    echo "sdc_unmatched: the check failed without naming '$fault'"
    exit 1
  fi
done
grep -E 'FAIL|match nothing|missing|dn1_marker|not found' $case/check.rpt
echo "sdc_unmatched: the check failed, as it must"
