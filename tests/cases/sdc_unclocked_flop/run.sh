#!/bin/sh
# ============================================================================
# run.sh
# The constraints check must fail on a plain flip-flop without a clock
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on the
# views of a finished build. A spare flip-flop without a clock is added as
# well, and must be left out.
views=${VIEWS:-build/ttu/views}
case=${CASE_DIR:-build/ttu/sdc_unclocked_flop}

VIEWS_DIR=$views CASE_DIR=$case python3 tests/cases/sdc_unclocked_flop/make_case.py || exit 2

if VIEWS_DIR=$case CHECK_REPORT=$case/check.rpt openroad -no_init -exit scripts/check_sdc.tcl \
     > $case/check.log 2>&1; then
  echo "sdc_unclocked_flop: the check passed a flip-flop without a clock"
  exit 1
fi

# Each mode must name the plain flip-flop and leave the spare out.
for mode in func shift; do
  if ! grep -q "^ *case_flop/CLK$" $case/check_$mode.txt; then
    echo "sdc_unclocked_flop: $mode failed without naming case_flop/CLK"
    exit 1
  fi
  if grep -q "${SPARE_PREFIX:-spare_}case_flop" $case/check_$mode.txt; then
    echo "sdc_unclocked_flop: $mode names the spare flip-flop"
    exit 1
  fi
  if ! grep -qE "^$mode +spares [0-9]+, check_setup items on their pins left out [1-9]" $case/check_$mode.txt; then
    echo "sdc_unclocked_flop: $mode left no spare item out"
    exit 1
  fi
done
grep -E 'FAIL|check_setup|case_flop|spares' $case/check.rpt
echo "sdc_unclocked_flop: the check failed, as it must"
