#!/usr/bin/env bash
# every run of the top-level bench in poppy, four-state, judged by its last line
set -u
cd "$(dirname "$0")/.."
out=build/sim
mkdir -p "$out"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
while read -r args; do
  log=$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
  poppy sim -f tb/bench.f --top hatvan_trs_tb --timescale 1ns/1ps $args +period_ns=$period > "$log" 2>&1
  code=$?
  last=$(tail -n 1 "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $args"
  else
    echo "FAIL $args (exit $code): $last"
    status=1
  fi
done < <(python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
exit $status
