#!/bin/sh
# ============================================================================
# run.sh
# The crossing order must fail on the port reset of release 1.2
# ============================================================================
# Run from the project's root, with SIMULATOR set. Only reset_axi, the run
# that showed the fault, runs in both orders, on the current RTL and on a
# patched copy of the clock and reset block.
here=tests/cases/port_reset_order
work=${WORK_DIR:-build/cases/port_reset_order}
mkdir -p "$work" || exit 2

# Release 1.2 port reset, on a copy
cp rtl/ttu_clock_reset.sv "$work/ttu_clock_reset.sv" || exit 2
if ! patch --batch --forward --no-backup-if-mismatch "$work/ttu_clock_reset.sv" \
     < $here/port_reset_any_edge.patch > "$work/patch.log" 2>&1; then
  echo "port_reset_order: the patch no longer applies to rtl/ttu_clock_reset.sv"
  cat "$work/patch.log"
  exit 2
fi

# Current RTL
if ! tests/crossings/run.sh +test=reset_axi > "$work/current.log" 2>&1; then
  echo "port_reset_order: the current RTL fails the run"
  tail -n 10 "$work/current.log"
  exit 2
fi
echo "port_reset_order: current RTL: $(tail -n 1 "$work/current.log")"

# Patched copy
tests/crossings/run.sh --replace "$work/ttu_clock_reset.sv" +test=reset_axi > "$work/release_1_2.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "port_reset_order: the check passed the port reset of release 1.2"
  exit 1
fi
if [ $status -ne 1 ] || ! grep -q '^crossings: port_reset changed at [1-9][0-9]* ACLK edges' "$work/release_1_2.log"; then
  echo "port_reset_order: the check stopped before its verdict (exit $status)"
  tail -n 10 "$work/release_1_2.log"
  exit 2
fi
grep -E '^(test=|crossings:)' "$work/release_1_2.log"
echo "port_reset_order: the check failed, as it must"
