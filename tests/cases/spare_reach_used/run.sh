#!/bin/sh
# ============================================================================
# run.sh
# The reach check must leave out the spares of the edit table
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on a
# layout with spares, which must pass the check with no edit table.
good=${LAYOUT:-build/ttu/final.def}
cases=${CASE_DIR:-build/ttu/spare_reach_used}
mkdir -p $cases

if ! ECO_EDITS= python3 scripts/check_spare_reach.py $good > $cases/good.log 2>&1; then
  echo "spare_reach_used: $good fails the check itself: $(tail -n 1 $cases/good.log)"
  exit 2
fi
echo "spare_reach_used: $(basename $good) without a table: $(tail -n 1 $cases/good.log)"

LAYOUT=$good CASE_DIR=$cases python3 tests/cases/spare_reach_used/make_tables.py > $cases/make.log 2>&1 || {
  cat $cases/make.log
  exit 2
}

status=0
for name in and2_used ao22_pair absent columns nets missing; do
  if ECO_EDITS=$cases/$name.tsv python3 scripts/check_spare_reach.py $good > $cases/$name.log 2>&1; then
    echo "spare_reach_used: the check passed $name"
    status=1
  else
    echo "spare_reach_used: $name: $(tail -n 1 $cases/$name.log)"
  fi
done

# The two tables that take spares must fail on the reach of that function,
# with the spares counted as in use.
grep -qE '^ +and2 +[0-9]+ +1 ' $cases/and2_used.log &&
  grep -qE 'beyond 20 um of a spare of 1 functions, worst [0-9.]+ um \(and2\)' $cases/and2_used.log ||
  { echo "spare_reach_used: and2_used failed for another reason"; status=1; }
grep -qE '^ +ao22 +[0-9]+ +2 ' $cases/ao22_pair.log &&
  grep -qE 'beyond 20 um of a spare of 1 functions, worst [0-9.]+ um \(ao22\)' $cases/ao22_pair.log ||
  { echo "spare_reach_used: ao22_pair failed for another reason"; status=1; }
grep -q 'spares of the edit table are not spare cells' $cases/absent.log ||
  { echo "spare_reach_used: absent failed for another reason"; status=1; }
grep -q 'line 2: 4 columns, not 5' $cases/columns.log ||
  { echo "spare_reach_used: columns failed for another reason"; status=1; }
grep -q 'line 2: inputs, output or replaced connections not understood' $cases/nets.log ||
  { echo "spare_reach_used: nets failed for another reason"; status=1; }
grep -q 'cannot be read' $cases/missing.log ||
  { echo "spare_reach_used: missing failed for another reason"; status=1; }
exit $status
