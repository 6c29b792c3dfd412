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

# C1's and E0's RTL copies, which several of the checks below read, made once before they start
step sources make --no-print-directory c1-sources e0-sources

# reference model, benches and port checks
group_streams() {
  step model python3 -m pytest -q tests/test_model.py

  # top-level bench in the four-state simulator, on A0's RTL and on revision C0's
  step bench tools/bench.sh
  step bench_c0 env DESIGN=design_c0.json BENCH_OUT=build/sim_c0 tools/bench.sh

  # revision C0's macro enables and its coefficient and report streams against A0's
  step probe tests/probe/run.sh

  # revision C1's bench on its RTL, both copies made by applying its patches, and the faulty
  # copies that must fail it
  step bench_c1 bash -c 'make --no-print-directory c1-sources && DESIGN=design_c1.json BENCH_OUT=build/sim_c1 tools/bench.sh'
  step c1_must_fail tests/c1/run.sh

  # revision E0 against C1 at the ports, every run of C1's bench and E0's added ones on both
  # RTLs, and copies of E0's RTL with a fault in the store, which must differ
  step e0_ports tests/e0/run.sh
  step e0_ports_must_fail tests/e0/must_fail.sh

  # one test for each repaired defect, at the ports or at the control units
  step repairs tests/repairs/run.sh
}

# the crossing unit's proofs take up to an hour each, so CI runs its bench alone
unit_options() {
  if [ "$1" = cdc ]; then
    echo --no-proof
  fi
}

# unit benches, four at a time, the range proofs (about six minutes) first
UNITS="ranges cdc control corr spread chol gates store"
unit_benches() {
  local status=0
  for unit in $UNITS; do
    tests/unit/$unit/run.sh $(unit_options $unit) > build/ci/unit_$unit.log 2>&1 &
    if [ "$(jobs -rp | wc -l)" -ge 4 ]; then
      wait -n || status=1
    fi
  done
  while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || status=1
  done
  for unit in $UNITS; do
    echo "== $unit"
    tail -n 3 build/ci/unit_$unit.log
  done
  return $status
}
group_units() {
  step units unit_benches
}

# the sign-off command's function checks on the RTL, coverage since RTL freeze; revision E0's
# RTL is written from C1's copies and E0's own files
e0_function() {
  make --no-print-directory e0-sources && signoff_step hatvan_trs_e0 build/ci/signoff_function_e0.txt --only lock,design,bench
}
group_signoff() {
  step signoff_function signoff_step hatvan_trs build/ci/signoff_function.txt --only lock,design,bench,mutants,coverage
  step signoff_function_c1 signoff_step hatvan_trs_c1 build/ci/signoff_function_c1.txt --only lock,design,bench
  step signoff_function_d0 signoff_step hatvan_trs_d0 build/ci/signoff_function_d0.txt --only lock,design,bench
  step signoff_function_e0 e0_function
}
group_signoff_c0() {
  step signoff_function_c0 signoff_step hatvan_trs_c0 build/ci/signoff_function_c0.txt --only lock,design,bench,mutants,coverage
}

# the four groups side by side, each in a shell of its own that keeps its own counts; their
# lines follow in a fixed order once all have ended
GROUPS_SIDE_BY_SIDE="streams units signoff signoff_c0"
for group in $GROUPS_SIDE_BY_SIDE; do
  (
    passed=0
    failed=0
    failures=()
    start=$SECONDS
    "group_$group" > "build/ci/group_$group.out" 2>&1
    echo "$passed $failed $((SECONDS - start)) ${failures[*]}" > "build/ci/group_$group.count"
  ) &
done
wait
for group in $GROUPS_SIDE_BY_SIDE; do
  cat "build/ci/group_$group.out"
  if read -r group_passed group_failed group_seconds group_failures < "build/ci/group_$group.count"; then
    echo "group $group: $group_passed passed, $group_failed failed, $group_seconds s side by side"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    [ -n "$group_failures" ] && failures+=($group_failures)
  else
    echo "FAIL group $group: it left no count"
    failed=$((failed + 1))
    failures+=("group_$group")
  fi
done

# the levels' flows through placement, each with its floorplan and scan check, the placed
# netlist's proof and the early sign-off, five side by side on 4 layout threads each once A0's
# synthesis, which A0 and the 1 GHz grade share, and E0's sources are built: A0, the grade
# (from A0's netlist), C0 (from its own synthesis), D0 (from C1's synthesis) and E0
step synth make --no-print-directory synth e0-sources
flows=(flow:flow-ci flow_1ghz:flow-ci-1ghz flow_c0:flow-ci-c0 flow_d0:flow-ci-d0 flow_e0:flow-ci-e0)
for pair in "${flows[@]}"; do
  (
    start=$SECONDS
    make --no-print-directory "${pair#*:}" THREADS=4 -o c1-sources -o e0-sources > "build/ci/${pair%%:*}.out" 2>&1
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

# D0's and E0's floorplan checks on two bad copies of their settings each, which must fail
# them, side by side
must_fail_floorplans() {
  tests/d0/floorplan_must_fail.sh > build/ci/d0_floorplan_must_fail.out 2>&1 &
  local d0=$!
  tests/e0/floorplan_must_fail.sh > build/ci/e0_floorplan_must_fail.out 2>&1
  local e0_status=$?
  wait $d0
  local d0_status=$?
  echo "== D0"
  cat build/ci/d0_floorplan_must_fail.out
  echo "== E0"
  cat build/ci/e0_floorplan_must_fail.out
  [ $d0_status -eq 0 ] && [ $e0_status -eq 0 ]
}
step floorplan_must_fail must_fail_floorplans

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
