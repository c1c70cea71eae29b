#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/filter/bench}
seed=${SEED:-1}
mkdir -p "$work"

sources="$root/rtl/correction_filter.v $root/rtl/filter_lane.v $root/rtl/filter_csa_tree.v
  $root/rtl/clock_gate.v $root/rtl/reset_sync.v $root/tb/cells/ICGx1_ASAP7_75t_L.v
  $root/tb/cells/DFFASRHQNx1_ASAP7_75t_L.v $here/tb_correction_filter.v"

passed=0
failed=0
for taps in 2 3 4; do
  stimulus=$work/stimulus_$taps.hex
  trace=$work/trace_$taps.txt
  cycles=$(python3 "$here/bench.py" generate --taps "$taps" --seed "$seed" --stimulus "$stimulus")

  iverilog -g2005 -o "$work/sim_$taps" -s tb_correction_filter \
    -P tb_correction_filter.TAPS="$taps" -P tb_correction_filter.CYCLES="$cycles" $sources
  vvp -n "$work/sim_$taps" +stimulus="$stimulus" +trace="$trace" > "$work/sim_$taps.log"

  if python3 "$here/bench.py" check --taps "$taps" --seed "$seed" --stimulus "$stimulus" --trace "$trace"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
