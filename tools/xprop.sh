#!/bin/bash
# usage: xprop.sh WORK_DIR NETLIST CELL_MODELS MODEL...
# Runs scripts/xprop_tb.sv on the final netlist in poppy, four-state from X, without
# timing; only exit 0 with XPROP PASS passes.
set -euo pipefail
work=$1
netlist=$2
shift 2
rm -rf "$work"
mkdir -p "$work"
grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$netlist" > "$work/netlist.v"
set +e
poppy sim "$work/netlist.v" "$@" scripts/xprop_tb.sv --top xprop_tb --seed 1 -nospecify --threads 8 > "$work/run.log" 2>&1
status=$?
set -e
tail -15 "$work/run.log"
[ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/run.log"
