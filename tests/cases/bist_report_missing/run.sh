#!/bin/sh
# ============================================================================
# run.sh
# The coverage bound must fail without a readable BIST injection report
# ============================================================================
# Run from the project's root after make patterns.
report=${COVERAGE_REPORT:-build/ttu/patterns/coverage.rpt}
work=${WORK_DIR:-build/ttu/coverage_cases}

[ -f "$report" ] || { echo "bist_report_missing: $report is missing"; exit 2; }
mkdir -p "$work"
rm -f "$work/no_injection.txt"
echo "BIST_INJECTION injected 40 caught 40 missed 0" > "$work/bist_caught.txt"
printf 'BIST_INJECTION injected 40 caught 40 missed 0\nsimulation stopped at 1200 ns\n' > "$work/bist_cut.txt"
echo "BIST_INJECTION injected 40 caught 40 missed 2" > "$work/bist_unbalanced.txt"
python3 scripts/check_coverage.py "$report" 0 "$work/bist_caught.txt" > /dev/null || {
  echo "bist_report_missing: the good report fails"
  exit 2
}

status=0
for name in no_injection bist_cut bist_unbalanced; do
  if python3 scripts/check_coverage.py "$report" 0 "$work/$name.txt" > "$work/$name.log" 2>&1; then
    echo "bist_report_missing: $name passed"
    status=1
  else
    echo "bist_report_missing: $name: $(tail -n 1 $work/$name.log)"
  fi
done
exit $status
