#!/bin/bash
# usage: tests/probe/run.sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/probe}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

# $1 folder, then defines and extra cells
build_bench() {
  local folder=$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module hatvan_trs_tb -Mdir "$folder/obj" -o sim "$@" -f tb/bench.f \
    "$here/trs_enable_probe.sv" "$here/probe_bind.sv" > "$folder/build.log" 2>&1
}

# $1 folder, $2 log name, then plusargs; the bench must pass
run_workload() {
  local folder=$1
  local log=$folder/$2.log
  shift 2
  timeout 300 "$folder/obj/sim" +test=workload "$@" +period_ns="$period" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL: workload in $log (exit $status)"
    return 1
  fi
  if ! grep -q '^probe digest coef ' "$log" || ! grep -q '^probe digest rpt ' "$log"; then
    echo "FAIL: no digest in $log"
    return 1
  fi
}

# both streams, word by word and by digest
same_streams() {
  local stream
  local result=0
  for stream in coef rpt; do
    grep "^probe $stream " "$1" > "$1.$stream"
    grep "^probe $stream " "$2" > "$2.$stream"
    local first
    first=$(diff "$1.$stream" "$2.$stream" | grep -m1 '^[<>]')
    local digest_a
    local digest_b
    digest_a=$(grep "^probe digest $stream " "$1" | cut -d' ' -f4-)
    digest_b=$(grep "^probe digest $stream " "$2" | cut -d' ' -f4-)
    echo "$stream: $digest_a against $digest_b${first:+, first difference: $first}"
    if [ -n "$first" ] || [ "$digest_a" != "$digest_b" ]; then
      result=1
    fi
  done
  return $result
}

build_bench "$build/a0" &
a0_build=$!
build_bench "$build/c0" -DTRS_C0 sim/cells/ICGx8DC_ASAP7_75t_L.sv &
c0_build=$!
wait $a0_build
a0_status=$?
wait $c0_build
c0_status=$?
if [ $a0_status -ne 0 ] || [ $c0_status -ne 0 ]; then
  echo "FAIL: bench build, see $build/a0/build.log and $build/c0/build.log"
  exit 1
fi

run_workload "$build/a0" workload || exit 1
run_workload "$build/c0" workload || exit 1

# macro enables of revision C0, with A0's beside them
python3 - "$build/c0/workload.log" "$build/a0/workload.log" "$build/enables.tsv" <<'EOF'
import sys

def enables(path):
    cycles = None
    counts = {}
    for line in open(path):
        words = line.split()
        if line.startswith('probe cycles '):
            cycles = int(words[2])
        elif line.startswith('probe enabled '):
            counts[(words[2], words[3])] = int(words[4])
    if cycles is None or len(counts) != 17:
        sys.exit(f'probe: {path} lacks the cycle count or some of the 17 pins')
    return cycles, counts

cycles, counts = enables(sys.argv[1])
a0_cycles, a0_counts = enables(sys.argv[2])
with open(sys.argv[3], 'w') as table:
    table.write('instance\tpin\tenabled_cycles\tshare\n')
    for (instance, pin), count in counts.items():
        table.write(f'{instance}\t{pin}\t{count}\t{count / cycles:.4f}\n')
    table.write(f'total\tclk_core\t{cycles}\t1.0000\n')
print(f'enables: {len(counts)} pins over {cycles} cycles, written to {sys.argv[3]}')
print('enables of A0: ' + ('the same' if (a0_cycles, a0_counts) == (cycles, counts) else 'different'))
EOF
[ $? -eq 0 ] || exit 1

echo "A0 against C0"
same_streams "$build/a0/workload.log" "$build/c0/workload.log"
equal=$?

# a word flipped in A0's record must be seen
run_workload "$build/a0" flipped +probe_flip=7 || exit 1
echo "A0 with word 7 flipped against C0 (must differ)"
same_streams "$build/a0/flipped.log" "$build/c0/workload.log"
flipped=$?

if [ $equal -ne 0 ]; then
  echo "probe: FAIL, the streams of A0 and C0 differ"
  exit 1
fi
if [ $flipped -eq 0 ]; then
  echo "probe: FAIL, a flipped word went unseen"
  exit 1
fi
echo "probe: PASS, coefficient and report streams equal"
