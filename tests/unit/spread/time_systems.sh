#!/usr/bin/env bash
# the most time matrices that a design can write, over every TRS_POS, TARGET_START and Doppler
# code: a C copy of the model's rule, first compared with the model on random designs, then run
# over every set of positions and start for each reach of 3 to 44 symbols (1016 / D for D of 23
# to 255; a smaller code reaches every separation). About ten minutes on JOBS cores
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/time_systems}
jobs=${JOBS:-7}
mkdir -p "$out"
gcc -O2 -o "$out/time_systems" tests/unit/spread/time_systems.c || exit 1

python3 - "$out/time_systems" <<'PY' || exit 1
import random
import subprocess
import sys

from model import cov

random.seed(7)
designs = []
for _ in range(20000):
    code = random.randrange(1, 256)
    designs.append((code, random.randrange(32), [random.randrange(32) for _ in range(4)]))
lines = "".join(f"{cov.TIME_REACH // code} {start} {' '.join(map(str, positions))}\n" for code, start, positions in designs)
counts = subprocess.run([sys.argv[1], "-"], input=lines, capture_output=True, text=True, check=True).stdout.split()
misses = 0
for (code, start, positions), count in zip(designs, counts):
    est = {"doppler_code": code, "delay_code": 0, "noise": 0}
    cfg = {"trs_pos": positions, "target_start": start, "noise_floor": cov.MIN_LOAD}
    if len(cov.build(est, cfg, [0] * 256)["time_systems"]) != int(count):
        misses += 1
if len(counts) != len(designs) or misses:
    print(f"FAIL the C copy differs from the model in {misses} of {len(designs)} designs")
    sys.exit(1)
print(f"PASS the C copy gives the model's count in {len(designs)} random designs")
PY

ranges=()
for ((first = 3; first <= 44; first += 6)); do
  last=$((first + 5 > 44 ? 44 : first + 5))
  ranges+=("$first $last")
done
printf '%s\n' "${ranges[@]}" | xargs -P "$jobs" -L 1 bash -c "\"$out/time_systems\" \$0 \$1 > \"$out/reach_\$0.txt\"" || exit 1
cat "$out"/reach_*.txt | awk '{count[$1] += $2; total += $2} END {for (n in count) print n, count[n]; print "designs", total}' | sort -n
