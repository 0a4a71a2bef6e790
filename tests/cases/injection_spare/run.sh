#!/bin/sh
# ============================================================================
# run.sh
# Fault injection must refuse misclassified spare faults
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set, after make patterns.
# One list gives a spare cell's fault as detected, the other a logic fault
# as unused. Both the pattern injection and the BIST injection must stop on
# each before they draw a fault.
patterns=${PATTERNS:-build/ttu/patterns/ttu.patterns}
faults=${FAULTS:-build/ttu/patterns/faults.txt}
netlist=${NETLIST:-build/ttu/final.v}
work=${WORK_DIR:-build/ttu/injection_cases}

mkdir -p "$work"
logic=$(awk '$4 == "detected" && $1 !~ /^spare_/ { print $1, $2, $3, "unused", "-", $6; exit }' "$faults")
[ -n "$logic" ] || { echo "injection_spare: no detected fault in $faults"; exit 2; }
echo "spare_c00_nand2 A 0 detected 1 spare" > "$work/spare_detected.txt"
echo "$logic" > "$work/logic_unused.txt"

status=0
for name in spare_detected logic_unused; do
  for script in tests/patterns/patterns.py tests/bist_faults/bist_faults.py; do
    tool=$(basename $script .py)
    log=$work/${name}_$tool.log
    if NETLIST=$netlist PATTERNS=$patterns FAULTS=$work/$name.txt SAMPLE=1 CHAIN_SAMPLE=0 TEST_LOGIC_SAMPLE=0 \
        WORK_DIR=$work/${name}_$tool python3 $script > "$log" 2>&1; then
      echo "injection_spare: $tool passed with $name"
      status=1
    elif ! grep -q "the faults of the spare cells, and only they, are unused$" "$log"; then
      echo "injection_spare: $tool failed on $name for another reason, see $log"
      status=1
    else
      echo "injection_spare: $tool, $name: $(tail -n 1 "$log")"
    fi
  done
done
exit $status
