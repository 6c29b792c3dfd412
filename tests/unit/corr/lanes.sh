#!/usr/bin/env bash
# cycles of a 273-RB symbol at K = 8 for every lane count
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/corr}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/corr
jobs=${JOBS:-3}
limit=32000
counts=${LANES_LIST:-"2 3 4 5 6"}

status=0
for lanes in $counts; do
  copy=$build/lanes$lanes
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl"/trs_pkg.sv "$rtl"/trs_corr.sv "$rtl"/trs_corr_lane.sv "$rtl"/trs_sram_256x64.sv "$copy/rtl/"
  sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$copy/rtl/trs_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$copy/rtl/trs_pkg.sv"; then
    echo "LANES $lanes: could not set the lane count in the package copy"
    status=1
    continue
  fi

  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tb_corr \
      --Mdir "$copy/obj" -o tb_corr "$copy"/rtl/trs_pkg.sv "$copy"/rtl/trs_corr_lane.sv "$copy"/rtl/trs_corr.sv \
      "$copy"/rtl/trs_sram_256x64.sv "$root/sim/macros/fakeram_256x64.sv" "$here/tb_corr.sv" >"$copy/build.log" 2>&1; then
    echo "LANES $lanes: build failed, log $copy/build.log"
    status=1
    continue
  fi

  log=$copy/run.log
  if ! "$copy/obj/tb_corr" +lanes=1 >"$log" 2>&1 || ! grep -q '^PASS' "$log"; then
    echo "LANES $lanes: bench failed, log $log"
    status=1
    continue
  fi

  # position 3 carries the full time work
  line=$(grep -E '^symbol 3 position 3: [0-9]+ cycles, x LANES = [0-9]+$' "$log" || true)
  if [ -z "$line" ]; then
    echo "LANES $lanes: no cycle count for position 3 in $log"
    status=1
    continue
  fi
  cycles=$(echo "$line" | sed -E 's/.*: ([0-9]+) cycles.*/\1/')
  product=$(echo "$line" | sed -E 's/.*= ([0-9]+)$/\1/')
  if [ "$product" -ge "$limit" ]; then
    verdict=FAIL
    status=1
  else
    verdict=ok
  fi
  printf 'LANES %d: %d cycles, x LANES = %d, limit %d: %s\n' "$lanes" "$cycles" "$product" "$limit" "$verdict"
done

if [ "$status" -eq 0 ]; then
  echo "$(echo $counts | wc -w) passed, 0 failed"
else
  echo "lane-count test failed"
fi
exit "$status"
