#!/usr/bin/env bash
# every run of the top-level bench in poppy, four-state, judged by its last line; DESIGN names the
# design file (design.json by default), whose defines select a revision's RTL
set -u
cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${BENCH_OUT:-build/sim}
mkdir -p "$out"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
defines=$(python3 -c "import json; print(' '.join('+define+' + d for d in json.load(open('$design')).get('defines') or []))")
# kit cells that a revision's RTL instantiates beyond those that the bench's file list names
cells=$(python3 -c "import json; print(' '.join(['sim/cells/ICGx8DC_ASAP7_75t_L.sv'] if json.load(open('$design')).get('defines') else []))")
status=0
while read -r args; do
  log=$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
  poppy sim -f tb/bench.f $cells $defines --top hatvan_trs_tb --timescale 1ns/1ps $args +period_ns=$period > "$log" 2>&1
  code=$?
  last=$(tail -n 1 "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $args"
  else
    echo "FAIL $args (exit $code): $last"
    status=1
  fi
done < <(python3 -c "import json; [print(a) for a in json.load(open('$design'))['bench']['plusargs']]")
exit $status
