#!/bin/bash
# ------------------------------------------------------------------------------
# sim.sh  Reset simulation with skewed reset loads
# ------------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_BUILD:-$root/build/reset/sim}
# RESET_RTL points the run at another copy of the RTL, to show that it fails
rtl=${RESET_RTL:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell

for tool in yosys python3 verilator; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if ! RESET_ROOT="$root" RESET_RTL="$rtl" RESET_NETLIST="$build/netlist.json" \
     timeout 900 yosys -q -l "$build/yosys.log" -c "$root/tests/reset/reset_uses.tcl" > /dev/null 2>&1; then
  grep -E "ERROR|Error" "$build/yosys.log" | head -20
  echo "FAIL generic netlist, see $build/yosys.log"
  exit 1
fi

if ! python3 "$root/tests/reset/delay_netlist.py" "$build/netlist.json" "$build/skewed.json"; then
  echo "FAIL reset load delays"
  exit 1
fi

if ! RESET_ROOT="$root" RESET_SKEWED="$build/skewed.json" RESET_VERILOG="$build/skewed.v" \
     timeout 600 yosys -q -l "$build/write.log" -c "$root/tests/reset/sim_netlist.tcl" > /dev/null 2>&1; then
  grep -E "ERROR|Error" "$build/write.log" | head -20
  echo "FAIL skewed netlist, see $build/write.log"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# Verilator with --timing keeps each reset load's delay. The kit models are
# those that the clock wrappers instantiate.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${RESET_THREADS:-3} --top-module bmrx_reset_tb \
     -Mdir "$build/obj" "$root/tests/reset/bmrx_reset_tb.sv" "$build/skewed.v" \
     "$root/tests/reset/reset_delay.v" "$root"/macros/*.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
     "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
     > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "FAIL reset simulation build, see $build/build.log"
  exit 1
fi

timeout 1800 "$build/obj/Vbmrx_reset_tb" > "$build/run.log" 2>&1
status=$?
grep -E "^(FIGURE|ERROR|info|PASS|FAIL)" "$build/run.log"

last=$(grep -E "^(PASS|FAIL)$" "$build/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "PASS" ]; then
  echo "FAIL reset simulation, see $build/run.log"
  exit 1
fi
