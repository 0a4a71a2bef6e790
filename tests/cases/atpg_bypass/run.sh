#!/bin/sh
# ============================================================================
# run.sh
# Pattern generator classes around one SRAM's bypass muxes
# ============================================================================
# Run from the project's root. ATPG names the generator; without it the
# generator is built into the work folder.
here=tests/cases/atpg_bypass
work=${WORK_DIR:-build/ttu/atpg_bypass}
mkdir -p "$work" || exit 1

# Generator
generator=${ATPG:-$work/ttu_atpg}
if [ -z "$ATPG" ]; then
  for source in dft/atpg/*.cpp; do
    g++ -std=c++17 -O2 -pthread -c "$source" -o "$work/$(basename "$source" .cpp).o" &
  done
  wait
  g++ -pthread "$work"/*.o -o "$generator" -lz3 -lz || { echo "atpg_bypass: the generator does not build"; exit 1; }
fi

if ! "$generator" --netlist $here/bypass.v --top atpg_bypass --threads 2 --out "$work" > "$work/run.log" 2>&1; then
  echo "atpg_bypass: the generator failed, see $work/run.log"
  exit 1
fi

# Number of listed faults whose class or unit differs
compare() {
  awk -v name="$2" '
    NR == FNR { if ($0 !~ /^#/) { class[$1 " " $2 " " $3] = $4; unit[$1 " " $2 " " $3] = $6 } next }
    /^#/ { next }
    {
      key = $1 " " $2 " " $3
      if (!(key in class)) { print name ": " key " is not a collapsed fault"; wrong++ }
      else if (class[key] != $4) { print name ": " key " is " class[key] ", expected " $4; wrong++ }
      else if (unit[key] != $5) { print name ": " key " is in unit " unit[key] ", expected " $5; wrong++ }
    }
    END { exit wrong > 0 }' "$work/faults.txt" "$1"
}

status=0
if compare $here/expected.txt expected; then
  echo "atpg_bypass: every listed fault has its expected class and unit"
else
  status=1
fi
if compare $here/wrong.txt wrong; then
  echo "atpg_bypass: the wrong expectation was not seen to mismatch"
  status=1
else
  echo "atpg_bypass: the wrong expectation mismatches, as it must"
fi
exit $status
