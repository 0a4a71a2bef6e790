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
level=$(basename "${RESULTS_DIR:-ttu}")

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
  elif grep -qE '^[A-Z ]+ OPEN' "$log"; then
    status=OPEN
  fi

  # An own check's row in signoff/pending has the key LEVEL/CHECK[/ITEM],
  # since the sign-off command refuses a key LEVEL:CHECK that names none of
  # its own checks. A check that reads the list itself ends OPEN when each
  # of its misses is listed there, and names the list in its log either way.
  if [ "$status" != PASS ] && [ "$status" != PARTIAL ]; then
    failures="$failures $name"
    note=$(reason "$log")
    if ! grep -q 'signoff/pending' "$log" &&
       grep -qE "^$level/$name(/[^[:space:]]+)?[[:space:]]" signoff/pending 2>/dev/null; then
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
if [ -n "${SIGNOFF_COMMAND:-}" ]; then
  check ir_maps     make -s ir-maps
fi
check skew_func     make -s check-skew MODE=func
check skew_shift    make -s check-skew MODE=shift
check vt            make -s check-vt
check slew_func     make -s check-clock-slew MODE=func
check slew_shift    make -s check-clock-slew MODE=shift
check scan_shift    make -s scan-shift
check reset         make -s reset-check
check power_up      make -s power-up
check crossing      make -s crossing-order
check floorplan     make -s check-floorplan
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
