#!/bin/bash
# usage: xprop.sh WORK_DIR NETLIST CELL_MODELS MODEL...
# Runs scripts/xprop_tb.sv on the final netlist in poppy, four-state from X, without
# timing. Every register starts at X and none is forced. Only a run that ends in XPROP PASS
# passes.
set -euo pipefail
work=$1
netlist=$2
shift 2
rm -rf "$work"
mkdir -p "$work"
grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$netlist" > "$work/netlist.v"

# registers whose output must be known as well (XPROP_KNOWN): instance names of the netlist,
# or register names of the RTL (u_unit.name), which synthesis keeps as an escaped instance
# name with a suffix (revision D0's flags); written into the bench as a define
known_list=""
if [ -n "${XPROP_KNOWN:-}" ]; then
  for name in $XPROP_KNOWN; do
    if grep -qE "^ *[A-Za-z0-9_]+ $name " "$work/netlist.v"; then
      instance="$name"
    else
      instance=$(grep -oE "\\\\${name//./\\.}\\\$[A-Za-z0-9_]+ " "$work/netlist.v" | sort -u)
      if [ "$(printf '%s\n' "$instance" | grep -c .)" -ne 1 ]; then
        echo "xprop: no single instance $name in $netlist" >&2
        exit 1
      fi
    fi
    known_list="$known_list${known_list:+, }dut.${instance}.QN"
  done
fi

bench=$work/xprop_tb.sv
if [ -n "$known_list" ]; then
  printf '`define XPROP_KNOWN {%s}\n' "$known_list" > "$bench"
else
  : > "$bench"
fi
cat scripts/xprop_tb.sv >> "$bench"
set +e
poppy sim "$work/netlist.v" "$@" "$bench" --top xprop_tb --seed 1 -nospecify --threads "${THREADS:-8}" > "$work/run.log" 2>&1
status=$?
set -e
tail -3 "$work/run.log"
[ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/run.log"
