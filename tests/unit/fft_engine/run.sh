#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/fft/unit
mkdir -p "$out"

rtl="$root/rtl/fft_engine.v $root/rtl/fft_butterfly.v $root/rtl/sram_128x64.v $root/rtl/sram_64x28.v $root/rtl/clock_gate.v"
models="$root/tb/macros/fakeram7_128x64.v $root/tb/macros/fakeram7_64x28.v $root/tb/cells/ICGx1_ASAP7_75t_L.v"

# LINT
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-LATCH --top-module fft_engine $rtl $models

# VECTORS
python3 "$here/make_cases.py" "$out"
cases=$(wc -l < "$out/commands.hex")

# SIMULATION
iverilog -g2005 -o "$out/fft_engine_tb.vvp" "$here/fft_engine_tb.v" $rtl $models
cd "$out"
vvp -n fft_engine_tb.vvp +cases="$cases" | tee sim.log
grep -q '^PASS' sim.log
