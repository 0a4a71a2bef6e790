#!/bin/sh
# ============================================================================
# run.sh
# The floorplan check must fail on a broken floorplan or pending list
# ============================================================================
# Run from the project's root after placement, with LEF_FILES set. The
# placed design must miss its utilization: the check has to fail on it with
# that miss unlisted, and with a row that gives another figure, and pass it
# with the measured figure listed. A copy with one macro turned and one port
# moved must then fail with the utilization listed.
good=${GOOD_DEF:-build/ttu/5_place.def}
work=${WORK_DIR:-build/cases/floorplan_bad}
bad=$work/floorplan_bad.def
mkdir -p "$work" || exit 2
export SIZED_DEF=${SIZED_DEF:-$(dirname "$good")/4_scan.def}

check() {
  CHECK_DEF=$1 PENDING=$2 openroad -no_init -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

# Utilization unlisted
: > "$work/pending_none"
check "$good" "$work/pending_none" "$work/unlisted.log"
status=$?
if grep -q '^ok     utilization' "$work/unlisted.log"; then
  echo "floorplan_bad: the placed design meets its utilization, which this case needs missed"
  exit 2
fi
figure=$(sed -n 's/^MISS   utilization \([0-9.]*%\).*/\1/p' "$work/unlisted.log")
if [ $status -eq 0 ]; then
  echo "floorplan_bad: the check passed an unlisted utilization miss"
  exit 1
fi
if [ -z "$figure" ]; then
  echo "floorplan_bad: the check stopped before the utilization (exit $status)"
  tail -n 10 "$work/unlisted.log"
  exit 2
fi
grep -E '^(MISS|FLOORPLAN)' "$work/unlisted.log"

# Utilization listed with its figure
echo "ttu/floorplan/utilization  $figure against 62%" > "$work/pending_listed"
if ! check "$good" "$work/pending_listed" "$work/listed.log"; then
  echo "floorplan_bad: the check fails the placed design with its utilization listed"
  grep -E '^(MISS|FLOORPLAN)' "$work/listed.log"
  exit 2
fi

# Utilization listed with an earlier figure
stale=$(echo "$figure" | awk '{ printf "%.1f%%", $1 + 0.2 }')
echo "ttu/floorplan/utilization  $stale against 62%" > "$work/pending_stale"
if check "$good" "$work/pending_stale" "$work/stale.log"; then
  echo "floorplan_bad: the check passed a listed figure of $stale against $figure measured"
  exit 1
fi
grep -E '^(MISS|FLOORPLAN)' "$work/stale.log"

# Turned macro and moved port, utilization listed
GOOD_DEF=$good BAD_DEF=$bad openroad -no_init -exit tests/cases/floorplan_bad/break_floorplan.tcl > "$work/break.log" 2>&1 || exit 2
if check "$bad" "$work/pending_listed" "$work/broken.log"; then
  echo "floorplan_bad: the check passed a broken floorplan"
  exit 1
fi
grep -E '^(MISS|FLOORPLAN)' "$work/broken.log"
echo "floorplan_bad: the check failed, as it must"
