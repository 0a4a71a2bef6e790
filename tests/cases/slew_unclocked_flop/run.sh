#!/bin/sh
# ============================================================================
# run.sh
# The clock slew check must fail on a plain flip-flop without a clock
# ============================================================================
# Run from the project's root on a routed layout and its SPEF. The layout is
# the skew case's, with a spare and a plain flip-flop clock tied low, and
# the spare must be left out.
good=${LAYOUT:-build/ttu/final.def}
spef=${SPEF:-build/ttu/final.spef}
bad=${BAD_LAYOUT:-build/ttu/slew_unclocked_flop.def}

LAYOUT=$good OUT=$bad openroad -no_init -exit tests/cases/skew_unclocked_flop/make_case.tcl > $bad.make.log 2>&1 || exit 2

if LAYOUT=$bad SPEF=$spef SDC=constraints/ttu_func.sdc openroad -no_init -exit scripts/check_clock_slew.tcl \
     > $bad.log 2>&1; then
  echo "slew_unclocked_flop: the check passed a flip-flop without a clock"
  exit 1
fi
if ! grep -q '^FAIL: .*first case_flop/CLK' $bad.log; then
  echo "slew_unclocked_flop: the check failed without naming case_flop/CLK: $(tail -n 1 $bad.log)"
  exit 1
fi
if ! grep -q '^spare clock pins left out: [1-9]' $bad.log; then
  echo "slew_unclocked_flop: the check left no spare clock pin out"
  exit 1
fi
grep -E '^(clock tree|spare|corner|FAIL)' $bad.log
echo "slew_unclocked_flop: the check failed, as it must"
