#!/bin/bash
# ============================================================================
# signoff_all.sh
# Runs every sign-off check and names each failure
# ============================================================================
# Usage: signoff_all.sh LOG_FOLDER  (from the project's root, called by make)
# SIGNOFF_COMMAND, when set, runs first.

cd "$(dirname "$0")/.."

logs=${1:?log folder missing}
mkdir -p "$logs"

# Every line printed below is kept as the level's summary for the hand-off.
exec > >(tee "$logs/summary.log")

checks=0
failures=""
signoff_status=""

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------
# The first tool error tells why a check could not run, and the last FAIL
# line why a measurement missed.
reason() {
  local text=$(grep -m 1 -E '^\[ERROR' "$1")
  if [ -z "$text" ]; then
    text=$(grep -vE '^make(\[[0-9]+\])?: ' "$1" | grep -E 'FAIL|ERROR|Error' | tail -n 1)
  fi
  echo "${text:-$(tail -n 1 "$1")}"
}

# Every check runs whatever the earlier ones gave. A check that cannot run
# (missing input, crash) ends non-zero and so counts as a failure.
check() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$(date +%s)
  local status=PASS
  local note=""

  "$@" > "$log" 2>&1
  local code=$?

  # The sign-off command exits 0 on OPEN, which is still no sign-off, and
  # on PARTIAL, which only a restricted run asked for with --only gives.
  if [ "$name" = signoff ]; then
    status=$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | cut -d ' ' -f 2)
    if [ $code -ne 0 ] || [ -z "$status" ]; then
      status=FAIL
    fi
    signoff_status=$status
  elif [ $code -ne 0 ]; then
    status=FAIL
  fi

  if [ "$status" != PASS ] && [ "$status" != PARTIAL ]; then
    failures="$failures $name"
    note=$(reason "$log")
    if grep -qE "^$name[[:space:]]" signoff/pending 2>/dev/null; then
      note="$note (listed in signoff/pending)"
    fi
  fi

  checks=$((checks + 1))
  printf '%-12s %-7s %5d s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$log"
  if [ -n "$note" ]; then
    printf '%-12s %s\n' "" "$note"
  fi
}

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
if [ -n "${SIGNOFF_COMMAND:-}" ]; then
  check signoff     $SIGNOFF_COMMAND
fi

# ----------------------------------------------------------------------------
# Own scripts
# ----------------------------------------------------------------------------
# The ECO's RTL differs from the base's in the identification constant, so
# the RTL checks run at the base level alone; the ECO level adds its own
# comparison with the base.
if [ -n "${SIGNOFF_COMMAND:-}" ]; then
  check ir_maps     make -s ir-maps
fi
check skew_func     make -s check-skew MODE=func
check skew_shift    make -s check-skew MODE=shift
check vt            make -s check-vt
check slew_func     make -s check-clock-slew MODE=func
check slew_shift    make -s check-clock-slew MODE=shift
check scan_shift    make -s scan-shift
if [ -z "${ECO_EDITS:-}" ]; then
  check reset       make -s reset-check
  check crossing    make -s crossing-order
else
  echo "reset and crossing: not run at the ECO level, whose RTL changes only the identification constant"
  check base_layers make -s check-base-layers
fi
if [ -z "${ECO_EDITS:-}" ]; then
  check floorplan   make -s check-floorplan
else
  echo "floorplan: not run at the ECO level, whose placement is the base's (frozen base layers)"
fi
check spare_reach   make -s check-spare-reach
check power_typ     make -s power-typical
check patterns      make -s patterns-check
check mutants_scan  make -s patterns-mutants

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ -n "$failures" ]; then
  echo "FAIL:$failures ($checks checks, logs in $logs)"
  exit 1
fi
if [ "$signoff_status" = PARTIAL ]; then
  echo "PASS: $checks checks, the sign-off command only in part"
else
  echo "PASS: $checks checks"
fi
