#!/bin/sh
# ============================================================================
# run.sh
# The base netlist must fail equivalence with the patched RTL
# ============================================================================
# Run from the project's root after make eco. The base reads revision 8'h01
# where the patched RTL holds 8'h02, so the proof must find a difference.
base=${BASE_NETLIST:-build/ttu/final.v}
work=${CASE_DIR:-build/eq_eco_base}
mkdir -p $work

if make -s eco-equivalence EQ_SOURCE=$base ECO_EQ_DIR=$work > $work/case.log 2>&1; then
  echo "eco_equivalence_base: the base netlist passed against the patched RTL"
  exit 1
fi
if ! grep -q '^equivalence: output differs: s_axi_rdata\[[89]\]' $work/case.log; then
  echo "eco_equivalence_base: the check failed for another reason: $(tail -n 1 $work/case.log)"
  exit 1
fi
echo "eco_equivalence_base: $(grep '^equivalence: output differs: ' $work/case.log | tr '\n' ' ')"
