#!/bin/sh
# ============================================================================
# run.sh
# The coverage bound must fail on miscounted spare faults
# ============================================================================
# Run from the project's root. The report in this folder holds 300 unused
# faults outside every denominator. One copy lacks the unused class, and in
# another the test coverage counts the unused faults in its denominator
# (95.19% and 95.39% in place of 98.14% and 98.43%).
here=tests/cases/coverage_spares
work=${WORK_DIR:-build/ttu/coverage_cases}
mkdir -p "$work"
echo "BIST_INJECTION injected 40 caught 40 missed 0" > "$work/bist_caught.txt"

if ! python3 scripts/check_coverage.py $here/coverage.rpt 98 "$work/bist_caught.txt" > "$work/spares_good.log" 2>&1; then
  echo "coverage_spares: the good report fails, see $work/spares_good.log"
  exit 2
fi
grep -v '^unused ' $here/coverage.rpt > "$work/unused_missing.rpt"
sed 's/^\(test coverage  *\)98\.14%       98\.43%$/\195.19%       95.39%/' $here/coverage.rpt > "$work/unused_counted.rpt"
if cmp -s $here/coverage.rpt "$work/unused_counted.rpt"; then
  echo "coverage_spares: the test coverage line was not rewritten"
  exit 2
fi

status=0
for case in "unused_missing:has no class unused in its class table" \
            "unused_counted:counts the 300 unused faults in its denominator; without them it is 98.14%"; do
  name=${case%%:*}
  reason=${case#*:}
  if python3 scripts/check_coverage.py "$work/$name.rpt" 0 "$work/bist_caught.txt" > "$work/$name.log" 2>&1; then
    echo "coverage_spares: $name passed"
    status=1
  elif ! grep -q "$reason\$" "$work/$name.log"; then
    echo "coverage_spares: $name failed for another reason, see $work/$name.log"
    status=1
  else
    echo "coverage_spares: $name: $(tail -n 1 "$work/$name.log")"
  fi
done
exit $status
