#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh  Builds and runs the lane latency bench
# ------------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/tb/lane}
# LANE_RTL points the bench at another copy of the RTL, to show that it fails
rtl=${LANE_RTL:-$root/rtl}

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL verilator not found"
  exit 1
fi
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module bmrx_lane_tb -Mdir "$build/obj" \
     -y "$rtl" "$root/tb/bmrx_bench_pkg.sv" "$root/tests/lane/bmrx_lane_tb.sv" \
     > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "FAIL lane bench build, see $build/build.log"
  exit 1
fi

"$build/obj/Vbmrx_lane_tb" > "$build/run.log" 2>&1
status=$?
grep -v -E "^- (S i m|Verilator|.*Verilog \\\$finish)" "$build/run.log"

# The verdict is the bench's own last line
last=$(grep -v -E "^- " "$build/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "PASS" ]; then
  echo "FAIL lane bench"
  exit 1
fi
