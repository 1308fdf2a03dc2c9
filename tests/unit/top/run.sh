#!/bin/sh
# Builds and runs the top-level unit benches: the bond test unit and the strip smoke run.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_top
mkdir -p $out
rtl=$(cat rtl/files.f)
model=tests/unit/top/ICGx1_ASAP7_75t_R.sv
status=0

run() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --x-assign unique --x-initial unique --timescale 1ns/1ps \
    --Mdir $out/$name --top-module $name "$@" > $out/$name.build.log 2>&1 || {
    echo "$name: build failed, see $out/$name.build.log"
    return 1
  }
  $out/$name/V$name +verilator+rand+reset+2 +verilator+seed+7 > $out/$name.log 2>&1 || true
  grep "BENCH" $out/$name.log | sed "s/^/$name: /" | tail -n 4
  grep -q "^BENCH PASS" $out/$name.log && ! grep -q "BENCH FAIL" $out/$name.log
}

run btu_tb rtl/lrf_pkg.sv rtl/lrf_clock_gate.sv rtl/lrf_btu.sv $model tests/unit/top/btu_tb.sv || status=1
run strip_smoke_tb $rtl $model tests/unit/top/strip_smoke_tb.sv || status=1
exit $status
