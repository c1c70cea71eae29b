#!/bin/sh
# An optional first argument names another apb_regs source and the second names its run.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/apb_reset_order"
mkdir -p "$build"

apb_regs="${1:-$root/rtl/apb_regs.v}"
name="${2:-current}"

sources="$apb_regs $root/rtl/sync_bit.v $root/rtl/reset_sync.v $root/tb/cells/DFFASRHQNx1_ASAP7_75t_L.v"

iverilog -g2005 -Wall -Wno-timescale -o "$build/$name.vvp" -s tb_apb_reset_order \
  "$here/tb_apb_reset_order.v" $sources
vvp -n "$build/$name.vvp" > "$build/$name.log"
grep -E "^(PASS|FAIL)" "$build/$name.log"
if grep -q "^FAIL" "$build/$name.log"; then
  exit 1
fi
grep -q "^PASS" "$build/$name.log"
