#!/usr/bin/env bash
# unit benches of the correlator and the accumulator unit
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/corr}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/corr
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-3}

mkdir -p "$build"

compile() {
  local name=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" --Mdir "$build/$name" -o "$name" "$@" >"$build/$name.build.log" 2>&1 || {
    cat "$build/$name.build.log"
    echo "build of $name failed"
    exit 1
  }
}

compile tb_corr "$rtl/trs_pkg.sv" "$rtl/trs_corr_lane.sv" "$rtl/trs_corr.sv" \
  "$rtl/trs_sram_256x64.sv" "$root/sim/macros/fakeram_256x64.sv" "$here/tb_corr.sv"

passed=0
failed=0
for seed in $seeds; do
  log=$build/tb_corr.$seed.log
  if "$build/tb_corr/tb_corr" +seed="$seed" >"$log" 2>&1 && grep -q '^PASS' "$log"; then
    passed=$((passed + 1))
    tail -n 2 "$log" | head -n 1
  else
    failed=$((failed + 1))
    grep -m 5 -E 'Error|error|FAIL' "$log" || tail -n 5 "$log"
    echo "tb_corr seed $seed failed, log $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
