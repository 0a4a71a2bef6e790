#!/bin/bash
# ============================================================================
# run.sh
# Bench runs in both orders of clk into ACLK
# ============================================================================
# Usage: run.sh [--replace FILE]... [RUN...]  (from any folder; SIMULATOR
# names the simulator). FILE stands in for the design file of its name.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

replacements=()
while [ $# -gt 0 ] && [ "$1" = --replace ]; do
  if [ ! -f "${2:-}" ]; then
    echo "crossings: replacement '${2:-}' is not a file" >&2
    exit 2
  fi
  replacements+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
  shift 2
done

if [ -z "${SIMULATOR:-}" ]; then
  echo "crossings: SIMULATOR is not set" >&2
  exit 2
fi

cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Design and bench files, with the register port behind its stand-in
python3 - "$work" "${replacements[@]}" > "$work/files.f" <<'EOF'
import json
import os
import re
import sys
work = sys.argv[1]
design = json.load(open("design.json"))
files = list(design["files"])
for replacement in sys.argv[2:]:
    names = [os.path.basename(f) for f in files]
    if os.path.basename(replacement) not in names:
        print(f"crossings: {replacement} replaces no design file", file=sys.stderr)
        sys.exit(2)
    files[names.index(os.path.basename(replacement))] = replacement
regs = next(f for f in files if os.path.basename(f) == "ttu_regs.sv")
with open(regs) as source, open(work + "/ttu_regs_core.sv", "w") as core:
    core.write(re.sub(r"^module ttu_regs\b", "module ttu_regs_core", source.read(), flags=re.M))
files.remove(regs)
files += [work + "/ttu_regs_core.sv", "tests/crossings/ttu_regs_old_value.sv"]
files += ["tb/models/" + m for m in ("AO22x2_ASAP7_75t_L.v", "BUFx4_ASAP7_75t_L.v", "ICGx2_ASAP7_75t_L.v",
                                     "INVx2_ASAP7_75t_L.v", "fakeram7_2048x39.v", "fakeram_256x128.v")]
files += design["bench"]["files"]
print("\n".join(files))
EOF

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Zero-delay order, as sign-off simulates, then the hardware order
failures=0
printf '%-22s %-6s %s\n' "run" "order" "verdict"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  for order in new old; do
    extra=()
    if [ "$order" = old ]; then
      extra=(+crossing_old_value)
    fi
    log="$work/$name.$order.log"
    status=0
    # shellcheck disable=SC2086
    $SIMULATOR -f "$work/files.f" --top ttu_tb --seed 1 $run "${extra[@]}" +period_ns="$period" > "$log" 2>&1 || status=$?
    verdict=FAIL
    if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      verdict=PASS
    else
      failures=$((failures + 1))
    fi
    printf '%-22s %-6s %s\n' "$name" "$order" "$verdict"
    # A run without bench errors, such as one that did not compile, shows its
    # last lines instead.
    if [ "$verdict" = FAIL ]; then
      { grep -m 5 -E '^ERROR' "$log" || tail -n 5 "$log"; } | sed 's/^/    /'
    fi
    { grep -E '^CROSSING [a-z_]+ +changed' "$log" || true; } | sed "s/^CROSSING /$order /" >> "$work/crossings.txt"
  done
done

# ACLK edges at which each clk-domain source changed, and those at which a
# transfer sampled it, over every run
echo
printf '%-6s %-14s %10s %10s\n' "order" "source" "changed" "sampled"
awk '{ changed[$1 " " $2] += $4; sampled[$1 " " $2] += $6 }
     END { for (k in changed) { split(k, p, " "); printf "%-6s %-14s %10d %10d\n", p[1], p[2], changed[k], sampled[k] } }' \
    "$work/crossings.txt" | sort -k1,1r -k2,2

# port_reset is the one source whose change the specification fixes to an
# ACLK edge, so it must never change at a clk edge on which ACLK rises.
port_reset_changes=$(awk '$1 == "new" && $2 == "port_reset" { n += $4 } END { print n + 0 }' "$work/crossings.txt")
if [ "$port_reset_changes" -ne 0 ]; then
  echo "crossings: port_reset changed at $port_reset_changes ACLK edges"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "crossings: FAIL ($failures)"
  exit 1
fi
echo "crossings: PASS"
