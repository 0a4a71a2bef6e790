#!/bin/bash
# ============================================================================
# run.sh
# Four-state reset simulation of the top level
# ============================================================================
# Usage: run.sh [SEED]  (from any folder; SIMULATOR names the simulator)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}

if [ -z "${SIMULATOR:-}" ]; then
  echo "reset_xcheck: SIMULATOR is not set" >&2
  exit 2
fi

cd "$root"
log=$(mktemp)
trap 'rm -f "$log"' EXIT

status=0
$SIMULATOR -f tests/reset_xcheck/files.f --top ttu_reset_xcheck_tb --seed "$seed" > "$log" 2>&1 || status=$?
cat "$log"

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "reset_xcheck: FAIL (seed $seed)"
  exit 1
fi
echo "reset_xcheck: PASS (seed $seed)"
