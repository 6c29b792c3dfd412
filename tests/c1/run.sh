#!/usr/bin/env bash
# C1's bench on C1's RTL and on faulty copies of it
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/c1_bench_mustfail}

rm -rf "$out"
mkdir -p "$out"

# each copy is a tree of its own with the copies where C1's design file names them
tree() {
  local name=$1
  mkdir -p "$out/$name/build/c1"
  cp -r "$root/rtl" "$root/tb" "$out/$name/build/c1/"
  for link in sim tests tools design_c1.json; do
    ln -s "$root/$link" "$out/$name/$link"
  done
  patch -s -p0 -d "$out/$name/build/c1" <"$root/eco/c1_bench.patch" || return 1
}

# a copy of the RTL patch with one edit, which must change it
faulty_patch() {
  local name=$1
  local edit=$2
  sed "$edit" "$root/eco/c1_rtl.patch" >"$out/$name/c1_rtl.patch"
  if cmp -s "$root/eco/c1_rtl.patch" "$out/$name/c1_rtl.patch"; then
    echo "$name: the edit matched nothing in the RTL patch"
    return 1
  fi
  patch -s -p0 -d "$out/$name/build/c1" <"$out/$name/c1_rtl.patch"
}

# name, the run that must fail, and the edit of the RTL patch (lane: of trs_corr_lane.sv after it)
faults=(
  "coef_held_never_set|holds|s/^+      coef_held <= 1'b1;/+      coef_held <= 1'b0;/"
  "coef_held_on_stalls|backpressure_seed-1|s/^+    end else if (commit_waiting [^)]*) begin/+    end else if (coef_valid \&\& !coef_ready) begin/"
  "report_held_never_set|holds|s/^+      report_held <= 1'b1;/+      report_held <= 1'b0;/"
  # cleared only while not 1, so it leaves X at power-on but outlives every later core reset
  "report_held_kept_by_core_reset|holds|s/^+      report_held <= 1'b0;/+      report_held <= report_held === 1'b1;/"
  "report_held_on_readbacks|holds|s/^+  assign queued_burst = .*/+  assign queued_burst = count != '0;/;s/^+  assign burst_word_held = .*/+  assign burst_word_held = queued_burst || rpt_valid || skid_valid;/"
  "lane0_ii_low_bit2_stuck_0|levels|lane"
)

status=0

# every run on the good copy
if tree good && patch -s -p0 -d "$out/good/build/c1" <"$root/eco/c1_rtl.patch"; then
  (cd "$out/good" && DESIGN=design_c1.json BENCH_OUT="$out/good/logs" tools/bench.sh) >"$out/good/bench.txt" 2>&1
  code=$?
  cat "$out/good/bench.txt"
  if [ $code -eq 0 ]; then
    echo "good copy: every run passes"
  else
    echo "good copy: a run failed"
    status=1
  fi
else
  echo "good copy: the patches do not apply"
  status=1
fi

for entry in "${faults[@]}"; do
  IFS='|' read -r name run edit <<<"$entry"
  if ! tree "$name"; then
    echo "$name: the bench patch does not apply"
    status=1
    continue
  fi
  if [ "$edit" = lane ]; then
    # mutant 9 of C0's draw, bit 2 of lane 0's ii_low stuck at 0. Lane 0's first slot is antenna 0
    patch -s -p0 -d "$out/$name/build/c1" <"$root/eco/c1_rtl.patch"
    lane=$out/$name/build/c1/rtl/trs_corr_lane.sv
    cp "$lane" "$lane.orig"
    sed -i "/ii_low <= xi \* \$signed({1'b0, yi\[5:0\]});/a\\      if (CODES[1:0] == 2'd0) ii_low[2] <= 1'b0;" "$lane"
    if cmp -s "$lane" "$lane.orig"; then
      echo "$name: the edit matched nothing in trs_corr_lane.sv"
      status=1
      continue
    fi
    rm "$lane.orig"
  elif ! faulty_patch "$name" "$edit"; then
    status=1
    continue
  fi
  (cd "$out/$name" && DESIGN=design_c1.json BENCH_OUT="$out/$name/logs" tools/bench.sh) >"$out/$name/bench.txt" 2>&1
  log=$out/$name/logs/test-$run.log
  if [ "$(tail -n 1 "$log" 2>/dev/null)" = "BENCH FAIL" ]; then
    echo "$name: fails as it must in $run: $(grep -m 1 '^ERROR' "$log" | cut -c1-160)"
  else
    echo "$name: run $run did not fail ($(tail -n 1 "$log" 2>/dev/null || echo 'no log'))"
    status=1
  fi
  grep '^FAIL' "$out/$name/bench.txt" | sed "s/^/$name: /"
done

if [ $status -eq 0 ]; then
  echo "C1 must-fail: PASS"
else
  echo "C1 must-fail: FAIL"
fi
exit $status
