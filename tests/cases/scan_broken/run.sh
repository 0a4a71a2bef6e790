#!/bin/sh
# ============================================================================
# run.sh
# The scan shift test must fail on each broken netlist
# ============================================================================
# Run from the project's root on a stitched netlist, with GATE_SIMULATOR set.
# The netlists without spares in use run with no edit table. The ECO
# netlists are made and run only where ECO_EDITS names an edit table.
good=${NETLIST:-build/ttu/final.v}
cases=${WORK_DIR:-build/ttu/scan_cases}
table=${ECO_EDITS:-}

mkdir -p $cases
NETLIST=$good WORK_DIR=$cases ECO_EDITS=$table python3 tests/cases/scan_broken/make_cases.py > $cases/make.log 2>&1 || {
  cat $cases/make.log
  exit 2
}

status=0
for name in si_open se_held si_logic unchained clock_tied spare_se_open output_gate_closed; do
  if NETLIST=$cases/$name.v WORK_DIR=$cases/$name ECO_EDITS= python3 tests/scan_shift/scan_shift.py \
       > $cases/$name.log 2>&1; then
    echo "scan_broken: the test passed $name"
    status=1
  else
    echo "scan_broken: $name: $(tail -n 1 $cases/$name.log)"
  fi
done

# The added flip-flops must fail for their own fault, and in unchained the
# one without the spare prefix must be the one named. The closed gate must
# stop its chain at the tail.
grep -q '^FAIL: 1 flip-flops on no chain, first case_sdfh$' $cases/unchained.log ||
  { echo "scan_broken: unchained failed for another reason"; status=1; }
grep -q '^FAIL: 1 flip-flops with the clock pin tied or open' $cases/clock_tied.log ||
  { echo "scan_broken: clock_tied failed for another reason"; status=1; }
grep -q '^MISS: 1 spare scan flip-flops with SE not tied' $cases/spare_se_open.log ||
  { echo "scan_broken: spare_se_open failed for another reason"; status=1; }
grep -qE '^FAIL: chain [0-9]+ leads from flip-flop [0-9]+ to 0 .*, stopped at (.*, )?scan_out_gate_0 held at 0' \
  $cases/output_gate_closed.log || { echo "scan_broken: output_gate_closed failed for another reason"; status=1; }

if [ -z "$table" ]; then
  exit $status
fi

# The ECO netlist passes with its table, and fails without it or with one
# gate held closed.
if ! NETLIST=$cases/eco.v WORK_DIR=$cases/eco ECO_EDITS=$table python3 tests/scan_shift/scan_shift.py \
     > $cases/eco.log 2>&1; then
  echo "scan_broken: the ECO netlist fails with $table: $(tail -n 1 $cases/eco.log)"
  exit 2
fi
echo "scan_broken: eco with $table: $(grep '^gates passed' $cases/eco.log), $(tail -n 1 $cases/eco.log)"

must_fail() {
  if NETLIST=$cases/$2.v WORK_DIR=$cases/$1 ECO_EDITS=$3 python3 tests/scan_shift/scan_shift.py \
       > $cases/$1.log 2>&1; then
    echo "scan_broken: the test passed $1"
    status=1
  else
    echo "scan_broken: $1: $(tail -n 1 $cases/$1.log)"
  fi
}
must_fail eco_untabled eco ""
must_fail gate_closed gate_closed $table
must_fail columns eco $cases/columns.tsv

# Without the table the first gate is a spare left out, and the gate held
# closed must stop its chain at the tail.
grep -qE '^FAIL: chain [0-9]+ leads from flip-flop [0-9]+ to 0 .*, stopped at .*not in the edit table' \
  $cases/eco_untabled.log || { echo "scan_broken: eco_untabled failed for another reason"; status=1; }
gate=$(cat $cases/gate_closed.txt)
grep -qE "^FAIL: chain [0-9]+ leads from flip-flop [0-9]+ to 0 .*, stopped at (.*, )?$gate held at 0" \
  $cases/gate_closed.log || { echo "scan_broken: gate_closed failed for another reason"; status=1; }
grep -q '^FAIL: .*columns.tsv line 1: 4 columns, not 5$' $cases/columns.log ||
  { echo "scan_broken: columns failed for another reason"; status=1; }
exit $status
