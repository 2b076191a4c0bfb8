#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/service_counters"
rm -rf "$work"
mkdir -p "$work"

verilator --binary --timing -j 3 -Wno-fatal --top-module service_counters_tb \
  -Mdir "$work/obj" \
  "$root/rtl/carbon_lrc_pkg.sv" \
  "$root/rtl/service_counters.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$root/models/fakeram_256x64.sv" \
  "$root/tests/unit/service_counters_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  exit 1
}

status=0
"$work/obj/Vservice_counters_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
grep -q '^service_counters: [0-9]* passed, 0 failed$' "$work/run.log"
