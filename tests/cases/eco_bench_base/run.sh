#!/bin/sh
# ============================================================================
# run.sh
# The patched bench must fail its scan output check on the base
# ============================================================================
# Run from the project's root through make, which sets GATE_SIMULATOR, after
# make eco. The patched bench runs its register test on the base netlist,
# whose scan outputs follow the chain tails, and on the ECO netlist, whose
# gates hold them at 0; the first must fail for that reason alone.
sources=${ECO_SOURCES:-build/ttu_eco/sources}
work=${CASE_DIR:-build/ttu_eco/bench_cases}
mkdir -p $work

case ${GATE_SIMULATOR:-} in
  *{files}*{top}*) ;;
  *) echo "eco_bench_base: GATE_SIMULATOR is not set"; exit 2 ;;
esac

run() {
  name=$1
  netlist=$2
  [ -s $netlist ] || { echo "eco_bench_base: $netlist is missing"; exit 2; }
  NETLIST=$netlist SOURCES=$sources WORK_DIR=$work/$name python3 - <<'PY' > $work/$name.f || exit 2
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, "tests/scan_shift")
import scan_shift

work = Path(os.environ["WORK_DIR"])
work.mkdir(parents=True, exist_ok=True)
sources = Path(os.environ["SOURCES"])
models = scan_shift.write_models(work)
own = sorted(Path("tb/models").glob("*.v"))
files = [Path(os.environ["NETLIST"]), sources / "rtl/ttu_pkg.sv", sources / "model/ttu_model.sv",
         sources / "tb/ttu_tb.sv"]
for path in models + own + files:
    print(path.resolve())
PY
  command=$(printf '%s' "$GATE_SIMULATOR" | sed "s|{files}|$work/$name.f|; s|{top}|ttu_tb|; s|{seed}|1|")
  $command +test=regs +period_ns=0.6667 > $work/$name.log 2>&1
}

run eco build/ttu_eco/final.v
if ! grep -q '^BENCH PASS' $work/eco.log; then
  echo "eco_bench_base: the patched bench fails on the ECO netlist: $(grep -m 1 -E 'ERROR|FAIL' $work/eco.log)"
  exit 2
fi
echo "eco_bench_base: ECO netlist: $(grep -m 1 '^NOTE scan_out' $work/eco.log)"

run base build/ttu/final.v
status=0
if grep -q '^BENCH PASS' $work/base.log; then
  echo "eco_bench_base: the patched bench passed on the base netlist"
  status=1
fi
if ! grep -q 'scan_out [0-9a-f]* with test_mode at 0' $work/base.log; then
  echo "eco_bench_base: the base netlist failed for another reason: $(grep -m 1 -E 'ERROR|FAIL' $work/base.log)"
  status=1
fi
echo "eco_bench_base: base netlist: $(grep -m 1 'scan_out [0-9a-f]* with test_mode at 0' $work/base.log)"
exit $status
