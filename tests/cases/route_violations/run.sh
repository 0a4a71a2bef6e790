#!/bin/sh
# ============================================================================
# run.sh
# The route check must fail on router violations and pass a clean report
# ============================================================================
# Run from the project's root. The router writes an empty report for a clean
# layout.
here=tests/cases/route_violations
work=${WORK_DIR:-build/cases/route_violations}
mkdir -p "$work" || exit 2
: > "$work/clean.rpt"
rm -f "$work/missing.rpt"
sed 's/^violation type: /violation /' $here/violations.rpt > "$work/changed.rpt"

status=0
if tclsh scripts/check_route.tcl "$work/clean.rpt" > "$work/clean.log" 2>&1; then
  echo "route_violations: clean: $(tail -n 2 "$work/clean.log" | tr '\n' ' ')"
else
  echo "route_violations: the check failed a clean report"
  cat "$work/clean.log"
  status=1
fi

# Reports that must fail, each with the reason expected
fails() {
  name=$1
  report=$2
  reason=$3
  if tclsh scripts/check_route.tcl "$report" > "$work/$name.log" 2>&1; then
    echo "route_violations: the check passed the $name report"
    status=1
  elif ! grep -q "$reason" "$work/$name.log"; then
    echo "route_violations: $name: $(tail -n 1 "$work/$name.log"), not the failure expected"
    status=1
  else
    echo "route_violations: $name: $(tail -n 1 "$work/$name.log")"
  fi
}

fails violations $here/violations.rpt "^FAIL: 3 router violations in"
fails missing    "$work/missing.rpt"  "^FAIL: .* missing"
fails changed    "$work/changed.rpt"  "^FAIL: .* line 1 not understood"

if [ $status -eq 0 ]; then
  grep -E '^(type|Short|Metal)' "$work/violations.log"
  echo "route_violations: the check failed the bad reports and passed the clean one, as it must"
fi
exit $status
