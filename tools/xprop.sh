#!/bin/bash
# usage: xprop.sh WORK_DIR NETLIST CELL_MODELS MODEL...
# Runs scripts/xprop_tb.sv on the final netlist in poppy, four-state from X, without
# timing. The reset bridge of the front-end FIFO has two handshake registers without an
# unconditional reset (u_fe_cdc.core_ack and u_fe_cdc.fe_stop), so the bench runs once
# for each of their four start states: both are held for the first three clk_fe edges,
# which settles their synchronizers, and then released. Every other register starts at
# X. Only four runs that end in XPROP PASS pass.
set -euo pipefail
work=$1
netlist=$2
shift 2
rm -rf "$work"
mkdir -p "$work"
grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$netlist" > "$work/netlist.v"

# the two registers, as the netlist names them
flops=()
for name in core_ack fe_stop; do
  instance=$(grep -oE "\\\\u_fe_cdc\.${name}\\\$[A-Za-z_]+ " "$work/netlist.v" | sort -u)
  if [ "$(printf '%s\n' "$instance" | grep -c .)" -ne 1 ]; then
    echo "xprop: no single register for u_fe_cdc.$name in $netlist" >&2
    exit 1
  fi
  flops+=("$instance")
done
grep -q '^  // bridge start state$' scripts/xprop_tb.sv || { echo "xprop: no start-state mark in scripts/xprop_tb.sv" >&2; exit 1; }

# registers whose output must be known as well (XPROP_KNOWN): instance names of the netlist,
# or register names of the RTL (u_unit.name), which synthesis keeps as an escaped instance
# name with a suffix (revision D0's flags); written into each copy of the bench as a define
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

passed=0
for start in 00 01 10 11; do
  bench=$work/xprop_tb_$start.sv
  if [ -n "$known_list" ]; then
    printf '`define XPROP_KNOWN {%s}\n' "$known_list" > "$bench"
  else
    : > "$bench"
  fi
  awk -v a="${flops[0]}" -v b="${flops[1]}" -v va="${start:0:1}" -v vb="${start:1:1}" '
    { print }
    /^  \/\/ bridge start state$/ {
      print "  initial begin"
      print "    force dut." a ".IQN = 1'"'"'b" va ";"
      print "    force dut." b ".IQN = 1'"'"'b" vb ";"
      print "    repeat (3) @(posedge clk_fe);"
      print "    release dut." a ".IQN;"
      print "    release dut." b ".IQN;"
      print "  end"
      print ""
    }' scripts/xprop_tb.sv >> "$bench"
  set +e
  poppy sim "$work/netlist.v" "$@" "$bench" --top xprop_tb --seed 1 -nospecify --threads "${THREADS:-8}" > "$work/run_$start.log" 2>&1
  status=$?
  set -e
  echo "start state: core_ack QN ${start:0:1}, fe_stop QN ${start:1:1}"
  tail -3 "$work/run_$start.log"
  if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/run_$start.log"; then
    passed=$((passed + 1))
  fi
done
echo "xprop: $passed of 4 start states pass"
[ $passed -eq 4 ]
