#!/bin/bash
# ============================================================================
# check_flow.sh
# Landing gate on the flow's final reports
# ============================================================================

results=${RESULTS_DIR:-build/ttu}
summary=${FLOW_SUMMARY:-$results/reports/8_final_summary.rpt}
pending=signoff/pending
status=0

if [ ! -f $summary ]; then
  echo "FAIL: $summary missing, the flow did not reach its final stage"
  exit 1
fi

figure() {
  local value
  value=$(grep -E "^$1 " $summary | head -n 1 | awk '{print $NF}')
  if [ -z "$value" ]; then
    echo "FAIL: '$1' missing from $summary"
    exit 1
  fi
  echo "$value"
}

listed() {
  [ -f $pending ] && grep -qE "^ttu:$1" $pending
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
violations=$(figure "router violations") || { echo "$violations"; exit 1; }
antennas=$(figure "antenna nets")        || { echo "$antennas"; exit 1; }
echo "router violations $violations"
echo "antenna nets      $antennas"
if [ "$violations" != 0 ] && ! listed routing; then
  echo "FAIL: router violations not listed in $pending"
  status=1
fi
if [ "$antennas" != 0 ] && ! listed antenna; then
  echo "FAIL: antenna violations not listed in $pending"
  status=1
fi

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, whose report holds a setup
# table, then a hold table, of the worst slack by path group; the least of
# each table counts.
worst() {
  local report=$results/reports/8_final_timing_$1.rpt
  [ -f $report ] || return
  awk -v corner="corner $1," -v table=$2 '
    index($0, corner) == 1 { inside = 1; tables = 0; next }
    /^corner / || /^tns / { inside = 0 }
    inside && /^Group/ { tables++ }
    inside && tables == table && $NF ~ /^-?[0-9.]+$/ {
      if (found == "" || $NF + 0 < found + 0) found = $NF
    }
    END { print found }' $report
}

for corner in slow fast; do
  for table in 1 2; do
    check=$([ $table = 1 ] && echo setup || echo hold)
    slack=$(worst $corner $table)
    if [ -z "$slack" ]; then
      echo "FAIL: no $check slack for corner $corner in $results/reports/8_final_timing_$corner.rpt"
      exit 1
    fi
    echo "worst $check slack $corner $slack"
    if awk "BEGIN {exit !($slack < 0)}"; then
      if listed "slack:$check"; then
        echo "  listed in $pending"
      else
        echo "FAIL: negative $check slack at $corner not listed in $pending"
        status=1
      fi
    fi
  done
done

[ $status -eq 0 ] && echo PASS
exit $status
