#!/usr/bin/env bash
# unit benches of trs_spread and trs_cov on A0's and on revision C0's RTL, then the tracking check
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/spread}"
build_c0="${BUILD_DIR_C0:-$root/build/unit_c0_spread}"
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

# build bench $1 from RTL folder $2 into object folder $3, with any further options
build_bench() {
  local bench="$1"
  local sources="$2"
  local objects="$3"
  shift 3
  local files
  case $bench in
    spread) files="$sources/trs_spread_mul.sv $sources/trs_spread_div.sv $sources/trs_spread_cordic.sv $sources/trs_spread.sv" ;;
    cov) files="$sources/trs_cov.sv" ;;
  esac
  rm -rf "$objects"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --x-assign unique --x-initial unique "$@" \
    -I"$sources" --top-module "tb_$bench" \
    -Mdir "$objects" "$sources/trs_pkg.sv" $files "$here/tb_$bench.sv" > "$objects.log" 2>&1
}

# one run of bench $1 from object folder $2 with random initial state $3 into log $4;
# passes only with exit 0 and the pass line
run_bench() {
  timeout 120 "$2/Vtb_$1" +vectors="$here/vectors" +verilator+rand+reset+2 +verilator+seed+"$3" > "$4" 2>&1
  local status=$?
  grep -q "$1 bench PASSED" "$4" || status=1
  return $status
}

# benches on A0's RTL
for bench in spread cov; do
  build_bench "$bench" "$rtl" "$build/obj_$bench"
  status=$?
  if [ $status -eq 0 ]; then
    run_bench "$bench" "$build/obj_$bench" 7 "$build/run_$bench.log"
    status=$?
    grep -E "^ERROR|^$bench:" "$build/run_$bench.log"
  else
    tail -20 "$build/obj_$bench.log"
  fi
  record "$bench bench" $status
done

# benches on revision C0's RTL, where the benches tie test_enable low. A pin left
# unconnected is an error here, since as a warning it lets the build go on with the pin
# undriven. A second seed starts the registers that C0 resets through their clock gates
# from another random state.
c0_options=(-DTRS_C0 -Werror-PINMISSING "$rtl/trs_clock_gate.sv" "$root/sim/cells/ICGx4_ASAP7_75t_R.sv")
mkdir -p "$build_c0"
for bench in spread cov; do
  build_bench "$bench" "$rtl" "$build_c0/obj_$bench" "${c0_options[@]}"
  status=$?
  record "C0 $bench bench build" $status
  if [ $status -ne 0 ]; then
    tail -20 "$build_c0/obj_$bench.log"
    continue
  fi
  for seed in 7 8; do
    run_bench "$bench" "$build_c0/obj_$bench" $seed "$build_c0/run_${bench}_$seed.log"
    status=$?
    grep -E "^ERROR|^$bench:" "$build_c0/run_${bench}_$seed.log"
    record "C0 $bench bench, seed $seed" $status
  done
done

# a broken C0 copy of a bench's RTL, which must fail the bench with an error of its own
# $1 bench, $2 copy folder, $3 file, $4 sed edit
must_fail() {
  local copy="$2"
  local name
  name="$(basename "$copy")"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/"
  if ! sed -i "$4" "$copy/$3" || cmp -s "$rtl/$3" "$copy/$3"; then
    record "the edit of $name applies to $3" 1
    return
  fi
  if ! build_bench "$1" "$copy" "$copy/obj" "${c0_options[@]}"; then
    record "$name builds" 1
    return
  fi
  run_bench "$1" "$copy/obj" 7 "$copy/run.log"
  local status=$?
  grep -m 1 -E "^ERROR" "$copy/run.log"
  [ $status -ne 0 ] && grep -q "^ERROR" "$copy/run.log"
  record "C0 $1 bench fails on $name" $?
}

# estimates loaded on a low-power burst too
must_fail spread "$build_c0/low_power_update" trs_spread.sv \
  "s/assign result_update = rst_n \&\& state == S_FINISH \&\& !power_low;/assign result_update = rst_n \&\& state == S_FINISH;/"

