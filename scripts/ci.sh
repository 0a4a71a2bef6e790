#!/bin/bash
# ============================================================================
# ci.sh
# Landing checks of the ttu level
# ============================================================================

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 40 build/ci/$name.log
    echo "=== $name: FAIL in $(( $(date +%s) - start )) s"
  fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step function  signoff run signoff/ttu.toml --only lock,design,bench,coverage,mutants \
                 -j 8 --out build/signoff/ci_function
step crossing_order make crossing-order

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------
step flow      make views
step flow_gate scripts/check_flow.sh
step spare_reach make check-spare-reach
step early     signoff run signoff/ttu.toml --early build/ttu/5_place.def \
                 --out build/signoff/ci_early
step equivalence make equivalence
step measure   make measure

# ----------------------------------------------------------------------------
# Metal-only ECO on the base layout
# ----------------------------------------------------------------------------
step eco       make eco
step eco_gate  env RESULTS_DIR=build/ttu_eco FLOW_SUMMARY=build/ttu_eco/reports/10_final_summary.rpt \
                 scripts/check_flow.sh
step eco_function signoff run signoff/ttu_eco.toml --only lock,design,bench -j 8 \
                 --out build/signoff/ci_eco_function
step eco_early signoff run signoff/ttu_eco.toml --early build/ttu_eco/final.def \
                 --out build/signoff/ci_eco_early
step eco_equivalence make eco-equivalence
step eco_scan_shift make eco-scan-shift SCAN_NETLIST=build/ttu_eco/final.v
step eco_spare_reach make eco-check-spare-reach
step eco_base_layers make eco-check-base-layers

# ----------------------------------------------------------------------------
# Scan patterns, proof bounded to the first patterns and fewer faults
# ----------------------------------------------------------------------------
step patterns  make patterns
step pattern_proof make patterns-check COUNT=40 SAMPLE=50 CHAIN_SAMPLE=10 TEST_LOGIC_SAMPLE=20
step pattern_mutants make patterns-mutants

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------
for case in tests/cases/*/run.sh; do
  step "case_$(basename $(dirname $case))" make -s run-case CASE=$case
done

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
