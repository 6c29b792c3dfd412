#!/bin/bash
# usage: activity.sh WORK_DIR NETLIST PERIOD_NS CELL_MODELS MODEL...
# Runs the bench's workload on a gate netlist in poppy with clk_core at PERIOD_NS, and
# writes WORK_DIR/activity.saif: toggle count and high time of every net and cell pin
# below the top. The netlist runs two-state from a random start, as the sign-off's
# gate-level runs do, because four-state from X leaves the ports unknown until reset
# has reached every register and the bench fails on that. Only a run that ends in
# BENCH PASS gives activity.
set -euo pipefail
work=$1
netlist=$2
period=$3
shift 3

rm -rf "$work"
mkdir -p "$work"
grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$netlist" > "$work/netlist.v"

# the bench of the design file DESIGN (design.json by default), so that a revision whose bench
# is a patched copy (C1 and D0) runs that copy
design=${DESIGN:-design.json}
mapfile -t bench < <(python3 -c "import json, sys
bench = json.load(open(sys.argv[1]))['bench']
print('\n'.join(['+incdir+' + folder for folder in bench['inc']] + list(bench['files'])))" "$design")
if [ ${#bench[@]} -eq 0 ]; then
  echo "activity: no bench in $design" >&2
  exit 1
fi

start=$SECONDS
set +e
poppy sim "$work/netlist.v" "$@" "${bench[@]}" --top hatvan_trs_tb --timescale 1ns/1ps \
  -nospecify --seed 1 --threads "${THREADS:-4}" --two-state=random:1 --two-state-module hatvan_trs \
  --activity "$work/activity.saif" --activity-scope hatvan_trs_tb.dut \
  +test=workload +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
set -e
echo "workload at $period ns: $((SECONDS - start)) s, exit $status" | tee "$work/runtime.txt"
tail -3 "$work/sim.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/sim.log")" != "BENCH PASS" ]; then
  echo "activity: the workload did not pass on $netlist" >&2
  exit 1
fi
if [ ! -s "$work/activity.saif" ]; then
  echo "activity: no activity written" >&2
  exit 1
fi
