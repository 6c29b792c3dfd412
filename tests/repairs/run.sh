#!/usr/bin/env bash
# RTL_DIR and MODEL_DIR take other copies of rtl/ and model/, such as an export of a commit before
# a repair, on which that repair's checks must fail
set -u
cd "$(dirname "$0")/../.."
here=tests/repairs
rtl=${RTL_DIR:-rtl}
model=${MODEL_DIR:-model}
out=${BUILD_DIR:-build/repairs}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), from $out/$name.log:"
    grep -E 'ERROR|FAIL|differ|Only in' "$out/$name.log" | head -n 6 | sed 's/^/    /'
  fi
}

# committed cases equal to what the checkout's model writes now
cases_current() {
  python3 $here/gen_cases.py --out "$out/cases" && diff -r "$out/cases" tests/cases/repairs
}

# top-level bench runs of the named cases on the RTL folder
bench_cases() {
  local name=$1
  shift
  python3 $here/design.py --rtl "$rtl" "$@" > "$out/$name.json" || return 1
  DESIGN="$out/$name.json" BENCH_OUT="$out/$name" tools/bench.sh
  local status=$?
  grep -h -m 2 '^ERROR' "$out/$name"/*.log
  return $status
}

# STATUS read right behind a write, at the control units
status_after_write() {
  local units=(trs_pkg trs_input_stream trs_input trs_cfg trs_ctrl trs_coef trs_report trs_sram_256x32 trs_sram_128x64)
  local files=()
  for unit in "${units[@]}"; do
    files+=("$rtl/$unit.sv")
  done
  files+=(sim/macros/fakeram7_256x32.sv sim/macros/fakeregfile_128x64.sv $here/tb_status.sv)
  tools/unit_sim.sh "$out/status.sim.log" tb_status "${files[@]}"
  local status=$?
  cat "$out/status.sim.log"
  [ $status -eq 0 ] && grep -q '^tb_status PASSED' "$out/status.sim.log"
}

# interpolation cases on the model folder and on the RTL folder; both parts run, and their
# verdicts lead the log so that the summary below shows each
time_interpolation() {
  local cases=(interpolation_627hz interpolation_898hz interpolation_550hz interpolation_460hz interpolation_420hz)
  local quality_log=$out/time_interpolation_quality.log
  local ports_log=$out/time_interpolation_ports.log
  python3 $here/time_interpolation.py --model "$model" > "$quality_log" 2>&1
  local quality=$?
  bench_cases time_interpolation "${cases[@]}" > "$ports_log" 2>&1
  local ports=$?
  local verdict=PASS
  [ $quality -eq 0 ] || verdict=FAIL
  echo "$verdict quality on $model (exit $quality): $(tail -n 1 "$quality_log")"
  verdict=PASS
  [ $ports -eq 0 ] || verdict=FAIL
  echo "$verdict ports on $rtl (exit $ports): $(grep -c '^PASS ' "$ports_log") of ${#cases[@]} bench runs pass"
  grep -m 2 '^ERROR' "$ports_log"
  cat "$quality_log" "$ports_log"
  [ $quality -eq 0 ] && [ $ports -eq 0 ]
}

check cases_current cases_current
check status_after_write status_after_write
check rho_time_own_dt bench_cases rho_time saturating_after_clean saturating_after_reset
check time_filter_quality python3 $here/time_quality.py --model "$model"
check time_filter_ports bench_cases time_filters time_targets time_boundary
check time_filter_interpolation time_interpolation
check time_systems_latency bench_cases time_latency time_systems_latency

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
