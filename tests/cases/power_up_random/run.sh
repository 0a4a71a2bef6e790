#!/bin/sh
# ============================================================================
# run.sh
# Power-up check against an ungated register port
# ============================================================================
# Run from the project's root, with START_SIMULATOR set. The check runs on the
# current RTL and on a copy whose handshake outputs and default action
# port_quiet does not gate, each from the start of all ones and 4 drawn
# seeds (15 runs).
here=tests/cases/power_up_random
work=${WORK_DIR:-build/cases/power_up_random}
seeds=4
rm -rf "$work/copy" || exit 2
mkdir -p "$work/copy/tb" "$work/copy/tests" || exit 2

# Ungated port outputs, on a copy
cp -r rtl "$work/copy/rtl" && cp -r tb/models "$work/copy/tb/models" &&
  cp -r tests/power_up "$work/copy/tests/power_up" || exit 2
if ! patch --batch --forward --no-backup-if-mismatch "$work/copy/rtl/ttu_regs.sv" \
     < $here/port_outputs_ungated.patch > "$work/patch.log" 2>&1; then
  echo "power_up_random: the patch no longer applies to rtl/ttu_regs.sv"
  cat "$work/patch.log"
  exit 2
fi

# Current RTL
if ! tests/power_up/run.sh --seeds $seeds > "$work/current.log" 2>&1; then
  echo "power_up_random: the check fails on the current RTL"
  grep -v ': pass' "$work/current.log" | tail -n 10
  exit 2
fi
echo "power_up_random: current RTL: $(tail -n 1 "$work/current.log")"

# Patched copy
"$work/copy/tests/power_up/run.sh" --seeds $seeds > "$work/ungated.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "power_up_random: the check passed a port whose outputs port_quiet does not gate"
  exit 1
fi
if [ $status -ne 1 ] || ! grep -q '^  ERROR power-up [a-z_]*, clk edge 7: handshake outputs [01]* in the power-up reset' "$work/ungated.log"; then
  echo "power_up_random: the check failed without the handshake outputs of the power-up reset (exit $status)"
  tail -n 10 "$work/ungated.log"
  exit 2
fi
grep -E '^(all ones|seed).*FAIL|^  (START|ERROR power-up [a-z_]*, clk edge 7:)|^power_up:' "$work/ungated.log"
echo "power_up_random: the check failed, as it must"
