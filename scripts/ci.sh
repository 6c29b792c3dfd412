#!/usr/bin/env bash
# each step runs to the end; the summary line counts steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# a sign-off verdict line must be read, since a partial run exits 0
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run signoff/$config.toml --out build/ci/signoff_$config "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# reference model
step model python3 -m pytest -q tests/test_model.py

# top-level bench in the four-state simulator, on A0's RTL and on revision C0's
step bench tools/bench.sh
step bench_c0 env DESIGN=design_c0.json BENCH_OUT=build/sim_c0 tools/bench.sh

# revision C0's macro enables and its coefficient and report streams against A0's
step probe tests/probe/run.sh

# revision C1's bench on its RTL, both copies made by applying its patches, and the faulty copies
# that must fail it
step bench_c1 bash -c 'make --no-print-directory c1-sources && DESIGN=design_c1.json BENCH_OUT=build/sim_c1 tools/bench.sh'
step c1_must_fail tests/c1/run.sh

# the crossing unit's proofs take up to an hour each, so CI runs its bench alone
unit_options() {
  if [ "$1" = cdc ]; then
    echo --no-proof
  fi
}

# unit benches, three at a time
unit_benches() {
  local status=0
  for unit in cdc control corr spread chol ranges gates; do
    tests/unit/$unit/run.sh $(unit_options $unit) > build/ci/unit_$unit.log 2>&1 &
    if [ "$(jobs -rp | wc -l)" -ge 3 ]; then
      wait -n || status=1
    fi
  done
  while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || status=1
  done
  for unit in cdc control corr spread chol ranges gates; do
    echo "== $unit"
    tail -n 3 build/ci/unit_$unit.log
  done
  return $status
}
step units unit_benches

# the sign-off command's function checks on the RTL, coverage since RTL freeze
step signoff_function signoff_step hatvan_trs build/ci/signoff_function.txt --only lock,design,bench,mutants,coverage
step signoff_function_c0 signoff_step hatvan_trs_c0 build/ci/signoff_function_c0.txt --only lock,design,bench,mutants,coverage
step signoff_function_c1 signoff_step hatvan_trs_c1 build/ci/signoff_function_c1.txt --only lock,design,bench
step signoff_function_d0 signoff_step hatvan_trs_d0 build/ci/signoff_function_d0.txt --only lock,design,bench

# the levels' flows through placement, each with its floorplan and scan check, the placed
# netlist's proof and the early sign-off, four side by side on 4 layout threads each once A0's
# synthesis, which A0 and the 1 GHz grade share, is built: A0, the grade (from A0's netlist),
# C0 (from its own synthesis) and D0 (from C1's synthesis)
step synth make --no-print-directory synth
flows=(flow:flow-ci flow_1ghz:flow-ci-1ghz flow_c0:flow-ci-c0 flow_d0:flow-ci-d0)
for pair in "${flows[@]}"; do
  (
    start=$SECONDS
    make --no-print-directory "${pair#*:}" THREADS=4 > "build/ci/${pair%%:*}.out" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "build/ci/${pair%%:*}.status"
  ) &
done
wait

# each flow's result, from its own log and exit status
flow_result() {
  local name=$1
  cat "build/ci/$name.out"
  read -r status seconds < "build/ci/$name.status" || return 1
  echo "$name: exit $status after $seconds s, side by side"
  [ "$status" -eq 0 ]
}
for pair in "${flows[@]}"; do
  step "${pair%%:*}" flow_result "${pair%%:*}"
done

# D0's floorplan check on two bad copies of its settings, which must fail it
step d0_floorplan_must_fail tests/d0/floorplan_must_fail.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
