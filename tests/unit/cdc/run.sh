#!/bin/bash
# usage: tests/unit/cdc/run.sh [--no-proof] [--mutants | --only-mutants]
#   --no-proof      leave out the proofs and the reach run (listed as not run)
#   --mutants       also check that every broken copy from mutants.py is rejected
#   --only-mutants  check the broken copies and nothing else
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

build=build/cdc
seeds="1 2 3 4 5 6"
proof=1
mutants=0
main=1
for arg in "$@"; do
  case "$arg" in
    --no-proof) proof=0 ;;
    --mutants) mutants=1 ;;
    --only-mutants) mutants=1; main=0 ;;
    *) echo "unknown option $arg"; exit 2 ;;
  esac
done

passed=0
failed=0
not_run=0
mkdir -p "$build"

# $1 folder, $2 synchronizer source, $3 crossing unit source
build_bench() {
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module trs_fe_cdc_tb -Mdir "$1" -o tb \
    rtl/trs_pkg.sv "$2" rtl/trs_reset_sync.sv "$3" tests/unit/cdc/trs_fe_cdc_tb.sv \
    > "$1/build.log" 2>&1
}

# $1 folder, $2 extra plusarg; prints the first failing line, returns 1 on a miss
run_bench() {
  local result=0
  for seed in $seeds; do
    timeout 120 "$1/tb" +seed="$seed" $2 > "$1/seed$seed.log" 2>&1
    if ! tail -n 20 "$1/seed$seed.log" | grep -q '^BENCH PASS$' || grep -q 'BENCH FAIL' "$1/seed$seed.log"; then
      grep -m1 -E 'CHECK FAIL|%Error|BENCH FAIL' "$1/seed$seed.log" || echo "no verdict in $1/seed$seed.log"
      result=1
    fi
  done
  return $result
}

record() {
  if [ "$2" -eq 0 ]; then
    echo "pass: $1"
    passed=$((passed + 1))
  else
    echo "FAIL: $1"
    failed=$((failed + 1))
  fi
}

# testbench with plain synchronizers and with delayed, randomly late ones
if [ "$main" -eq 0 ]; then
  echo "not run: testbench, proofs and reach run (--only-mutants)"
else
  if build_bench "$build/sim_plain" rtl/trs_sync.sv rtl/trs_fe_cdc.sv; then
    run_bench "$build/sim_plain" ""
    record "bench, plain synchronizers, seeds $seeds" $?
  else
    record "bench build (see $build/sim_plain/build.log)" 1
  fi
  if build_bench "$build/sim_late" tests/unit/cdc/sim_sync.sv rtl/trs_fe_cdc.sv; then
    run_bench "$build/sim_late" "+wire_delay"
    record "bench, synchronizers with wire delay and late resolution, seeds $seeds" $?
  else
    record "bench build (see $build/sim_late/build.log)" 1
  fi
fi

# proofs; anything but PASS fails
run_proof() {
  local task=$1
  local folder=$2
  local limit=$3
  rm -rf "$folder"
  (cd tests/unit/cdc && timeout "$limit" sby -f -d "$root/$folder" trs_fe_cdc.sby "$task") > "$folder.log" 2>&1
  grep -q "DONE (PASS" "$folder.log"
}

if [ "$main" -eq 0 ]; then
  :
elif [ "$proof" -eq 1 ]; then
  for group in stale duplicates order aborts ready held held_depth8 duplicates_depth8; do
    run_proof "$group" "$build/proof_$group" 3600
    record "proof of the $group checks (abc pdr), log $build/proof_$group.log" $?
  done
  # the reach task passes when abc bmc3 finds its trace, which shows that the
  # assumptions leave a reset, an abort and a later word possible
  run_proof reach "$build/proof_reach" 3600
  grep -q "DONE (FAIL" "$build/proof_reach.log"
  record "reach trace (abc bmc3), log $build/proof_reach.log" $?
else
  echo "not run: proofs and reach run (--no-proof)"
  not_run=$((not_run + 8))
fi

# every broken copy must be rejected by the bench
if [ "$mutants" -eq 1 ]; then
  python3 tests/unit/cdc/mutants.py --root . > "$build/mutants.txt" || record "mutant generation" 1
  while IFS=$'\t' read -r name effect; do
    folder="$build/mutants/$name"
    caught=0
    if build_bench "$folder/plain" rtl/trs_sync.sv "$folder/trs_fe_cdc.sv"; then
      message=$(run_bench "$folder/plain" "") || caught=1
    else
      message="build failed"
    fi
    if [ "$caught" -eq 0 ] && build_bench "$folder/late" tests/unit/cdc/sim_sync.sv "$folder/trs_fe_cdc.sv"; then
      message=$(run_bench "$folder/late" "+wire_delay") || caught=1
    fi
    if [ "$caught" -eq 0 ] && [ "$proof" -eq 1 ]; then
      sed -e "s#^\.\./\.\./\.\./rtl/trs_fe_cdc.sv#$root/$folder/trs_fe_cdc.sv#" \
          -e "s#^\.\./\.\./\.\./#$root/#" \
          -e "s#^formal_sync.sv#$root/tests/unit/cdc/formal_sync.sv#" \
          -e "s#^cdc_formal.sv#$root/tests/unit/cdc/cdc_formal.sv#" \
          tests/unit/cdc/trs_fe_cdc.sby > "$folder/proof.sby"
      rm -rf "$folder/proof"
      timeout 1200 sby -f -d "$folder/proof" "$folder/proof.sby" all > "$folder/proof.log" 2>&1
      if grep -q "DONE (FAIL" "$folder/proof.log"; then
        caught=1
        message="proof: $(grep -m1 'failed assertion' "$folder/proof.log" | sed 's/.*failed assertion //')"
      elif grep -q "DONE (PASS" "$folder/proof.log"; then
        message="proof passes on this copy"
      else
        message="proof undecided (see $folder/proof.log)"
      fi
    fi
    echo "$name: $effect: ${message%%$'\n'*}"
    if [ "$caught" -eq 1 ]; then
      record "mutant $name rejected" 0
    else
      record "mutant $name rejected" 1
    fi
  done < "$build/mutants.txt"
fi

echo "$passed passed, $failed failed"
if [ "$not_run" -ne 0 ]; then
  echo "$not_run not run"
fi
[ "$failed" -eq 0 ]
