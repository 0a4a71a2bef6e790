#!/bin/sh
# ============================================================================
# run.sh
# Pattern generator on a small ECO netlist
# ============================================================================
# Run from the project's root. ATPG names the generator; without it the
# generator is built into the work folder. The netlist of atpg_small with two
# spare clusters gets the edits of edits.tsv in this folder: an AO22 gates
# scan_out[0] with test_mode in front of its port buffer, and an inverter and
# an AND2 change the logic of y. The spares in use must be logic, the chain
# must pass the gate, and its test_mode input stuck at 1 must be blocked with
# its reason. Each bad netlist or table below must stop the run.
here=tests/cases/atpg_eco_netlist
work=${WORK_DIR:-build/ttu/atpg_eco_netlist}
table=$here/edits.tsv
mkdir -p "$work" || exit 1

# Generator
generator=${ATPG:-$work/ttu_atpg}
if [ -z "$ATPG" ]; then
  for source in dft/atpg/*.cpp; do
    g++ -std=c++17 -O2 -pthread -c "$source" -o "$work/$(basename "$source" .cpp).o" &
  done
  wait
  g++ -pthread "$work"/*.o -o "$generator" -lz3 -lz || { echo "atpg_eco_netlist: the generator does not build"; exit 1; }
fi

# Options after the netlist and the output folder go to the generator.
generate() {
  netlist=$1
  out=$2
  shift 2
  "$generator" --netlist "$netlist" --top atpg_small --shift 5 --threads 2 --out "$out" "$@" > "$out.log" 2>&1
}

# Netlists
python3 tests/cases/atpg_spares/add_spares.py tests/cases/atpg_small/small.v "$work/spares.v" 2 atpg_small \
    > /dev/null || exit 1
python3 $here/apply_edits.py "$work/spares.v" $table "$work/eco.v" > /dev/null || exit 1
sed -e '/spare_c00_ao22_0/s/\.A2(test_mode)/.A2(scan_en)/' "$work/eco.v" > "$work/moved.v"
sed -e 's/u_output (\.A(eco_y)/u_output (.A(sum)/' "$work/eco.v" > "$work/kept.v"
sed -e '/spare_c00_ao22_0/s/\.A2(test_mode)/.A2(gate_tied_low)/' \
    -e 's/^\( *wire eco_scan_out;\)$/\1\n wire gate_tied_low;\n TIELOx1_ASAP7_75t_R u_gate_tie (.L(gate_tied_low));/' \
    "$work/eco.v" > "$work/closed.v"

# Tables
sed -e 's/^\(spare_c01_and2  *\)and2 /\1or2  /' $table > "$work/function.tsv"
grep -v '^spare_c01_inv2 ' $table > "$work/unlisted.tsv"
sed -e '/^spare_c00_ao22_0/s/A2=test_mode/A2=gate_tied_low/' $table > "$work/closed.tsv"
sed -e '/^spare_c01_and2/s/ u_output\/A=sum$//' $table > "$work/columns.tsv"
for name in moved kept closed function unlisted columns; do
  [ -s "$work/$name.v" ] || [ -s "$work/$name.tsv" ] || { echo "atpg_eco_netlist: no $name input"; exit 2; }
done
if cmp -s "$work/eco.v" "$work/moved.v" || cmp -s "$work/eco.v" "$work/kept.v" || cmp -s "$work/eco.v" "$work/closed.v" ||
   cmp -s $table "$work/function.tsv" || cmp -s $table "$work/closed.tsv" || cmp -s $table "$work/columns.tsv"; then
  echo "atpg_eco_netlist: a bad input equals the good one"
  exit 2
fi

# ----------------------------------------------------------------------------
# Good netlist and table
# ----------------------------------------------------------------------------
status=0
if ! generate "$work/eco.v" "$work/eco" --edits $table; then
  echo "atpg_eco_netlist: the generator failed on the ECO netlist, see $work/eco.log"
  exit 1
fi
if ! generate "$work/spares.v" "$work/base"; then
  echo "atpg_eco_netlist: the generator failed on the netlist without edits, see $work/base.log"
  exit 1
fi

# Chain through the gate, as long and as inverted as without it
chain_base=$(grep '^chain ' "$work/base/ttu.patterns")
chain_eco=$(grep '^chain ' "$work/eco/ttu.patterns")
if [ -n "$chain_eco" ] && [ "$chain_eco" = "$chain_base" ]; then
  echo "atpg_eco_netlist: the chain passes the gate: $chain_eco"
else
  echo "atpg_eco_netlist: chain '$chain_eco' on the ECO netlist, '$chain_base' without the edits"
  status=1
fi

# Spares in use are logic, the others unused
listed=$(awk '!/^#/ && NF == 5 { printf "%s|", $1 }' $table)
wrong=$(awk -v listed="|$listed" '
  /^#/ || $1 !~ /^spare_/ { next }
  {
    in_use = index(listed, "|" $1 "|") > 0 || $1 == "spare_c00_tielo"
    if (in_use == ($4 == "unused") || in_use == ($6 == "spare")) print $1, $2, $3, $4, $6
  }' "$work/eco/faults.txt")
if [ -z "$wrong" ] && grep -q '^spare_c00_ao22_0 ' "$work/eco/faults.txt"; then
  echo "atpg_eco_netlist: the listed spares and their tie cell are logic, every other spare fault unused"
else
  echo "atpg_eco_netlist: spare faults of the wrong class or unit: $wrong"
  status=1
fi

# Classes of the gate
for expected in "spare_c00_ao22_0 A1 0 chain" "spare_c00_ao22_0 A2 1 blocked" "spare_c00_ao22_0 Y 1 chain" \
                "spare_c00_tielo L 1 chain" "spare_c00_tielo L 0 redundant"; do
  if ! grep -q "^$expected " "$work/eco/faults.txt"; then
    echo "atpg_eco_netlist: no fault '$expected'"
    status=1
  fi
done
cause=$(grep -c '^blocked  *1  ECO gate input that test_mode holds at the stuck value in every test$' \
    "$work/eco/coverage.rpt")
in_use=$(awk '/^spare cells in use / { print $NF }' "$work/eco/coverage.rpt")
if [ "$cause" = 1 ] && [ "$in_use" = 3 ]; then
  echo "atpg_eco_netlist: the report gives the blocked test_mode input its cause, and 3 spare cells in use"
else
  echo "atpg_eco_netlist: report cause lines '$cause', spare cells in use '$in_use'"
  status=1
fi

# Coverage check with and without the table
echo "BIST_INJECTION injected 0 caught 0 missed 0" > "$work/bist_none.txt"
if ! ECO_EDITS=$table python3 scripts/check_coverage.py "$work/eco/coverage.rpt" 0 "$work/bist_none.txt" \
    > "$work/coverage.log"; then
  echo "atpg_eco_netlist: the coverage check fails on the report, see $work/coverage.log"
  status=1
fi
for case in "coverage_table:counts 3 spare cells in use, the edit table $work/unlisted.tsv lists 2" \
            "coverage_none:counts 3 spare cells in use, and no edit table is given"; do
  name=${case%%:*}
  reason=${case#*:}
  edits=$work/unlisted.tsv
  [ $name = coverage_none ] && edits=
  if ECO_EDITS=$edits python3 scripts/check_coverage.py "$work/eco/coverage.rpt" 0 "$work/bist_none.txt" \
      > "$work/$name.log" 2>&1; then
    echo "atpg_eco_netlist: the coverage check passed as $name"
    status=1
  elif ! grep -q "$reason\$" "$work/$name.log"; then
    echo "atpg_eco_netlist: the coverage check failed as $name for another reason, see $work/$name.log"
    status=1
  else
    echo "atpg_eco_netlist: $name: $(tail -n 1 "$work/$name.log")"
  fi
done

# ----------------------------------------------------------------------------
# Bad netlists and tables, each with the reason the run must stop for
# ----------------------------------------------------------------------------
gate=$(grep -n '^spare_c00_ao22_0 ' $table | cut -d: -f1)
line=$(grep -n '^spare_c01_and2 ' $table | cut -d: -f1)
for case in "moved:moved.v:edits.tsv:spare cell spare_c00_ao22_0 (edit table line $gate): input A2 is on scan_en in the netlist, on test_mode in the table" \
            "kept:kept.v:edits.tsv:spare cell spare_c01_and2 (edit table line $line): u_output/A is on sum, not on the output net eco_y" \
            "function:eco.v:function.tsv:spare cell spare_c01_and2 (edit table line $line): the cell with its connections is not the or2 of the table" \
            "unlisted:eco.v:unlisted.tsv:spare cell spare_c01_inv2 drives eco_b_n, which logic or a port reads" \
            "no_table:eco.v::spare cell spare_c00_ao22_0 drives eco_scan_out, which logic or a port reads" \
            "closed:closed.v:closed.tsv:chain 0 is broken: flip-flop u_state_1 reaches 0 scan inputs or outputs" \
            "columns:eco.v:columns.tsv:edit table $work/columns.tsv line $line: not 'spare function inputs output replaces' but 4 columns" \
            "missing:eco.v:missing.tsv:cannot read the edit table $work/missing.tsv"; do
  name=${case%%:*}
  rest=${case#*:}
  netlist=${rest%%:*}
  rest=${rest#*:}
  edits=${rest%%:*}
  reason=${rest#*:}
  case $edits in
    "") set -- ;;
    edits.tsv) set -- --edits $table ;;
    *) set -- --edits "$work/$edits" ;;
  esac
  if generate "$work/$netlist" "$work/$name" "$@"; then
    echo "atpg_eco_netlist: $name passed"
    status=1
  elif ! grep -qxF "ttu_atpg: $reason" "$work/$name.log"; then
    echo "atpg_eco_netlist: $name failed for another reason, see $work/$name.log"
    status=1
  else
    echo "atpg_eco_netlist: $name: $(tail -n 1 "$work/$name.log")"
  fi
done
exit $status
