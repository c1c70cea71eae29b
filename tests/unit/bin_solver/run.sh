#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
WORK=${WORK:-$ROOT/build/solver/bench}
mkdir -p "$WORK"
cd "$WORK"

python3 "$HERE/cases.py" "$WORK"

status=0
python3 "$HERE/accuracy.py" || status=1

for latency in 4 2 7; do
  iverilog -g2005 -o tb_$latency -P tb_bin_solver.LATENCY=$latency \
    "$HERE/tb_bin_solver.v" "$HERE/accumulator_standin.v" "$HERE/engine_standin.v" \
    "$ROOT/rtl/bin_solver.v" "$ROOT/rtl/solver_cmac.v" "$ROOT/rtl/solver_reciprocal.v" \
    "$ROOT/rtl/solver_loader.v" "$ROOT/rtl/solver_program.v" \
    "$ROOT/rtl/solver_twiddle.v" "$ROOT/rtl/tap_refit.v" \
    "$ROOT/rtl/sram_256x64.v" "$ROOT/tb/macros/fakeram_256x64.v"
  vvp -n tb_$latency > log_$latency.txt
  echo "accumulator latency $latency:"
  grep -v 'finish called' log_$latency.txt | tail -12
  if grep -q '^FAIL' log_$latency.txt || ! grep -q '^PASS$' log_$latency.txt; then
    status=1
  fi
done
exit $status
