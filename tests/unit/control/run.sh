#!/bin/bash
# Unit testbenches of the control path, then each bench against deliberately
# broken copies of the RTL, which it must reject. Exits non-zero on any miss.
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
here=$repo/tests/unit/control
work=${BUILD_DIR:-$repo/build/control}
seeds=${SEEDS:-"1 2"}
rtl=$repo/rtl
macros=$repo/sim/macros
mkdir -p "$work"
work=$(cd "$work" && pwd)

sources_of() {
  case $1 in
    tb_input) echo "trs_pkg.sv trs_input_stream.sv trs_input.sv" ;;
    tb_cfg) echo "trs_pkg.sv trs_cfg.sv trs_sram_256x32.sv $macros/fakeram7_256x32.sv" ;;
    tb_ctrl) echo "trs_pkg.sv trs_ctrl.sv" ;;
    tb_report) echo "trs_pkg.sv trs_report.sv" ;;
    tb_coef) echo "trs_pkg.sv trs_coef.sv trs_sram_128x64.sv $macros/fakeregfile_128x64.sv" ;;
    tb_control) echo "trs_pkg.sv trs_input_stream.sv trs_input.sv trs_cfg.sv trs_ctrl.sv trs_coef.sv trs_report.sv trs_sram_256x32.sv trs_sram_128x64.sv $macros/fakeram7_256x32.sv $macros/fakeregfile_128x64.sv" ;;
  esac
}

# build bench $1 in folder $2 with RTL from folder $3
build() {
  local bench=$1 folder=$2 source_dir=$3 files=()
  for name in $(sources_of "$bench"); do
    case $name in
      /*) files+=("$name") ;;
      *) files+=("$source_dir/$name") ;;
    esac
  done
  mkdir -p "$folder"
  (cd "$folder" && verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      --top-module "$bench" -o sim "${files[@]}" "$here/$bench.sv") > "$folder/build.log" 2>&1
}

passed=0
failed=0

for bench in tb_input tb_cfg tb_ctrl tb_report tb_coef tb_control; do
  if ! build "$bench" "$work/$bench" "$rtl"; then
    echo "FAIL $bench: build, see $work/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    if timeout 600 "$work/$bench/obj_dir/sim" +verilator+seed+$seed > "$work/$bench/seed$seed.log" 2>&1 \
        && grep -q "^$bench PASSED" "$work/$bench/seed$seed.log"; then
      echo "pass $bench seed $seed: $(grep -m1 -E '^(coverage|bursts|sets|pending|reports)' "$work/$bench/seed$seed.log")"
      passed=$((passed + 1))
    else
      echo "FAIL $bench seed $seed, see $work/$bench/seed$seed.log"
      failed=$((failed + 1))
    fi
  done
done

# broken copies: bench, file, edit
mutants=(
  "tb_input|trs_input_stream.sv|s/ + 21'sd16384;/;/"
  "tb_input|trs_input.sv|s/((header_type == PKT_TABLE_LOAD) \&\& hold_table)/1'b0/"
  "tb_input|trs_input.sv|s/assign write_settling = cfg_wr_valid || write_settled_late;/assign write_settling = 1'b0;/"
  "tb_input|trs_input.sv|s/assign word_good = (in_last == final_word);/assign word_good = !in_last || final_word;/"
  "tb_input|trs_input.sv|s/end_kind <= KIND_DROPPED;/end_kind <= KIND_WHOLE;/"
  "tb_input|trs_input.sv|0,/if (burst_open) begin/s/if (burst_open) begin/if (1'b0) begin/"
  "tb_input|trs_input_stream.sv|s/(stage1.first ? 36'd0 : re_power\[antenna\])/re_power[antenna]/"
  "tb_cfg|trs_cfg.sv|s/if (value > 4'(MAX_LAGS)) begin/if (value > 4'd9) begin/"
  "tb_cfg|trs_cfg.sv|s/for (int sep_class = 3; sep_class >= 0; sep_class--) begin/for (int sep_class = 0; sep_class < 4; sep_class++) begin/"
  "tb_cfg|trs_cfg.sv|s/end else if (tbl_load_ok \&\& tbl_load_full) begin/end else if (tbl_load_ok) begin/"
  "tb_cfg|trs_cfg.sv|s/change_pending <= any_setting_differs \&\& !apply_shadow;/change_pending <= sums_setting_differs \&\& !apply_shadow;/"
  "tb_ctrl|trs_ctrl.sv|s/table_user = table_user || (slot_valid\[slot\] \&\& slot_last\[slot\]);/table_user = table_user;/"
  "tb_ctrl|trs_ctrl.sv|s/assign hold_burst = (change_pending \&\& /assign hold_burst = (1'b0 \&\& /"
  "tb_ctrl|trs_ctrl.sv|s/localparam logic \[15:0\] FIRST_AGE = 16'd2;/localparam logic [15:0] FIRST_AGE = 16'd1;/"
  "tb_ctrl|trs_ctrl.sv|s/if (!table_valid) begin/if (1'b0) begin/"
  "tb_ctrl|trs_ctrl.sv|s/slot_last\[burst_tail\] <= open_last || push_complete;/slot_last[burst_tail] <= push_complete;/"
  "tb_control|trs_ctrl.sv|s/assign hold_burst = (change_pending \&\& ((burst_queued != '0) || open_last))/assign hold_burst = (change_pending \&\& open_last)/"
  "tb_control|trs_ctrl.sv|s/table_user = table_user || (slot_valid\[slot\] \&\& slot_last\[slot\]);/table_user = table_user;/"
  "tb_report|trs_report.sv|s/entries\[burst_push ? tail + 1'b1 : tail\] <= readback_entry;/entries[tail] <= readback_entry;/"
  "tb_report|trs_report.sv|s/assign send = (count != '0) \&\& !skid_valid;/assign send = (count != '0);/"
  "tb_coef|trs_coef.sv|s/assign commit = commit_waiting \&\& stream_idle \&\& !mem_wen;/assign commit = commit_waiting \&\& !mem_wen;/"
  "tb_coef|trs_coef.sv|s/assign issue = reading \&\& (occupancy <= 3'd1);/assign issue = reading \&\& (occupancy <= 3'd2);/"
)

index=0
for mutant in "${mutants[@]}"; do
  index=$((index + 1))
  IFS='|' read -r bench file edit <<< "$mutant"
  folder=$work/mutant$index
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"
  sed -i "$edit" "$folder/rtl/$file"
  if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    echo "FAIL mutant $index ($bench, $file): the edit matched nothing"
    failed=$((failed + 1))
    continue
  fi
  if ! build "$bench" "$folder" "$folder/rtl"; then
    echo "FAIL mutant $index ($bench, $file): build, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi
  if timeout 600 "$folder/obj_dir/sim" +verilator+seed+1 > "$folder/run.log" 2>&1 && grep -q "^$bench PASSED" "$folder/run.log"; then
    echo "FAIL mutant $index ($bench, $file: $edit) survived"
    failed=$((failed + 1))
  else
    echo "pass mutant $index ($bench, $file) rejected: $(grep -m1 -E 'ERROR|Error|FAILED' "$folder/run.log" | cut -c1-100)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
