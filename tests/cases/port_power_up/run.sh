#!/bin/sh
# ============================================================================
# run.sh
# The reset check must fail on the port power-up of release 1.7
# ============================================================================
# Run from the project's root, with SIMULATOR set. The check runs on the
# current RTL and on a copy without port_quiet, whose handshake outputs stay
# unknown for the first clk edges after both resets, as in release 1.7.
here=tests/cases/port_power_up
work=${WORK_DIR:-build/cases/port_power_up}
rm -rf "$work/copy" || exit 2
mkdir -p "$work/copy/tb" "$work/copy/tests" || exit 2

# Release 1.7 port power-up, on a copy
cp -r rtl "$work/copy/rtl" && cp -r tb/models "$work/copy/tb/models" &&
  cp -r tests/reset_xcheck "$work/copy/tests/reset_xcheck" || exit 2
if ! patch --batch --forward --no-backup-if-mismatch "$work/copy/rtl/ttu_clock_reset.sv" \
     < $here/port_power_up.patch > "$work/patch.log" 2>&1; then
  echo "port_power_up: the patch no longer applies to rtl/ttu_clock_reset.sv"
  cat "$work/patch.log"
  exit 2
fi

# Current RTL
if ! tests/reset_xcheck/run.sh 1 > "$work/current.log" 2>&1; then
  echo "port_power_up: the check fails on the current RTL"
  grep -E '^(unknown|XCHECK|reset_xcheck)' "$work/current.log" | tail -n 10
  exit 2
fi
echo "port_power_up: current RTL: $(tail -n 1 "$work/current.log")"

# Patched copy
"$work/copy/tests/reset_xcheck/run.sh" 1 > "$work/release_1_7.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "port_power_up: the check passed the port power-up of release 1.7"
  exit 1
fi
if ! grep -q '^unknown s_axi_awready at clk edge 1 ' "$work/release_1_7.log"; then
  echo "port_power_up: the check failed without the unknown handshake outputs (exit $status)"
  tail -n 10 "$work/release_1_7.log"
  exit 2
fi
grep -E '^(unknown|XCHECK|reset_xcheck)' "$work/release_1_7.log"
echo "port_power_up: the check failed, as it must"
