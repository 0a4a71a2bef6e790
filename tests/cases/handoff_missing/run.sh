#!/bin/sh
# ============================================================================
# run.sh
# The hand-off package must fail on missing or empty inputs
# ============================================================================
# Run from the project's root through make. The level is a tree of small
# stand-in files, so no build is needed.
work=${WORK_DIR:-build/cases/handoff_missing}
results=$work/tree/ttu
signoff=$work/tree/signoff/ttu
package=$work/handoff/ttu
rm -rf "$work"
mkdir -p "$work" || exit 2

# ----------------------------------------------------------------------------
# Stand-in level
# ----------------------------------------------------------------------------
spef() {
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "ttu"\n*DATE "%s"\n*T_UNIT 1 NS\n*D_NET *3 0.0012\n*END\n' "$2" > "$1"
}

make_tree() {
  rm -rf "$work/tree"
  mkdir -p "$results/views" "$results/patterns" "$results/reports/ir" "$results/reports/signoff" \
           "$signoff/parasitics" || exit 2
  for view in ttu.gds ttu.lef ttu.v ttu_func.sdc ttu_shift.sdc ttu_func_slow.lib ttu_func_typical.lib \
              ttu_func_fast.lib ttu_shift_slow.lib ttu_shift_fast.lib; do
    echo "stand-in $view" > "$results/views/$view"
  done
  spef "$results/views/ttu.spef" "08:39:42 Saturday December 26, 2026"
  for corner in SS TT FF; do
    spef "$signoff/parasitics/$corner.spef" "08:50:05 Saturday December 26, 2026"
  done
  for map in VDD.png VSS.png worst_regions.rst; do
    echo "stand-in $map" > "$results/reports/ir/$map"
  done
  for file in ttu.patterns faults.txt coverage.rpt; do
    echo "stand-in $file" > "$results/patterns/$file"
  done
  printf 'PASS  record       20 of 20 items passed, 0 s\nSIGNOFF PASS ttu: 28 passed\n' \
    > "$results/reports/signoff/signoff.log"
  printf 'signoff      PASS     1338 s  signoff.log\nPASS: 15 checks\n' \
    > "$results/reports/signoff/summary.log"
}

handoff() {
  make -s --no-print-directory handoff RESULTS_DIR=$results SIGNOFF_OUT=$signoff \
    HANDOFF_DIR=$work/handoff > "$work/$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Complete tree
# ----------------------------------------------------------------------------
status=0
make_tree
if ! handoff complete; then
  cat "$work/complete.log"
  echo "handoff_missing: the complete tree failed"
  exit 1
fi

# Every row of the manifest against the file in the package and its source
rows=$(awk '/^Files/ { files = 1; getline; next } files && NF == 4' "$package/MANIFEST.txt")
count=0
echo "$rows" > "$work/rows.txt"
while read -r name bytes digest source; do
  count=$((count + 1))
  if [ "$(sha256sum < "$package/$name" | cut -d ' ' -f 1)" != "$digest" ] \
     || [ "$(sha256sum < "$source" | cut -d ' ' -f 1)" != "$digest" ] \
     || [ "$(wc -c < "$package/$name")" -ne "$bytes" ]; then
    echo "handoff_missing: the manifest's row of $name does not match the file"
    status=1
  fi
done < "$work/rows.txt"
if [ $count -ne 21 ] || [ $(ls "$package" | wc -l) -ne 22 ]; then
  echo "handoff_missing: $count manifest rows and $(ls "$package" | wc -l) files, not 21 and 22 with the manifest"
  status=1
fi
echo "handoff_missing: complete: $(tail -n 1 "$work/complete.log"), $count checksums match"
cp -r "$package" "$work/complete"

# ----------------------------------------------------------------------------
# Bad trees
# ----------------------------------------------------------------------------
# Each starts with the complete package in place, which must be gone after
# the failure.
fails() {
  name=$1
  shift
  rm -rf "$package"
  cp -r "$work/complete" "$package"
  if handoff $name; then
    echo "handoff_missing: $name passed"
    status=1
    return
  fi
  for reason in "$@"; do
    if ! grep -qxF "$reason" "$work/$name.log"; then
      echo "handoff_missing: $name: no line '$reason'"
      status=1
    fi
  done
  if [ -e "$package" ] || [ -e "$package.partial" ]; then
    echo "handoff_missing: $name: a package was left behind"
    status=1
  fi
  grep -v "^make" "$work/$name.log" | sed "s/^/handoff_missing: $name: /"
  make_tree
}

rm "$results/patterns/coverage.rpt" "$signoff/parasitics/FF.spef"
fails missing "missing  $results/patterns/coverage.rpt" "missing  $signoff/parasitics/FF.spef" \
  "FAIL: hand-off of ttu not written, 2 problems"

: > "$results/views/ttu.lef"
fails empty "empty    $results/views/ttu.lef" "FAIL: hand-off of ttu not written, 1 problem"

sed -i 's/0.0012/0.0013/' "$results/views/ttu.spef"
fails spef_differs "differs from $signoff/parasitics/SS.spef beyond its *DATE line  $results/views/ttu.spef"

sed -i '/^PASS:/d' "$results/reports/signoff/summary.log"
fails no_verdict "no verdict line  $results/reports/signoff/summary.log"

sed -i 's/SIGNOFF PASS ttu:/SIGNOFF PASS ttu_eco:/' "$results/reports/signoff/signoff.log"
fails other_level "SIGNOFF line of another level (ttu_eco)  $results/reports/signoff/signoff.log"

if [ $status -eq 0 ]; then
  echo "handoff_missing: the hand-off failed each bad tree naming its files, left no package, and passed the complete one, as it must"
fi
exit $status
