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

# build NAME of bench TOP
compile() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$name" -o "$name" "$@" >"$build/$name.build.log" 2>&1 || {
    cat "$build/$name.build.log"
    echo "build of $name failed"
    exit 1
  }
}

compile tb_corr tb_corr "$rtl/trs_pkg.sv" "$rtl/trs_corr_lane.sv" "$rtl/trs_corr.sv" \
  "$rtl/trs_sram_256x64.sv" "$root/sim/macros/fakeram_256x64.sv" "$here/tb_corr.sv"

# revision C0's correlator: gated accumulators and macro clock
compile tb_corr_c0 tb_corr -DTRS_C0 "$rtl/trs_pkg.sv" "$rtl/trs_corr_lane.sv" "$rtl/trs_corr.sv" \
  "$rtl/trs_sram_256x64.sv" "$rtl/trs_clock_gate.sv" "$root/sim/cells/ICGx4_ASAP7_75t_R.sv" \
  "$root/sim/cells/ICGx8DC_ASAP7_75t_L.sv" "$root/sim/macros/fakeram_256x64.sv" "$here/tb_corr.sv"

# and a copy of it whose accumulator gates open whenever a slot is addressed, valid or not,
# which must fail
mkdir -p "$build/open_gate"
sed "s/assign acc_write\[s\] = acc_zero || (s3_valid \&\& /assign acc_write[s] = acc_zero || (1'b1 \&\& /" \
  "$rtl/trs_corr_lane.sv" >"$build/open_gate/trs_corr_lane.sv"
if cmp -s "$rtl/trs_corr_lane.sv" "$build/open_gate/trs_corr_lane.sv"; then
  echo "the open-gate edit matched nothing in trs_corr_lane.sv"
  exit 1
fi
compile tb_corr_open tb_corr -DTRS_C0 "$rtl/trs_pkg.sv" "$build/open_gate/trs_corr_lane.sv" "$rtl/trs_corr.sv" \
  "$rtl/trs_sram_256x64.sv" "$rtl/trs_clock_gate.sv" "$root/sim/cells/ICGx4_ASAP7_75t_R.sv" \
  "$root/sim/cells/ICGx8DC_ASAP7_75t_L.sv" "$root/sim/macros/fakeram_256x64.sv" "$here/tb_corr.sv"

compile tb_acc tb_acc "$rtl/trs_pkg.sv" "$rtl/trs_acc_buffer.sv" "$rtl/trs_acc.sv" \
  "$rtl/trs_sram_128x64.sv" "$root/sim/macros/fakeregfile_128x64.sv" "$here/tb_acc.sv"

passed=0
failed=0
if python3 "$here/lane_tables.py" --check --rtl "$rtl/trs_corr.sv"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# each seed on both benches, and one run with the flush stalled most of the time
runs=()
for seed in $seeds; do
  runs+=("tb_corr $seed" "tb_corr_c0 $seed" "tb_acc $seed")
done
runs+=("tb_corr 11 +stall=60 +bursts=40")

for entry in "${runs[@]}"; do
  read -r bench seed options <<<"$entry"
  log=$build/$bench.$seed.log
  if "$build/$bench/$bench" +seed="$seed" $options >"$log" 2>&1 && grep -q '^PASS$' "$log"; then
    passed=$((passed + 1))
    echo "$bench seed $seed $options: $(grep -B 1 '^PASS$' "$log" | head -n 1)"
  else
    failed=$((failed + 1))
    grep -m 5 -E 'Error|FAIL' "$log" || tail -n 5 "$log"
    echo "$bench seed $seed $options failed, log $log"
  fi
done

# the copy with open accumulator gates must fail
log=$build/tb_corr_open.1.log
if "$build/tb_corr_open/tb_corr_open" +seed=1 >"$log" 2>&1 && grep -q '^PASS$' "$log"; then
  failed=$((failed + 1))
  echo "tb_corr_c0 with open accumulator gates passed, log $log"
else
  passed=$((passed + 1))
  echo "tb_corr_c0 with open accumulator gates fails as it must: $(grep -m 1 -E 'Error|FAIL' "$log" | cut -c1-100)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
