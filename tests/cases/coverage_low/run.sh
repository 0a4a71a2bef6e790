#!/bin/sh
# ============================================================================
# run.sh
# The coverage bound must fail above the figure and on a cut report
# ============================================================================
# Run from the project's root after make patterns.
report=${COVERAGE_REPORT:-build/ttu/patterns/coverage.rpt}
work=${WORK_DIR:-build/ttu/coverage_cases}

[ -f "$report" ] || { echo "coverage_low: $report is missing"; exit 2; }
mkdir -p "$work"
echo "BIST_INJECTION injected 40 caught 40 missed 0" > "$work/bist_caught.txt"
python3 scripts/check_coverage.py "$report" 0 "$work/bist_caught.txt" > /dev/null || {
  echo "coverage_low: the good report fails"
  exit 2
}
grep -v '^test coverage ' "$report" > "$work/cut.rpt"

status=0
if python3 scripts/check_coverage.py "$report" 100.01 "$work/bist_caught.txt" > "$work/high.log" 2>&1; then
  echo "coverage_low: a bound above the figure passed"
  status=1
else
  echo "coverage_low: high bound: $(tail -n 1 $work/high.log)"
fi
if python3 scripts/check_coverage.py "$work/cut.rpt" 0 "$work/bist_caught.txt" > "$work/cut.log" 2>&1; then
  echo "coverage_low: a report without its coverage line passed"
  status=1
else
  echo "coverage_low: cut report: $(tail -n 1 $work/cut.log)"
fi
exit $status
