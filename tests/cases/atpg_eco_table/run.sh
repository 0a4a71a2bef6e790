#!/bin/sh
# ============================================================================
# run.sh
# Proof scripts must refuse a bad edit table
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set, after make patterns.
# ECO_EDITS names a table that is missing, one with a row of four columns,
# one that names an instance the netlist does not hold, and one that puts a
# spare cell in use that the base fault list holds unused. The proof, the
# mutants, the pattern and BIST injections and the coverage check must stop
# on each before they simulate.
patterns=${PATTERNS:-build/ttu/patterns/ttu.patterns}
faults=${FAULTS:-build/ttu/patterns/faults.txt}
coverage=${COVERAGE:-build/ttu/patterns/coverage.rpt}
netlist=${NETLIST:-build/ttu/final.v}
work=${WORK_DIR:-build/ttu/atpg_eco_table}
mkdir -p "$work"

# Tables, from a spare gate of the fault list and its cluster's tie net
spare=$(awk '$1 ~ /^spare_c[0-9]+_ao22_0$/ && $4 == "unused" { print $1; exit }' "$faults")
[ -n "$spare" ] || { echo "atpg_eco_table: no unused spare AO22 in $faults"; exit 2; }
tie=${spare%_ao22_0}_tie
row="$spare  and2  A1=$tie,A2=$tie,B1=$tie,B2=$tie  Y=eco_net  eco_load/A=$tie"
printf '# spare function inputs output replaces\n%s\n' "$row" > "$work/in_use.tsv"
printf '%s\n' "${row%  *}" > "$work/columns.tsv"
printf '%s\n' "$(echo "$row" | sed 's/^[^ ]*/spare_absent_ao22_0/')" > "$work/absent.tsv"
rm -f "$work/missing.tsv"
echo "BIST_INJECTION injected 40 caught 40 missed 0" > "$work/bist_caught.txt"

status=0
run() {
  name=$1
  tool=$2
  log=$work/${name}_$tool.log
  shift 2
  if ECO_EDITS=$work/$name.tsv NETLIST=$netlist PATTERNS=$patterns FAULTS=$faults SAMPLE=1 CHAIN_SAMPLE=0 \
      TEST_LOGIC_SAMPLE=0 COUNT=1 WORK_DIR=$work/${name}_$tool "$@" > "$log" 2>&1; then
    echo "atpg_eco_table: $tool passed with $name"
    status=1
  elif ! grep -qF "$reason" "$log" || [ "$(tail -n 1 "$log" | cut -c1-5)" != "FAIL:" ]; then
    echo "atpg_eco_table: $tool failed on $name for another reason, see $log"
    status=1
  else
    echo "atpg_eco_table: $tool, $name: $(tail -n 1 "$log")"
  fi
}

for case in "missing:cannot read the edit table $work/missing.tsv" \
            "columns:edit table $work/columns.tsv line 1: not 'spare function inputs output replaces' but 4 columns" \
            "absent:names spare_absent_ao22_0, which the netlist does not hold" \
            "in_use:class unused on $spare; the faults of the spare cells out of the edit table, and only they, are unused"; do
  name=${case%%:*}
  reason=${case#*:}
  run $name patterns python3 tests/patterns/patterns.py
  run $name bist_faults python3 tests/bist_faults/bist_faults.py
  if [ $name != in_use ]; then
    run $name mutants python3 tests/patterns/mutants.py
  fi
done

# The base report counts no spare cell in use.
reason="has no line 'spare cells in use', so it was not made with the edit table $work/in_use.tsv"
name=in_use
run $name coverage python3 scripts/check_coverage.py "$coverage" 0 "$work/bist_caught.txt"
exit $status
