#!/usr/bin/env bash
# unit benches of trs_spread and trs_cov, then the tracking check
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/spread}"
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

for tool in python3 verilator make; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"
cd "$root"

# vectors must match the models
rm -rf "$build/vectors"
python3 "$here/gen_vectors.py" --out "$build/vectors"
status=$?
if [ $status -eq 0 ]; then
  diff -r -q "$here/vectors" "$build/vectors"
  status=$?
fi
record "vectors match the models" $status

# benches
for bench in spread cov; do
  case $bench in
    spread) sources="$rtl/trs_spread_mul.sv $rtl/trs_spread_div.sv $rtl/trs_spread_cordic.sv $rtl/trs_spread.sv" ;;
    cov) sources="$rtl/trs_cov.sv" ;;
  esac
  rm -rf "$build/obj_$bench"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --x-assign unique --x-initial unique \
    -I"$rtl" --top-module "tb_$bench" \
    -Mdir "$build/obj_$bench" "$rtl/trs_pkg.sv" $sources "$here/tb_$bench.sv" > "$build/build_$bench.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    "$build/obj_$bench/Vtb_$bench" +vectors="$here/vectors" +verilator+rand+reset+2 +verilator+seed+7 \
      > "$build/run_$bench.log" 2>&1
    status=$?
    grep -q "$bench bench PASSED" "$build/run_$bench.log" || status=1
    grep -E "^ERROR|^$bench:" "$build/run_$bench.log"
  else
    tail -20 "$build/build_$bench.log"
  fi
  record "$bench bench" $status
done

# estimates against the physical parameters
python3 "$here/track.py"
record "tracking check" $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
