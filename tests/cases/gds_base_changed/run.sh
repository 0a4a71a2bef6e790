#!/bin/sh
# ============================================================================
# run.sh
# The GDS comparison must fail on base mask changes
# ============================================================================
# Run from the project's root through make, which sets PYTHON_EXE.
python=${PYTHON_EXE:-python3}
work=${WORK_DIR:-build/cases/gds_base_changed}
mkdir -p "$work" || exit 2
rm -f "$work"/*.gds "$work"/*.log

WORK_DIR=$work $python tests/cases/gds_base_changed/make_layouts.py || exit 2

compare() {
  $python scripts/compare_gds.py --base "$work/base.gds" --eco "$work/$1.gds" > "$work/$1.log" 2>&1
}

status=0
if compare metal && grep -q '^PASS: no change below M1, 3 metal and via layers changed$' "$work/metal.log"; then
  echo "gds_base_changed: metal: $(tail -n 1 "$work/metal.log")"
else
  echo "gds_base_changed: metal: $(tail -n 1 "$work/metal.log"), not the pass expected"
  status=1
fi

# Layouts that must fail, each with the reason expected
fails() {
  name=$1
  reason=$2
  if compare $name; then
    echo "gds_base_changed: the comparison passed $name"
    status=1
  elif ! tail -n 1 "$work/$name.log" | grep -q "$reason"; then
    echo "gds_base_changed: $name: $(tail -n 1 "$work/$name.log"), not the failure expected"
    status=1
  else
    echo "gds_base_changed: $name: $(tail -n 1 "$work/$name.log")"
  fi
}

fails masks   '^FAIL: base layers differ: 7/0 Gate drawing$'
fails unnamed '^FAIL: layers the map does not name: 4/0$'
fails no_v0   '^FAIL: base layers in one file only: 18/0 V0 drawing$'
fails missing '^FAIL: eco unusable: no file '

if [ $status -eq 0 ]; then
  grep -hE '[0-9]  (differs|changed|not in)' "$work/metal.log" "$work/masks.log"
  echo "gds_base_changed: the comparison failed the bad layouts and passed the metal edit, as it must"
fi
exit $status
