#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/capture/unit}
mkdir -p "$work"
cd "$work"

iverilog -g2005 -o tb_capture_align.vvp \
  "$here/tb_capture_align.v" \
  "$root/rtl/capture_align.v" \
  "$root/rtl/capture_observe.v" \
  "$root/rtl/capture_correlate.v" \
  "$root/rtl/capture_stream.v" \
  "$root/rtl/capture_taper.v" \
  "$root/rtl/sram_256x128.v" \
  "$root/rtl/regfile_64x64.v" \
  "$root/rtl/sync_bit.v" \
  "$root/rtl/clock_gate.v" \
  "$root/tb/macros/fakeram_256x128.v" \
  "$root/tb/macros/fakeregfile_64x64.v" \
  "$root/tb/cells/ICGx1_ASAP7_75t_L.v"

# The taper table in RTL must be the one the model generates
status=0
python3 "$root/model/capture.py" > capture_taper.v
if cmp -s capture_taper.v "$root/rtl/capture_taper.v"; then
  echo "taper table: matches the model"
else
  echo "taper table: rtl/capture_taper.v differs from python3 model/capture.py"
  status=1
fi

# obs_clk phase against clk in ps, two runs at a time
simulate() {
  mkdir -p "phase_$1"
  (cd "phase_$1" && vvp -n ../tb_capture_align.vvp +obs_phase=$1 > sim.txt)
}

simulate 70 &
simulate 370 &
wait
simulate 630 &
simulate 940 &
wait

for phase in 70 370 630 940; do
  if grep -q '^PASS$' "phase_$phase/sim.txt"; then
    echo "obs_clk phase $phase ps: bench PASS"
  else
    echo "obs_clk phase $phase ps: bench FAIL"
    grep -E 'ERROR|FAIL' "phase_$phase/sim.txt" | head -n 20
    status=1
  fi
  python3 "$here/check.py" "phase_$phase/capture.log" || status=1
done

exit $status
