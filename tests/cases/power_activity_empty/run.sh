#!/bin/sh
# ============================================================================
# run.sh
# The workload power script must fail on an empty activity file
# ============================================================================
# Run from the project's root after a build. The simulator is replaced by a
# stand-in that passes the bench and leaves the dump empty.
work=${WORK_DIR:-build/ttu/power_activity_empty}
log=$work.log

mkdir -p $work
if GATE_SIMULATOR="sh tests/cases/power_activity_empty/empty_simulator.sh {files} {top} {seed}" \
     WORK_DIR=$work scripts/power_workload.sh > $log 2>&1; then
  echo "power_activity_empty: the script passed an empty activity file"
  exit 1
fi
if ! grep -q 'activity file .* is empty' $log; then
  tail -n 5 $log
  echo "power_activity_empty: the script failed for another reason"
  exit 1
fi
grep '^power_workload' $log
echo "power_activity_empty: the script failed, as it must"
