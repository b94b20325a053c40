#!/bin/bash
# ------------------------------------------------------------------------------
# uses.sh  Search of the RTL for reset nets used as data
# ------------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_BUILD:-$root/build/reset/uses}
# RESET_RTL points the search at another copy of the RTL, to show that it fails
rtl=${RESET_RTL:-$root/rtl}

for tool in yosys python3; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

if ! RESET_ROOT="$root" RESET_RTL="$rtl" RESET_NETLIST="$build/netlist.json" \
     timeout 900 yosys -q -l "$build/yosys.log" -c "$root/tests/reset/reset_uses.tcl" > /dev/null 2>&1; then
  grep -E "ERROR|Error" "$build/yosys.log" | head -20
  echo "FAIL reset-use netlist, see $build/yosys.log"
  exit 1
fi

python3 "$root/tests/reset/reset_uses.py" "$build/netlist.json" > "$build/report.txt" 2>&1
status=$?
grep -v "^info" "$build/report.txt"

last=$(tail -n 1 "$build/report.txt")
if [ "$status" -ne 0 ] || [ "$last" != "PASS" ]; then
  echo "FAIL reset-use search, see $build/report.txt"
  exit 1
fi
