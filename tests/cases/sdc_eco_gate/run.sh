#!/bin/sh
# ============================================================================
# run.sh
# The constraints check must keep findings on the spares in use
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on the
# views of a finished build. The edit table's gate and flip-flop draw the
# findings, and the other spares' must still be left out.
views=${VIEWS:-build/ttu/views}
case=${CASE_DIR:-build/ttu/sdc_eco_gate}

mkdir -p $case
VIEWS_DIR=$views CASE_DIR=$case python3 tests/cases/sdc_eco_gate/make_case.py > $case/make.log 2>&1 || {
  cat $case/make.log
  exit 2
}
gate_pin=$(sed -n 1p $case/faults.txt)
clock_pin=$(sed -n 2p $case/faults.txt)

if ECO_EDITS=$case/edits.tsv VIEWS_DIR=$case CHECK_REPORT=$case/check.rpt \
     openroad -no_init -exit scripts/check_sdc.tcl > $case/check.log 2>&1; then
  echo "sdc_eco_gate: the check passed a looped gate and an unclocked flip-flop in use"
  exit 1
fi

# Each mode must name both pins under their findings and still leave the
# other spares' findings out.
for mode in func shift; do
  result=$case/check_$mode.txt
  if ! grep -A 10 '^check_setup, combinational loop' $result | grep -q "^ *$gate_pin$"; then
    echo "sdc_eco_gate: $mode failed without the loop through $gate_pin"
    exit 1
  fi
  if ! grep -A 1 '^check_setup, unclocked register/latch pins: 1$' $result | grep -q "^ *$clock_pin$"; then
    echo "sdc_eco_gate: $mode failed without naming $clock_pin unclocked"
    exit 1
  fi
  if ! grep -qE "^$mode +spares [0-9]+, check_setup items on their pins left out [1-9]" $result; then
    echo "sdc_eco_gate: $mode left no spare item out"
    exit 1
  fi
done
grep -E 'FAIL|spares' $case/check.rpt

# A table that cannot be read fails before the netlist is read.
if ECO_EDITS=$case/columns.tsv VIEWS_DIR=$case CHECK_REPORT=$case/columns.rpt \
     openroad -no_init -exit scripts/check_sdc.tcl > $case/columns.log 2>&1; then
  echo "sdc_eco_gate: the check passed a table row of four columns"
  exit 1
fi
if ! grep -q '^ *line 1: 4 columns, not 5$' $case/columns_func.txt; then
  echo "sdc_eco_gate: columns failed for another reason"
  exit 1
fi
grep FAIL $case/columns.rpt
echo "sdc_eco_gate: the check failed, as it must"
