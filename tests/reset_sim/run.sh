#!/bin/sh
netlist=$1
cells=$2
chains=$3
out=$4
name=$5
mkdir -p "$out"

if [ ! -s "$netlist" ]; then
    echo "FAIL reset_$name: netlist $netlist missing"
    exit 1
fi
if ! iverilog -g2005 -o "$out/$name.vvp" -s reset_tb -Preset_tb.CHAINS="$chains" tests/reset_sim/reset_tb.v "$netlist" "$cells" \
    tb/cells/ICGx1_ASAP7_75t_L.v tests/reset_sim/physical_cells.v tb/macros/*.v > "$out/$name.compile.log" 2>&1; then
    tail -5 "$out/$name.compile.log"
    echo "FAIL reset_$name: $netlist does not compile, log $out/$name.compile.log"
    exit 1
fi
vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
status=$?

grep -E "^(PASS|FAIL|INFO)" "$out/$name.log" | sed -e "s/^\(PASS\|FAIL\|INFO\) reset:/\1 reset_$name:/"
if [ $status -ne 0 ] || grep -q "^FAIL" "$out/$name.log" || ! grep -q "^PASS reset:" "$out/$name.log"; then
    echo "FAIL reset_$name: simulation of $netlist did not pass, log $out/$name.log"
    exit 1
fi
