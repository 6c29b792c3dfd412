#!/usr/bin/env bash
# every check of the unit tests must fail on a copy of the RTL with a known fault
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/corr}/faults
here=$root/tests/unit/corr

# name @ file @ text @ faulty text @ check that must catch it
faults=(
  "conjugate @ trs_corr_lane.sv @ ((25'(qi_high) - 25'(iq_high)) @ ((25'(iq_high) - 25'(qi_high)) @ run"
  "lag_window @ trs_corr_lane.sv @ re_index[3:0] - issue_step; @ re_index[3:0] - issue_step + 4'd1; @ run"
  "store_bound @ trs_corr.sv @ read_pair >= burst_pairs; @ read_pair >= 8'd137; @ run"
  "write_order @ trs_corr.sv @ || (read_pair > write_pair) @ || 1'b1 @ run"
  "done_cycle @ trs_corr.sv @ all_finished && !any_busy && !products_reported @ all_finished && !any_busy && !(|lane_accumulating) && !products_reported @ run"
  "class_sum @ trs_corr.sv @ f1_c <= term[3]; @ f1_c <= '0; @ run"
  "hazard @ trs_acc.sv @ assign fl_hazard = clash( @ assign fl_hazard = 1'b0 && clash( @ run"
  "hold @ trs_acc.sv @ assign fl_ready = fl_space && !(fl_hold && (fl_pos == 2'd0)); @ assign fl_ready = fl_space; @ run"
  "fold_round @ trs_acc.sv @  + {31'd0, prod_low[7]}; @ ; @ run"
  "read_latency @ trs_acc.sv @ if (spread_2) begin @ if (spread_1) begin @ run"
  "rescale @ trs_acc.sv @ + 37'd8; @ + 37'd7; @ run"
  "lane_table @ trs_corr.sv @     4, 4, 4, 4, @     0, 4, 4, 4, @ tables"
  "lane_speed @ trs_corr_lane.sv @ assign issue = have_re && (|pending) @ assign issue = have_re && !op_valid && (|pending) @ lanes"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
  name=$(echo "$entry" | awk -F ' @ ' '{print $1}')
  file=$(echo "$entry" | awk -F ' @ ' '{print $2}')
  check=$(echo "$entry" | awk -F ' @ ' '{print $5}')
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  ENTRY=$entry python3 - "$copy/rtl/$file" <<'PY'
import os
import sys
parts = os.environ["ENTRY"].split(" @ ")
path = sys.argv[1]
text = open(path).read()
if parts[2] in text:
    open(path, "w").write(text.replace(parts[2], parts[3], 1))
PY
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "$name: fault not applied to $file"
    missed=$((missed + 1))
    continue
  fi
  case $check in
    run) command=(env SEEDS=1 RTL_DIR="$copy/rtl" BUILD_DIR="$copy/build" "$here/run.sh") ;;
    tables) command=(python3 "$here/lane_tables.py" --check --rtl "$copy/rtl/trs_corr.sv") ;;
    lanes) command=(env LANES_LIST=4 RTL_DIR="$copy/rtl" BUILD_DIR="$copy/build" "$here/lanes.sh") ;;
  esac
  if "${command[@]}" >"$copy/check.log" 2>&1; then
    echo "$name: not caught, log $copy/check.log"
    missed=$((missed + 1))
  else
    caught=$((caught + 1))
    echo "$name: caught ($(grep -m 1 -E '%Error|%Fatal|over the mean|FAIL' "$copy/check.log" | cut -c1-120))"
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
