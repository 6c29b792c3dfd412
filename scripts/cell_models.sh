#!/bin/sh
# usage: cell_models.sh OUT.v LIBERTY...
# Writes a simulation model of every standard cell that has a function in its Liberty view.
# Clock gates have none (their state table is not read); sim/cells holds their models.
set -eu
out=$1
shift
script=""
for lib in "$@"; do
  script="$script read_liberty -ignore_miss_func -ignore_miss_data_latch $lib;"
done
TMPDIR=/tmp yosys -q -p "$script write_verilog -noattr $out.tmp"
if ! grep -q "^module SDFHx1_ASAP7_75t_R" "$out.tmp"; then
  echo "cell_models: no scan flop model in $out.tmp" >&2
  exit 1
fi
{
  echo "// written by scripts/cell_models.sh from the kit's Liberty views"
  cat "$out.tmp"
} > "$out"
rm -f "$out.tmp"
