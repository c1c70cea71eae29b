#!/bin/sh
out=$1
refit=${2:-rtl/tap_refit.v}
taps_list=${TAPS_LIST:-2 3 4}
mkdir -p "$out"

if [ ! -s "$refit" ]; then
    echo "FAIL taps-throughput: $refit missing"
    exit 1
fi
rtl="$(ls rtl/*.v | grep -v '^rtl/tap_refit\.v$') $refit"

status=0
for taps in $taps_list; do
    # BUILD
    if ! verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
        -GTAPS="$taps" --top-module throughput_tb -Mdir "$out/taps$taps" -o Vtb \
        $rtl tb/macros/*.v tb/cells/*.v tb/tb_stream.sv tb/tb_loopback.sv tb/tb_apb_master.sv \
        tests/taps/throughput_tb.sv > "$out/taps$taps.build.log" 2>&1; then
        tail -5 "$out/taps$taps.build.log"
        echo "FAIL taps $taps: build failed, log $out/taps$taps.build.log"
        status=1
        continue
    fi

    # RUN
    "$out/taps$taps/Vtb" > "$out/taps$taps.log" 2>&1
    run_status=$?
    grep -E "^(taps|PASS|FAIL)" "$out/taps$taps.log"
    if [ $run_status -ne 0 ] || grep -q "^FAIL" "$out/taps$taps.log" || ! grep -q "^PASS taps $taps\$" "$out/taps$taps.log"; then
        echo "FAIL taps $taps: exit $run_status, log $out/taps$taps.log"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS taps-throughput: solve and refit within 20,000 cycles at TAPS = $(echo $taps_list | sed 's/ /, /g')"
else
    echo "FAIL taps-throughput"
fi
exit $status
