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

# flow through placement with its checks, the proof and the early sign-off
step flow make flow-ci

# the 1 GHz grade's flow through placement, from the same netlist, with its checks and early sign-off
step flow_1ghz make flow-ci-1ghz

# revision C0's flow through placement, from its own synthesis, with its checks and early sign-off
step flow_c0 make flow-ci-c0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
