#!/bin/sh
# ============================================================================
# run.sh
# Pattern generator on a netlist with spare cells
# ============================================================================
# Run from the project's root. ATPG names the generator; without it the
# generator is built into the work folder. The netlist of atpg_small gets two
# spare clusters: the patterns and every other fault's class must stay those
# of the netlist without them, and every spare fault must be unused. The
# same clusters without the name prefix, or with a spare in use or on the
# clock, must stop the run.
here=tests/cases/atpg_spares
small=tests/cases/atpg_small/small.v
work=${WORK_DIR:-build/ttu/atpg_spares}
mkdir -p "$work" || exit 1

# Generator
generator=${ATPG:-$work/ttu_atpg}
if [ -z "$ATPG" ]; then
  for source in dft/atpg/*.cpp; do
    g++ -std=c++17 -O2 -pthread -c "$source" -o "$work/$(basename "$source" .cpp).o" &
  done
  wait
  g++ -pthread "$work"/*.o -o "$generator" -lz3 -lz || { echo "atpg_spares: the generator does not build"; exit 1; }
fi

generate() {
  "$generator" --netlist "$1" --top atpg_small --shift 5 --threads 2 --out "$2" > "$2.log" 2>&1
}

# Netlists
python3 $here/add_spares.py $small "$work/spares.v" 2 atpg_small > /dev/null || exit 1
sed -e 's/spare_c01/keep_c01/g' "$work/spares.v" > "$work/unclocked.v"
sed -e 's/keep_c01_sdfh (\.CLK(keep_c01_tie)/keep_c01_sdfh (.CLK(clk)/' \
    -e 's/keep_c01_dff (\.CLK(keep_c01_tie)/keep_c01_dff (.CLK(clk)/' "$work/unclocked.v" > "$work/unchained.v"
sed -e 's/spare_c00_inv2 (\.A(spare_c00_tie), \.Y())/spare_c00_inv2 (.A(spare_c00_tie), .Y(term_ab))/' \
    "$work/spares.v" > "$work/in_use.v"
sed -e 's/spare_c00_icg (\.CLK(spare_c00_tie)/spare_c00_icg (.CLK(clk)/' "$work/spares.v" > "$work/clocked.v"

status=0
for name in plain spares; do
  netlist=$small
  [ $name = spares ] && netlist=$work/spares.v
  if ! generate "$netlist" "$work/$name"; then
    echo "atpg_spares: the generator failed on the $name netlist, see $work/$name.log"
    exit 1
  fi
done

# Patterns and classes against the netlist without spares
grep -v '^netlist ' "$work/plain/ttu.patterns" > "$work/plain.patterns"
grep -v '^netlist ' "$work/spares/ttu.patterns" > "$work/spares.patterns"
if [ -s "$work/plain.patterns" ] && diff "$work/plain.patterns" "$work/spares.patterns" > "$work/patterns.diff"; then
  echo "atpg_spares: the pattern files are equal but for the netlist line"
else
  echo "atpg_spares: the spares change the patterns, see $work/patterns.diff"
  status=1
fi
if grep -v '^spare_' "$work/spares/faults.txt" | diff "$work/plain/faults.txt" - > "$work/faults.diff"; then
  echo "atpg_spares: every other fault keeps its class, pattern and unit"
else
  echo "atpg_spares: the spares change other faults, see $work/faults.diff"
  status=1
fi
spare_faults=$(grep -c '^spare_' "$work/spares/faults.txt")
wrong=$(grep '^spare_' "$work/spares/faults.txt" | awk '$4 != "unused" || $5 != "-" || $6 != "spare"' | wc -l)
unused=$(awk '$1 == "unused" && NF == 3 { print $2 }' "$work/spares/coverage.rpt")
row=$(awk '$1 == "spare" && NF == 13 { print $2 "/" $8 }' "$work/spares/coverage.rpt")
if [ "$spare_faults" -gt 0 ] && [ "$wrong" -eq 0 ] && [ "$unused" = "$spare_faults" ] && \
   [ "$row" = "$spare_faults/$spare_faults" ]; then
  echo "atpg_spares: $spare_faults spare faults, every one unused in unit spare, as the report counts them"
else
  echo "atpg_spares: $spare_faults spare faults, $wrong not unused in unit spare, report unused '$unused', row '$row'"
  status=1
fi
for figure in 'test coverage' 'test coverage with bist' 'fault coverage'; do
  plain=$(grep "^$figure  " "$work/plain/coverage.rpt")
  spares=$(grep "^$figure  " "$work/spares/coverage.rpt")
  if [ -z "$plain" ] || [ "$plain" != "$spares" ]; then
    echo "atpg_spares: $figure differs: '$plain' and '$spares'"
    status=1
  fi
done
echo "BIST_INJECTION injected 0 caught 0 missed 0" > "$work/bist_none.txt"
if ! python3 scripts/check_coverage.py "$work/spares/coverage.rpt" 0 "$work/bist_none.txt" > "$work/coverage.log"; then
  echo "atpg_spares: the coverage check fails on the report, see $work/coverage.log"
  status=1
fi

# Bad netlists, each with the reason the run must stop for
for case in "unclocked:flip-flop keep_c01_sdfh has no clock from clk" \
            "unchained:scan flip-flop keep_c01_sdfh is on no chain" \
            "in_use:spare cell spare_c00_inv2 drives term_ab, which logic or a port reads" \
            "clocked:spare cell spare_c00_icg takes the clock on CLK"; do
  name=${case%%:*}
  reason=${case#*:}
  if generate "$work/$name.v" "$work/$name"; then
    echo "atpg_spares: the $name netlist passed"
    status=1
  elif ! grep -q "ttu_atpg: $reason\$" "$work/$name.log"; then
    echo "atpg_spares: the $name netlist failed for another reason, see $work/$name.log"
    status=1
  else
    echo "atpg_spares: $name: $(tail -n 1 "$work/$name.log")"
  fi
done
exit $status