# the third read stage's gate opened by its own valid, a cycle late
must_fail cov "$build_c0/late_stage_gate" trs_cov.sv \
  "s/stage3.valid, stage2.valid, stage1.valid/stage3.valid, stage3.valid, stage1.valid/"

# the later of two tied burst positions ranked first
must_fail cov "$build_c0/tie_later" trs_cov.sv \
  "s/target_span\[j\] == target_span\[i\] \&\& j < i/target_span[j] == target_span[i] \&\& j > i/"

# two positions exactly 1016 apart not kept together
must_fail cov "$build_c0/pair_strict" trs_cov.sv \
  "s/pair_inside\[n\] <= 6'(pair_separation\[n\]) <= reach;/pair_inside[n] <= 6'(pair_separation[n]) < reach;/"

# a position exactly 1016 from the target dropped
must_fail cov "$build_c0/reach_strict" trs_cov.sv \
  "s/target_inside\[i\] <= target_span\[i\] <= reach;/target_inside[i] <= target_span[i] < reach;/"

# two positions 1017 apart kept together
must_fail cov "$build_c0/pair_loose" trs_cov.sv \
  "s/pair_inside\[n\] <= 6'(pair_separation\[n\]) <= reach;/pair_inside[n] <= 6'(pair_separation[n]) <= reach + 6'd1;/"

# a position 1017 from the target kept
must_fail cov "$build_c0/reach_loose" trs_cov.sv \
  "s/target_inside\[i\] <= target_span\[i\] <= reach;/target_inside[i] <= target_span[i] <= reach + 6'd1;/"

# the reach's bisection taking a product of exactly 1016 as past the table
must_fail cov "$build_c0/reach_bisection_strict" trs_cov.sv \
  "s/14'(reach_trial) <= 14'(TIME_REACH)/14'(reach_trial) < 14'(TIME_REACH)/"

# the reach's bisection one step short
must_fail cov "$build_c0/reach_bisection_short" trs_cov.sv \
  "s/end else if (reach_step != 3'd6) begin/end else if (reach_step != 3'd5) begin/"

# positions kept without the test against those kept before
must_fail cov "$build_c0/pair_ignored" trs_cov.sv \
  "s/used_next\[i\] = target_inside\[i\] \&\& \&(~used_next | pair_row\[i\]);/used_next[i] = target_inside[i];/"

# pair (3, 0) tested in place of (3, 1) for position 1
must_fail cov "$build_c0/pair_swapped" trs_cov.sv \
  "s/assign pair_row\[1\] = {pair_inside\[4\]/assign pair_row[1] = {pair_inside[3]/"

# rank not reloaded for a new target
must_fail cov "$build_c0/rank_stale" trs_cov.sv \
  "s/rank <= rank_next;/rank <= rank;/"

# unused entries written with their table values
must_fail cov "$build_c0/zero_ignored" trs_cov.sv \
  "s/if (stage6.zero) begin/if (1'b0) begin/"

# time matrix entries zeroed by their row alone
must_fail cov "$build_c0/zero_by_row" trs_cov.sv \
  "s/!(used\[row\[1:0\]\] \&\& used\[col\[1:0\]\])/!used[row[1:0]]/"

# a target without positions launching a matrix of its own
must_fail cov "$build_c0/empty_launch" trs_cov.sv \
  "s/(used != matrix_used \&\& used != '0)/(used != matrix_used)/"

# a matrix for every target that keeps a position
must_fail cov "$build_c0/every_target_launch" trs_cov.sv \
  "s/(used != matrix_used \&\& used != '0)/(used != '0)/"

# the previous design's time matrix taken for target 0
must_fail cov "$build_c0/ready_kept" trs_cov.sv \
  "/if (start) begin/,/state <= C_WAIT;/s/matrix_ready <= 1'b0;/matrix_ready <= matrix_ready;/"

# new matrix decided one search cycle early
must_fail cov "$build_c0/search_short" trs_cov.sv \
  "s/SEARCH_LAST = 4'd2;/SEARCH_LAST = 4'd1;/"

# estimates against the physical parameters
python3 "$here/track.py"
record "tracking check" $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
