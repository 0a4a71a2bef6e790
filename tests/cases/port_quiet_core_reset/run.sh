#!/bin/sh
# ============================================================================
# run.sh
# port_quiet exception check against a core reset alone
# ============================================================================
# Run from the project's root, with START_SIMULATOR set. On a copy whose
# port_quiet follows a core reset alone, port_quiet rises while the port is
# out of reset and its ready outputs are 1, which the check must report.
here=tests/cases/port_quiet_core_reset
work=${WORK_DIR:-build/cases/port_quiet_core_reset}
rm -rf "$work/copy" || exit 2
mkdir -p "$work/copy/tb" "$work/copy/tests" || exit 2

# port_quiet set by a core reset alone, on a copy
cp -r rtl "$work/copy/rtl" && cp -r tb/models "$work/copy/tb/models" &&
  cp -r tests/power_up "$work/copy/tests/power_up" || exit 2
if ! patch --batch --forward --no-backup-if-mismatch "$work/copy/rtl/ttu_clock_reset.sv" \
     < $here/port_quiet_core_reset.patch > "$work/patch.log" 2>&1; then
  echo "port_quiet_core_reset: the patch no longer applies to rtl/ttu_clock_reset.sv"
  cat "$work/patch.log"
  exit 2
fi

# Current RTL
if ! tests/power_up/run.sh --seeds 1 > "$work/current.log" 2>&1; then
  echo "port_quiet_core_reset: the check fails on the current RTL"
  grep -v ': pass' "$work/current.log" | tail -n 10
  exit 2
fi
echo "port_quiet_core_reset: current RTL: $(tail -n 1 "$work/current.log")"

# Patched copy
"$work/copy/tests/power_up/run.sh" --seeds 1 > "$work/patched.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "port_quiet_core_reset: the check passed a port_quiet that rises in a core reset alone"
  exit 1
fi
if [ $status -ne 1 ] || ! grep -q 'port_quiet 0 -> 1 with s_axi_aresetn 1 and divider_hold 0: handshake outputs' "$work/patched.log"; then
  echo "port_quiet_core_reset: the check failed without a port_quiet finding (exit $status)"
  tail -n 10 "$work/patched.log"
  exit 2
fi
grep -m 3 'port_quiet 0 -> 1' "$work/patched.log"
echo "port_quiet_core_reset: the check failed, as it must"
