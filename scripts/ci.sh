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
declare -A background

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
record() {
  local name=$1
  local code=$2
  local seconds=$3
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 40 build/ci/$name.log
    echo "=== $name: FAIL in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  "$@" > build/ci/$name.log 2>&1
  record $name $? $(( $(date +%s) - start ))
}

# A step in the background writes its exit code and time to a file, which
# finish reads after waiting. A missing file counts as a failure.
begin() {
  local name=$1
  shift
  rm -f build/ci/$name.status
  echo "=== $name: started in the background"
  (
    start=$(date +%s)
    "$@" > build/ci/$name.log 2>&1
    echo "$? $(( $(date +%s) - start ))" > build/ci/$name.status
  ) &
  background[$name]=$!
}

finish() {
  local name=$1
  local code=1
  local seconds=0
  wait ${background[$name]}
  if [ -s build/ci/$name.status ]; then
    read code seconds < build/ci/$name.status
  else
    echo "$name: no exit code written" >> build/ci/$name.log
  fi
  record $name $code $seconds
}

# ----------------------------------------------------------------------------
# Function, beside the flow at full size
# ----------------------------------------------------------------------------
begin function signoff run signoff/ttu.toml --only lock,design,bench,coverage,mutants \
                 -j 8 --out build/signoff/ci_function
step flow      make views
finish function
step crossing_order make crossing-order
step flow_gate scripts/check_flow.sh
step early     signoff run signoff/ttu.toml --early build/ttu/5_place.def \
                 --out build/signoff/ci_early
step equivalence make equivalence

# ----------------------------------------------------------------------------
# Scan patterns, generated beside the checks below
# ----------------------------------------------------------------------------
# The full proof, the BIST injection of the whole sample and the traffic
# test's power run in make signoff; CI proves the first patterns alone.
begin patterns make patterns

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------
step skew_func  make -s check-skew MODE=func
step skew_shift make -s check-skew MODE=shift
step vt         make -s check-vt
step slew_func  make -s check-clock-slew MODE=func
step slew_shift make -s check-clock-slew MODE=shift
step scan_shift make -s scan-shift
step reset      make -s reset-check
step power_up   make -s power-up
step floorplan  make -s check-floorplan
step spare_reach make check-spare-reach

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------
# Many cases read the fault list and patterns. The cases of release 1.6's
# metal-only ECO need its base layout, which the current layout replaces;
# they run with its scripts at commit 704c158.
finish patterns

eco_cases="atpg_eco_netlist atpg_eco_table eco_bench_base eco_compare_changed eco_equivalence_base
           gds_base_changed sdc_eco_gate"
for case in tests/cases/*/run.sh; do
  name=$(basename $(dirname $case))
  if [[ " $(echo $eco_cases) " == *" $name "* ]]; then
    echo "=== case_$name: not run, a case of the release 1.6 ECO"
    continue
  fi
  step "case_$name" make -s run-case CASE=$case
done

# ----------------------------------------------------------------------------
# Scan patterns, proof bounded to the first patterns and fewer faults
# ----------------------------------------------------------------------------
step pattern_proof make patterns-check COUNT=40 SAMPLE=50 CHAIN_SAMPLE=10 TEST_LOGIC_SAMPLE=20
step pattern_mutants make patterns-mutants

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
