#!/bin/bash
# usage: tests/unit/gates/run.sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/gates}
wrappers="trs_sram_256x64.sv trs_sram_256x32.sv trs_sram_128x64.sv trs_sram_32x46.sv trs_clock_gate.sv"
passed=0
failed=0
rm -rf "$build"
mkdir -p "$build"

record() {
  if [ "$2" -eq 0 ]; then
    echo "pass: $1"
    passed=$((passed + 1))
  else
    echo "FAIL: $1"
    failed=$((failed + 1))
  fi
}

if ! command -v verilator > /dev/null; then
  record "verilator not found" 1
  echo "gates: $passed passed, $failed failed"
  exit 1
fi

# $1 folder with the four wrappers; the bench runs from $1/obj/sim
build_bench() {
  local sources=()
  for name in $wrappers; do
    sources+=("$1/$name")
  done
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DTRS_C0 \
    --top-module tb_gates -Mdir "$1/obj" -o sim "${sources[@]}" sim/macros/*.sv \
    sim/cells/ICGx8DC_ASAP7_75t_L.sv sim/cells/ICGx4_ASAP7_75t_R.sv "$here"/gate_check_ram.sv \
    "$here"/gate_check_regfile.sv "$here"/gate_check_register.sv \
    "$here"/tb_gates.sv > "$1/build.log" 2>&1
}

run_bench() {
  timeout 60 "$1/obj/sim" +verilator+seed+1 > "$1/run.log" 2>&1
}

# broken copies: wrapper, edit, the error that must name it
broken=(
  "trs_sram_256x64.sv|s/\.ENA  (ce),/.ENA  (1'b1),/|ERROR closed: 256x64"
  "trs_sram_256x64.sv|s/\.clk     (ram_clk),/.clk     (clk),/|ERROR closed: 256x64"
  "trs_sram_32x46.sv|/u_write_gate/,/);/s/\.SE   (test_enable)/.SE   ()/|ERROR shift: 32x46 write"
  "trs_sram_128x64.sv|/u_read_gate/,/);/s/\.ENA  (ren)/.ENA  (wen)/|ERROR closed: 128x64 read"
  "trs_sram_256x32.sv|s/\.ce_in   (ce),/.ce_in   (1'b1),/|ERROR hold: 256x32"
  "trs_sram_256x64.sv|s/\.SE   (test_enable),/.SE   (1'b1),/|ERROR closed: 256x64"
  "trs_sram_128x64.sv|/u_write_gate/,/);/s/\.CLK  (clk),/.CLK  (!clk),/|ERROR edge: 128x64 write"
  "trs_clock_gate.sv|s/\.CLK  (clk),/.CLK  (!clk),/|ERROR edge: register gate"
  "trs_clock_gate.sv|s/\.SE   (test_enable),/.SE   (1'b1),/|ERROR closed: register gate"
)

# wrappers as written, then the broken copies, two builds at a time
mkdir -p "$build/rtl"
for name in $wrappers; do
  cp "rtl/$name" "$build/rtl/"
done
folders=("$build/rtl")

index=0
for entry in "${broken[@]}"; do
  index=$((index + 1))
  IFS='|' read -r file edit expected <<< "$entry"
  folder=$build/broken$index
  mkdir -p "$folder"
  for name in $wrappers; do
    cp "rtl/$name" "$folder/"
  done
  sed -i -e "$edit" "$folder/$file"
  folders+=("$folder")
done

for ((i = 0; i < ${#folders[@]}; i += 2)); do
  pids=()
  for folder in "${folders[@]:i:2}"; do
    build_bench "$folder" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
done

# wrappers as written
if [ ! -x "$build/rtl/obj/sim" ]; then
  record "bench build, see $build/rtl/build.log" 1
else
  run_bench "$build/rtl"
  status=$?
  for size in 256x64 256x32 128x64 32x46 "register gate"; do
    line=$(grep -m1 -E "^(pass|FAIL) $size:" "$build/rtl/run.log")
    echo "${line:-$size: no result}"
    [ "${line%% *}" = "pass" ]
    record "$size gated as its enables ask (log $build/rtl/run.log)" $?
  done
  [ $status -eq 0 ] && grep -q '^tb_gates PASSED' "$build/rtl/run.log"
  record "bench finished (log $build/rtl/run.log)" $?
fi

# each broken copy must fail on its own error
index=0
for entry in "${broken[@]}"; do
  index=$((index + 1))
  IFS='|' read -r file edit expected <<< "$entry"
  folder=$build/broken$index
  if cmp -s "rtl/$file" "$folder/$file"; then
    record "broken copy $index: the edit matched nothing in $file" 1
    continue
  fi
  if [ ! -x "$folder/obj/sim" ]; then
    record "broken copy $index: build, see $folder/build.log" 1
    continue
  fi
  run_bench "$folder"
  grep -q "^tb_gates FAILED" "$folder/run.log" && grep -q "^$expected" "$folder/run.log"
  status=$?
  record "must fail on $file with '$edit': $(grep -m1 "^$expected" "$folder/run.log" | cut -c1-70)" $status
done

echo "gates: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
