#!/usr/bin/env bash
# unit checks of trs_chol on A0's and on revision C0's RTL; --mutants also runs the bench on broken
# copies, each of which must fail
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/chol}"
build_c0="${BUILD_DIR_C0:-$root/build/unit_c0_chol}"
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

for tool in python3 verilator diff sed; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"
cd "$root"

# build the bench from an RTL folder into an object folder, with any further options
build_bench() {
  local sources="$1"
  local objects="$2"
  shift 2
  rm -rf "$objects"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH "$@" --top-module tb_chol -Mdir "$objects" \
    "$sources/trs_pkg.sv" "$root/sim/cells/ICGx4_ASAP7_75t_R.sv" "$root/sim/macros/fakeregfile_32x46.sv" \
    "$sources/trs_clock_gate.sv" "$sources/trs_sram_32x46.sv" "$sources"/trs_chol*.sv \
    "$here/tb_chol.sv" > "$objects.log" 2>&1
}

# one bench run: passes only with exit 0 and the pass line
run_bench() {
  local objects="$1"
  local log="$2"
  shift 2
  timeout 120 "$objects/Vtb_chol" "$@" > "$log" 2>&1
  local status=$?
  grep -q "chol bench PASSED" "$log" || status=1
  return $status
}

# vectors and the seed table must match the model
rm -rf "$build/vectors"
python3 "$here/gen_vectors.py" --out "$build/vectors"
status=$?
if [ $status -eq 0 ]; then
  diff -q "$here/vectors/chol.hex" "$build/vectors/chol.hex"
  status=$?
fi
record "vectors match the model" $status

python3 "$root/model/chol.py" > "$build/trs_chol_seed.sv"
status=$?
if [ $status -eq 0 ]; then
  diff -q "$rtl/trs_chol_seed.sv" "$build/trs_chol_seed.sv"
  status=$?
fi
record "seed table matches the model" $status

# model numerics
python3 "$here/check_model.py" all
record "model numerics" $?

# the six bench runs on one build; $1 object folder, $2 log folder, $3 label
bench_runs() {
  local objects="$1"
  local logs="$2"
  local label="$3"
  local name
  local args
  for run in "mode=paced seed=1" "mode=random seed=1" "mode=random seed=2" "mode=random seed=3" \
             "mode=random seed=4 reset_case=3" "mode=paced seed=5 reset_case=14"; do
    name="${run// /,}"
    args=()
    for word in $run; do
      args+=("+$word")
    done
    run_bench "$objects" "$logs/run_$name.log" +vectors="$here/vectors" "${args[@]}"
    status=$?
    grep -E "^ERROR|Error|^chol:" "$logs/run_$name.log" | grep -v "^chol: case"
    if [ "$run" = "mode=paced seed=1" ]; then
      grep "^chol: case" "$logs/run_$name.log"
    fi
    record "$label $name" $status
  done
}

# a broken copy of the RTL, which must fail the bench with an error of its own
# $1 copy folder, $2 file, $3 and $4 sed pattern and replacement, then build options
mutant() {
  local copy="$1"
  local file="$2"
  local from="$3"
  local to="$4"
  local name
  name="$(basename "$copy")"
  shift 4
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/trs_pkg.sv "$rtl"/trs_clock_gate.sv "$rtl"/trs_sram_32x46.sv "$rtl"/trs_chol*.sv "$copy/"
  if ! sed -i "s/$from/$to/" "$copy/$file" || cmp -s "$rtl/$file" "$copy/$file"; then
    record "mutant $name applies" 1
    return
  fi
  build_bench "$copy" "$copy/obj" "$@" || { record "mutant $name builds" 1; return; }
  local caught=0
  for run in "+mode=paced" "+mode=random +seed=1"; do
    run_bench "$copy/obj" "$copy/run.log" +vectors="$here/vectors" $run || caught=1
    [ $caught -eq 1 ] && break
  done
  grep -m 1 -E "^ERROR|Assertion failed|FAILED" "$copy/run.log"
  [ $caught -eq 1 ] && grep -q -E "^ERROR|Assertion failed|FAILED" "$copy/run.log"
  record "mutant $name caught" $?
}

# bench runs on A0's RTL
build_bench "$rtl" "$build/obj"
status=$?
record "bench build" $status
if [ $status -eq 0 ]; then
  bench_runs "$build/obj" "$build" "bench"
else
  tail -20 "$build/obj.log"
fi

# bench runs on revision C0's RTL, where the bench ties test_enable low. A pin left
# unconnected is an error here, since as a warning it lets the build go on with the pin undriven.
c0_options=(-DTRS_C0 -Werror-PINMISSING "$root/sim/cells/ICGx8DC_ASAP7_75t_L.sv")
mkdir -p "$build_c0"
build_bench "$rtl" "$build_c0/obj" "${c0_options[@]}"
status=$?
record "C0 bench build" $status
if [ $status -eq 0 ]; then
  bench_runs "$build_c0/obj" "$build_c0" "C0 bench"
else
  tail -20 "$build_c0/obj.log"
fi

# C0 copy whose snapshot gates open at every result instead of at a job's end
mutant "$build_c0/c0_snapshot_gate" trs_chol.sv "assign snap_enable = job_end || !rst_n;" \
  "assign snap_enable = result_valid || !rst_n;" "${c0_options[@]}"

# broken copies, each must be caught
if [ "${1:-}" = "--mutants" ]; then
  mutant "$build/mutants/rounding" trs_chol.sv "48'd524288" "48'd524287"
  mutant "$build/mutants/tap_rounding" trs_chol.sv "24'd64;" "24'd63;"
  mutant "$build/mutants/clamp_bound" trs_chol_rsqrt.sv "< 27'(MIN_PIVOT)" "<= 27'(MIN_PIVOT)"
  mutant "$build/mutants/late_reciprocal" trs_chol_rsqrt.sv "end else if (valid\[9\]) begin" "end else if (done) begin"
  mutant "$build/mutants/column_base" trs_chol_address.sv "4'd8: base = 6'd28;" "4'd8: base = 6'd31;"
  mutant "$build/mutants/address_wrap" trs_chol_address.sv "4'd8: base = 6'd28;" "4'd8: base = 6'd60;"
  mutant "$build/mutants/newton_bits" trs_chol_rsqrt.sv "scaled\[37:18\]" "scaled\[38:19\]"
  mutant "$build/mutants/conjugate" trs_chol_cmul.sv "negate_ir <= conj_a;" "negate_ir <= conj_b;"
  mutant "$build/mutants/credit" trs_chol_issue.sv "localparam int CREDITS = 4;" "localparam int CREDITS = 5;"

  # a corrupted expected tap and an edited seed entry
  mkdir -p "$build/mutants/vectors"
  python3 - "$here/vectors/chol.hex" "$build/mutants/vectors/chol.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
lines[99] = f"{int(lines[99], 16) ^ 1:016x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
  ! run_bench "$build/obj" "$build/mutants/vectors/run.log" +vectors="$build/mutants/vectors" +mode=paced
  record "mutant corrupted vector caught" $?
  sed "s/8'd0: seed = 12'd4088;/8'd0: seed = 12'd4089;/" "$rtl/trs_chol_seed.sv" > "$build/mutants/trs_chol_seed.sv"
  ! diff -q "$build/mutants/trs_chol_seed.sv" "$build/trs_chol_seed.sv" > /dev/null
  record "mutant seed edit caught" $?
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
