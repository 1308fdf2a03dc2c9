#!/bin/sh
# Builds the receive unit bench for each deskew depth and runs every test.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_rx"
tests="${TESTS:-healthy steer fallback checksum align link_down overflow schedules modes}"
depths="${DEPTHS:-2 3 4}"
failed=0

for depth in $depths; do
  folder="$build/depth$depth"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      -GDESKEW_DEPTH="$depth" --top-module rx_tb -Mdir "$folder" -o rx_tb \
      "$root/rtl/lrf_pkg.sv" "$root/rtl/lrf_sched.sv" "$root"/rtl/lrf_rx_*.sv \
      "$root/tests/unit/rx/rx_tb.sv" > "$folder/build.log" 2>&1; then
    echo "depth $depth: build failed, see $folder/build.log"
    failed=1
    continue
  fi
  for test in $tests; do
    log="$folder/$test.log"
    "$folder/rx_tb" +test="$test" ${PLUSARGS:-} > "$log" 2>&1
    if [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "depth $depth $test: pass ($(grep -c . "$log") lines)"
    else
      echo "depth $depth $test: FAIL"
      grep -m 5 "ERROR\|BENCH FAIL" "$log"
      failed=1
    fi
  done
done

exit $failed
