#!/bin/bash
# usage: tests/unit/ranges/run.sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

build=build/ranges
passed=0
failed=0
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

for tool in sby yosys yosys-abc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    record "$tool not found" 1
    echo "$passed passed, $failed failed"
    exit 1
  fi
done

# $1 sby file, $2 task, $3 folder; one engine, so one thread
run_sby() {
  rm -rf "$3"
  (cd "$(dirname "$1")" && timeout 1200 sby -f -d "$root/$3" "$(basename "$1")" "$2") > "$3.log" 2>&1
  local verdict
  local seconds
  verdict=$(grep -m1 -o 'DONE ([A-Z]*' "$3.log" | sed 's/DONE (//')
  seconds=$(grep -m1 -o 'Elapsed clock time.*([0-9]*)' "$3.log" | sed 's/.*(\([0-9]*\))/\1 s/')
  echo "${verdict:-UNDECIDED} ${seconds:-no time}"
}

# proofs and reach runs; anything but PASS fails
for job in chol_ranges:row chol_ranges:tap corr_ranges:pair \
           corr_ranges:valid corr_ranges:written corr_ranges:needed corr_ranges:stored \
           chol_ranges:idle cov_rules:rule \
           chol_ranges:row_reach chol_ranges:tap_reach corr_ranges:pair_reach \
           corr_ranges:valid_reach corr_ranges:written_reach corr_ranges:needed_reach \
           corr_ranges:stored_reach cov_rules:rule_reach; do
  file=${job%%:*}
  task=${job##*:}
  result=$(run_sby "tests/unit/ranges/$file.sby" "$task" "$build/$task")
  echo "$task: $result"
  [ "${result%% *}" = "PASS" ]
  record "$task (log $build/$task.log)" $?
done

# negative runs, each of which must fail on its own assertion
mkdir -p "$build/broken"

# weakened assumptions: matrix start while taps are sent, solver idle free
result=$(run_sby tests/unit/ranges/chol_ranges.sby tap_free_mat_go "$build/tap_free_mat_go")
echo "tap_free_mat_go: $result"
[ "${result%% *}" = "FAIL" ] && grep -q 'failed assertion .*tap_index' "$build/tap_free_mat_go.log"
record "tap index fails with mat_go free (log $build/tap_free_mat_go.log)" $?

result=$(run_sby tests/unit/ranges/cov_rules.sby rule_free_idle "$build/rule_free_idle")
echo "rule_free_idle: $result"
[ "${result%% *}" = "FAIL" ] && grep -q 'failed assertion .*builder_rule' "$build/rule_free_idle.log"
record "builder rule fails with chol_idle free (log $build/rule_free_idle.log)" $?

# $1 file under rtl/ or of a checker, $2 sed expression, $3 sby file, $4 task
run_broken() {
  local copy="$build/broken/$4"
  local name
  name=$(basename "$1")
  mkdir -p "$copy"
  sed -e "$2" "$1" > "$copy/$name"
  if cmp -s "$1" "$copy/$name"; then
    echo "$4_broken: the edit did not apply to $1"
    return 1
  fi
  sed -e "s#^\(\.\./\.\./\.\./rtl/\)\{0,1\}$name\$#$root/$copy/$name#" \
      -e "s#^\.\./\.\./\.\./#$root/#" \
      -e "s#^\([a-z_]*\.sv\)\$#$root/tests/unit/ranges/\1#" \
      "tests/unit/ranges/$3" > "$copy/$3"
  result=$(run_sby "$copy/$3" "$4" "$build/$4_broken")
  echo "$4_broken: $result"
  [ "${result%% *}" = "FAIL" ]
}

# a broken copy must fail on its own assertion
# $1 file, $2 sed edit, $3 task file, $4 task, $5 assertion, $6 what the copy does
must_fail() {
  run_broken "$1" "$2" "$3" "$4" && grep -q "failed assertion .*$5" "$build/$4_broken.log"
  record "$6 (log $build/$4_broken.log)" $?
}

# row register indexed by the job's row instead of its term
must_fail rtl/trs_chol_issue.sv "s/slot_b_index <= first ? current_row : term_index;/slot_b_index <= current_row;/" chol_ranges.sby row row_index \
  "row index fails on a copy that reads the row register by row"

# third pair taken as pair 6
must_fail rtl/trs_corr.sv "s/return 5;/return 6;/" corr_ranges.sby pair class_index_3 \
  "class index fails on a copy with pair 6 for distance 3"

# pair 0 taken as pair -1 for distance 1 at position 1
must_fail rtl/trs_corr.sv "s/return int'(pos) - 1;/return int'(pos) - 2;/" corr_ranges.sby valid valid_index_1 \
  "valid index fails on a copy with pair -1 for distance 1"

# the index of written is an expression of the loop, so the checker's own copy
# of the loop's guard is widened by one distance instead
must_fail tests/unit/ranges/corr_ranges.sv "s/if (start \&\& 1 <= int'(position))/if (start \&\& 0 <= int'(position))/" corr_ranges.sby written written_index_1 \
  "written index fails with distance 1 taken at position 0"

# position 3 writes its own slot instead of slot 0
must_fail rtl/trs_corr.sv "s/assign write_slot = (position == 2'd3) ? 2'd0 : position;/assign write_slot = position;/" corr_ranges.sby needed needed_index \
  "needed index fails on a copy that writes slot 3"

# time operations issued whether or not their pair is enabled
must_fail rtl/trs_corr_lane.sv "s/ \&\& time_enable\[slot_step(s)\];/;/" corr_ranges.sby stored stored_index \
  "stored index fails on a copy that ignores time_enable"

# written vectors hold the solver busy
must_fail rtl/trs_chol_issue.sv "s/busy\[v\] = vec_state\[v\] != VEC_FREE \&\& vec_state\[v\] != VEC_HELD;/busy[v] = vec_state[v] != VEC_FREE;/" chol_ranges.sby idle idle_hold \
  "idle hold fails on a copy in which a written vector is busy"

# frequency matrix written without waiting for the solver
must_fail rtl/trs_cov.sv "s/B_FREQ_MATRIX: block_ready = chol_idle;/B_FREQ_MATRIX: block_ready = 1'b1;/" cov_rules.sby rule builder_rule \
  "builder rule fails on a copy that writes the frequency matrix at once"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
