#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/accumulator/unit
mkdir -p "$work"
cd "$work"

python3 "$here/make_vectors.py" "$work" "${1:-1}"

iverilog -g2005 -I "$work" -s tb_spectral_accumulator -o tb.vvp \
  "$here/tb_spectral_accumulator.v" \
  "$root/rtl/spectral_accumulator.v" \
  "$root/rtl/accumulator_slice.v" \
  "$root/rtl/accumulator_mac.v" \
  "$root/rtl/accumulator_align.v" \
  "$root/rtl/accumulator_add.v" \
  "$root/rtl/sram_256x64.v" \
  "$root/rtl/sram_64x256.v" \
  "$root/rtl/clock_gate.v" \
  "$root/tb/macros/fakeram_256x64.v" \
  "$root/tb/macros/fakeram7_64x256.v" \
  "$root/tb/cells/ICGx1_ASAP7_75t_L.v"

vvp -n tb.vvp | tee sim.log
grep -q '^PASS$' sim.log
