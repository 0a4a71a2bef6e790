#!/bin/sh
# ============================================================================
# run.sh
# The ECO comparison must fail on a moved cell or a stray wire
# ============================================================================
# Run from the project's root after make eco, on its layout and table.
base=${BASE_DEF:-build/ttu/final.def}
eco=${ECO_DEF:-build/ttu_eco/final.def}
nets=${ECO_NETS:-build/ttu_eco/10_edit_nets.txt}
cases=${CASE_DIR:-build/ttu_eco/compare_cases}
mkdir -p $cases

if ! python3 scripts/eco_compare.py $base $eco eco/edits.tsv $nets > $cases/good.log 2>&1; then
  echo "eco_compare_changed: the ECO layout fails the comparison itself: $(tail -n 1 $cases/good.log)"
  exit 2
fi

# A base cell one site to the east, a base net's wire end moved by one
# track, and a table net that the list of rerouted nets leaves out.
awk '!done && /^    - _052190_ / { sub(/PLACED \( [0-9]+/, "PLACED ( 155412"); done = 1 } { print }' \
    $eco > $cases/moved.def
awk '!done && /^    - _020489_ / { inside = 1 }
     inside && /\+ ROUTED M[0-9] \( [0-9]+ / { sub(/\( [0-9]+ /, "( 152649 "); inside = 0; done = 1 }
     { print }' $eco > $cases/stray.def
grep -v '^_010336_$' $nets > $cases/short_list.txt

status=0
for name in moved stray short_list; do
  layout=$eco
  list=$nets
  case $name in
    short_list) list=$cases/short_list.txt ;;
    *) layout=$cases/$name.def ;;
  esac
  if cmp -s $layout $eco && [ $name != short_list ]; then
    echo "eco_compare_changed: $name was not made"
    status=1
    continue
  fi
  if python3 scripts/eco_compare.py $base $layout eco/edits.tsv $list > $cases/$name.log 2>&1; then
    echo "eco_compare_changed: the comparison passed $name"
    status=1
  else
    echo "eco_compare_changed: $name: $(tail -n 1 $cases/$name.log)"
  fi
done

grep -q 'COMPONENTS: 1 statements differ, first \[._052190_.\]' $cases/moved.log ||
  { echo "eco_compare_changed: moved failed for another reason"; status=1; }
grep -q 'net _020489_ differs but is not in the table' $cases/stray.log ||
  { echo "eco_compare_changed: stray failed for another reason"; status=1; }
grep -q 'disagree' $cases/short_list.log ||
  { echo "eco_compare_changed: short_list failed for another reason"; status=1; }
exit $status
