#!/bin/bash
# usage: tests/unit/cdc/run.sh [--no-proof] [--mutants | --only-mutants] [--grade 900|1ghz] [--jobs N]
#   --no-proof      leave out the proofs and the reach runs (listed as not run)
#   --mutants       also check that every broken copy from mutants.py is rejected
#   --only-mutants  check the broken copies and nothing else
#   --grade G       run only the entries of one speed grade (default both)
#   --jobs N        run up to N proofs at a time (default 1)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

build=build/cdc
build_1ghz=build/cdc_1ghz
seeds="1 2 3 4 5 6"
proof=1
mutants=0
main=1
grade=all
jobs=1
while [ $# -gt 0 ]; do
  case "$1" in
    --no-proof) proof=0 ;;
    --mutants) mutants=1 ;;
    --only-mutants) mutants=1; main=0 ;;
    --grade) grade=${2:-}; shift ;;
    --jobs) jobs=${2:-}; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
case "$grade" in
  all|900|1ghz) ;;
  *) echo "unknown grade $grade"; exit 2 ;;
esac
case "$jobs" in
  [1-9]) ;;
  *) echo "--jobs takes 1 to 9"; exit 2 ;;
esac
run_900=1
run_1ghz=1
[ "$grade" = 1ghz ] && run_900=0
[ "$grade" = 900 ] && run_1ghz=0

passed=0
failed=0
not_run=0
mkdir -p "$build" "$build_1ghz"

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
# $1 folder, $2 plusargs of the grade, $3 name of the runs
bench_both() {
  if build_bench "$1/sim_plain" rtl/trs_sync.sv rtl/trs_fe_cdc.sv; then
    run_bench "$1/sim_plain" "$2"
    record "$3, plain synchronizers, seeds $seeds" $?
  else
    record "bench build (see $1/sim_plain/build.log)" 1
  fi
  if build_bench "$1/sim_late" tests/unit/cdc/sim_sync.sv rtl/trs_fe_cdc.sv; then
    run_bench "$1/sim_late" "+wire_delay $2"
    record "$3, synchronizers with wire delay and late resolution, seeds $seeds" $?
  else
    record "bench build (see $1/sim_late/build.log)" 1
  fi
}

if [ "$main" -eq 0 ]; then
  echo "not run: testbench, proofs and reach runs (--only-mutants)"
else
  if [ "$run_900" -eq 1 ]; then
    bench_both "$build" "" "bench"
  fi
  # 1 GHz grade: clk_core at 1,000 ps
  if [ "$run_1ghz" -eq 1 ]; then
    bench_both "$build_1ghz" "+core_period_ps=1000" "bench at 1 GHz"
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

# task, folder, limit in seconds
proofs=()
if [ "$run_900" -eq 1 ]; then
  for group in stale duplicates order aborts ready held held_depth8 duplicates_depth8 reach; do
    proofs+=("$group $build/proof_$group 3600")
  done
fi
# held and duplicates have no lemma-free 1 GHz task, since at 900 MHz they
# stay undecided within the hour
if [ "$run_1ghz" -eq 1 ]; then
  for group in stale order aborts ready held_depth8 duplicates_depth8 reach ratio; do
    proofs+=("${group}_1ghz $build_1ghz/proof_${group}_1ghz 3600")
  done
fi

if [ "$main" -eq 0 ]; then
  :
elif [ "$proof" -eq 1 ]; then
  for entry in "${proofs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_proof $entry &
  done
  wait
  for entry in "${proofs[@]}"; do
    read -r task folder limit <<< "$entry"
    case "$task" in
      # the reach tasks pass when abc bmc3 finds their trace, which shows that
      # the assumptions leave a reset, an abort and a later word possible. the
      # ratio task's trace moves a word at the last clk_core edge of a cycle.
      reach*|ratio*)
        grep -q "DONE (FAIL" "$folder.log"
        record "$task trace (abc bmc3), log $folder.log" $? ;;
      *)
        grep -q "DONE (PASS" "$folder.log"
        record "proof of the $task checks (abc pdr), log $folder.log" $? ;;
    esac
  done
else
  echo "not run: proofs and reach runs (--no-proof)"
  not_run=$((not_run + ${#proofs[@]}))
fi

# every broken copy must be rejected by the bench
if [ "$mutants" -eq 1 ]; then
  python3 tests/unit/cdc/mutants.py --root . > "$build/mutants.txt" || record "mutant generation" 1
  while IFS=$'\t' read -r name effect; do
    folder="$build/mutants/$name"
    if [ "$run_900" -eq 1 ]; then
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
    fi

    # 1 GHz grade: both testbench builds at 1,000 ps
    if [ "$run_1ghz" -eq 1 ]; then
      folder_1ghz="$build_1ghz/mutants/$name"
      caught=0
      if build_bench "$folder_1ghz/plain" rtl/trs_sync.sv "$folder/trs_fe_cdc.sv"; then
        message=$(run_bench "$folder_1ghz/plain" "+core_period_ps=1000") || caught=1
      else
        message="build failed"
      fi
      if [ "$caught" -eq 0 ] && build_bench "$folder_1ghz/late" tests/unit/cdc/sim_sync.sv "$folder/trs_fe_cdc.sv"; then
        message=$(run_bench "$folder_1ghz/late" "+wire_delay +core_period_ps=1000") || caught=1
      fi
      if [ "$caught" -eq 0 ] && [ -z "$message" ]; then
        message="passes both builds"
      fi
      echo "$name at 1 GHz: $effect: ${message%%$'\n'*}"
      if [ "$caught" -eq 1 ]; then
        record "mutant $name rejected at 1 GHz (testbench)" 0
      else
        record "mutant $name rejected at 1 GHz (testbench)" 1
      fi
    fi
  done < "$build/mutants.txt"
fi

echo "$passed passed, $failed failed"
if [ "$not_run" -ne 0 ]; then
  echo "$not_run not run"
fi
[ "$failed" -eq 0 ]
