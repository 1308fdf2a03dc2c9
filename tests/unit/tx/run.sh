#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_tx"
mkdir -p "$build"
cd "$root"

rtl="rtl/lrf_pkg.sv rtl/lrf_sched.sv rtl/lrf_tx_dist.sv rtl/lrf_tx_group.sv"

verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/lrf_pkg.sv rtl/lrf_tx_dist.sv --top-module lrf_tx_dist
for control in 0 1; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GCONTROL=$control rtl/lrf_pkg.sv rtl/lrf_tx_group.sv \
    --top-module lrf_tx_group
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lrf_tx_unit_tb \
  --Mdir "$build/obj" -o lrf_tx_unit_tb $rtl tests/unit/tx/lrf_tx_unit_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/obj/lrf_tx_unit_tb" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
