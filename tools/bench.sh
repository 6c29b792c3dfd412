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
# the design file's RTL and bench with the macro models and the kit cells that the RTL
# instantiates, so that a revision whose sources are patched copies runs those copies
list=$out/files.f
python3 - "$design" > "$list" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
lines = list(design['files']) + sorted(glob.glob('sim/macros/*.sv')) + ['sim/cells/ICGx4_ASAP7_75t_R.sv']
if design.get('defines'):
    lines.append('sim/cells/ICGx8DC_ASAP7_75t_L.sv')
lines += ['+incdir+' + folder for folder in design['bench']['inc']] + list(design['bench']['files'])
print('\n'.join(lines))
EOF
status=0
while read -r args; do
  log=$out/$(echo "$args" | tr -d '+' | tr ' /=' '__-').log
  poppy sim -f "$list" $defines --top hatvan_trs_tb --timescale 1ns/1ps $args +period_ns=$period > "$log" 2>&1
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
