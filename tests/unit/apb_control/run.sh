#!/bin/sh
# Unit testbench of apb_regs and adapt_control with stand-ins for the other units.
# Icarus runs it four-state from power-up, Verilator from random start states.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/control/unit"
mkdir -p "$build"

sources="$root/rtl/apb_regs.v $root/rtl/adapt_control.v $root/rtl/sync_bit.v $root/rtl/reset_sync.v
  $root/tb/cells/DFFASRHQNx1_ASAP7_75t_L.v
  $here/model_filter.v $here/model_capture.v $here/model_fft.v $here/model_backend.v"

iverilog -g2005 -Wall -Wno-timescale -o "$build/tb_apb_control.vvp" -s tb_apb_control \
  "$here/tb_apb_control.v" $sources
vvp -n "$build/tb_apb_control.vvp" | tee "$build/icarus.log"
grep -q "^PASS" "$build/icarus.log"

# Splitting the generated C++ breaks the fork code of this Verilator release, so it is kept whole
verilator --binary --timing -j 2 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module tb_apb_control \
  --Mdir "$build/obj_dir" -o tb_apb_control "$here/tb_apb_control.v" $sources > "$build/verilator_build.log" 2>&1
for seed in 1 2 3 4; do
  "$build/obj_dir/tb_apb_control" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$build/random_$seed.log" | grep -E "PASS|FAIL|ERROR"
  grep -q "^PASS" "$build/random_$seed.log"
done
