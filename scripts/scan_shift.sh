#!/bin/bash
# usage: scan_shift.sh WORK_DIR NETLIST SCAN_CHAINS CELL_MODELS MODEL...
# Builds the final netlist with the scan shift testbench in Verilator and shifts random
# bits through every chain; exits 1 unless each chain gives back what went in.
set -euo pipefail
work=$1
netlist=$2
chains=$3
shift 3
models=("$@")

rm -rf "$work"
mkdir -p "$work"

# fill, decap and tap cells have no function and no ports
grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$netlist" > "$work/netlist.v"

# chain lengths from the stitch report
plusargs=()
while IFS=$'\t' read -r chain clock length first last; do
  [[ $chain =~ ^[0-9]+$ && -n ${last:-} ]] || continue
  plusargs+=("+length$chain=$length")
done < "$chains"
if [ ${#plusargs[@]} -ne 8 ]; then
  echo "scan_shift: $chains gives ${#plusargs[@]} chain lengths, not 8" >&2
  exit 1
fi

verilator --binary --timing -j "${THREADS:-8}" --build-jobs "${THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  "$work/netlist.v" "${models[@]}" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log" >&2
  exit 1
}
"$work/obj/scan_shift" "${plusargs[@]}" | tee "$work/run.log"
grep -q '^SCAN SHIFT PASS$' "$work/run.log"
