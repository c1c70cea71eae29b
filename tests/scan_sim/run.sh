#!/bin/sh
netlist=$1
cells=$2
report=$3
chains=$4
out=$5
mkdir -p "$out"

if [ ! -s "$netlist" ]; then
    echo "FAIL scan: netlist $netlist missing"
    exit 1
fi
if [ ! -s "$report" ]; then
    echo "FAIL scan: stitching report $report missing"
    exit 1
fi

# CHAIN TRACE
if ! python3 tests/scan_sim/chains.py "$netlist" "$report" "$out" "$chains"; then
    echo "FAIL scan: the chains traced from $netlist differ from the stitching report, table $out/chains.txt"
    exit 1
fi

# SHIFT RUN
if ! iverilog -g2005 -o "$out/scan.vvp" -s scan_tb -Pscan_tb.CHAINS="$chains" tests/scan_sim/scan_tb.v "$netlist" "$cells" \
    tb/cells/ICGx1_ASAP7_75t_L.v tests/reset_sim/physical_cells.v tb/macros/*.v > "$out/compile.log" 2>&1; then
    tail -5 "$out/compile.log"
    echo "FAIL scan: $netlist does not compile, log $out/compile.log"
    exit 1
fi
vvp -n "$out/scan.vvp" +chains="$out/chains.mem" > "$out/scan.log" 2>&1
status=$?

grep -E "^(PASS|FAIL)" "$out/scan.log"
if [ $status -ne 0 ] || grep -q "^FAIL" "$out/scan.log" || ! grep -q "^PASS scan:" "$out/scan.log"; then
    echo "FAIL scan: shift simulation of $netlist did not pass, log $out/scan.log"
    exit 1
fi
