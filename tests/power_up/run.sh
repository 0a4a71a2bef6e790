#!/bin/bash
# ============================================================================
# run.sh
# Register port power-up from drawn start states
# ============================================================================
# Usage: run.sh [--seeds N] [--first S] [--no-quiet-check], from any folder,
# with START_SIMULATOR set (tools/tools.mk). --no-quiet-check leaves out the
# check of port_quiet's timing exception, for RTL without port_quiet.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seeds=40
first=1
quiet_check=1

while [ $# -gt 0 ]; do
  case "$1" in
    --seeds)          seeds=$2; shift 2 ;;
    --first)          first=$2; shift 2 ;;
    --no-quiet-check) quiet_check=0; shift ;;
    *) echo "power_up: unknown option $1" >&2; exit 2 ;;
  esac
done

if [ -z "${START_SIMULATOR:-}" ]; then
  echo "power_up: START_SIMULATOR is not set" >&2
  exit 2
fi

cd "$root"
extra=()
if [ "$quiet_check" -eq 1 ]; then
  extra=(tests/power_up/ttu_port_quiet_check.sv)
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT

runs=0
failed=()

# One run from the start state KIND (random:N or 1)
run_one() {
  local name=$1 kind=$2 seed=$3 order=$4 status=0 verdict=ok
  local simulator=${START_SIMULATOR//\{start\}/$kind}
  simulator=${simulator//\{module\}/ttu}
  runs=$((runs + 1))
  $simulator -f tests/power_up/files.f "${extra[@]}" --top ttu_power_up_tb --seed "$seed" \
    +order="$order" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^POWER_UP PASS' "$log"; then
    verdict=fail
  fi
  if [ "$quiet_check" -eq 1 ] && ! grep -q '^QUIET PASS' "$log"; then
    verdict=fail
  fi
  if [ "$verdict" = ok ]; then
    echo "$name $order: pass$( [ "$quiet_check" -eq 1 ] && grep '^QUIET port_quiet' "$log" | sed 's/^QUIET/;/')"
  else
    echo "$name $order: FAIL"
    grep -E '^(START|ERROR|POWER_UP|QUIET)' "$log" | head -n 12 | sed 's/^/  /'
    if [ "$status" -ne 0 ] && ! grep -q '^POWER_UP' "$log"; then
      tail -n 5 "$log" | sed 's/^/  /'
    fi
    failed+=("$name/$order")
  fi
}

# Start of all ones, at which the release 1.7 port held both valid outputs
# through the power-up reset
for order in together core_first axi_first; do
  run_one "all ones" 1 1 "$order"
done

# Drawn starts, one of its own for each run
for ((seed = first; seed < first + seeds; seed++)); do
  index=0
  for order in together core_first axi_first; do
    draw=$((3 * (seed - 1) + index + 1))
    index=$((index + 1))
    run_one "seed $seed (start $draw)" "random:$draw" "$draw" "$order"
  done
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "power_up: FAIL (${#failed[@]} of $runs runs: ${failed[*]})"
  exit 1
fi
echo "power_up: PASS ($runs runs: all ones and seeds $first to $((first + seeds - 1)), each in three release orders$( [ "$quiet_check" -eq 1 ] && echo ', port_quiet check on'))"
