#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_ring"
mkdir -p "$build"
cd "$root"

sources=(rtl/lrf_pkg.sv rtl/lrf_sync.sv rtl/lrf_regs.sv rtl/lrf_ring_node.sv rtl/lrf_ring_root.sv rtl/lrf_seq.sv)

# lint each unit on its own
for unit in lrf_regs lrf_ring_node lrf_ring_root lrf_seq; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$unit" "${sources[@]}"
done

# build and run the bench
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$build/obj" -o ring_tb \
  "${sources[@]}" tests/unit/ring/ring_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

"$build/obj/ring_tb" | tee "$build/run.log"
if ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q 'BENCH FAIL' "$build/run.log"; then
  echo "ring unit bench failed"
  exit 1
fi
