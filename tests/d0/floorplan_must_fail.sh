#!/usr/bin/env bash
# The floorplan check of revision D0 on two bad copies of D0's layout settings, each laid out
# through placement in a folder of its own: a core of 500 rows (29,115 um2 of die, over the
# 29,000 um2 goal) and a final utilization bar of 90 %. Each run must fail, on its own item.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/d0_floorplan_mustfail}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

status=0
run() {
  local name=$1 item=$2
  shift 2
  local settings=$out/$name.mk
  cp d0/floorplan.mk "$settings"
  for edit in "$@"; do
    sed -i "$edit" "$settings"
  done
  if cmp -s d0/floorplan.mk "$settings"; then
    echo "$name: the edits changed nothing"
    status=1
    return
  fi
  if make --no-print-directory check-floorplan-d0 D0="$out/$name" D0_SETTINGS="$settings" THREADS="${THREADS:-4}" \
      > "$out/$name.log" 2>&1; then
    echo "$name: the floorplan check passed on a bad copy"
    status=1
  elif grep -qE "^$item +FAIL" "$out/$name.log"; then
    echo "$name: failed as it must ($(grep -E "^$item +FAIL" "$out/$name.log" | head -1))"
  else
    echo "$name: failed, but not on '$item' (see $out/$name.log)"
    status=1
  fi
}

# 500 rows at 3:2: core 202.50 x 135.00 um, die 208.98 x 139.32 um
run rows_500 outline 's/^D0_CORE_WIDTH = .*/D0_CORE_WIDTH = 202.50/' 's/^D0_CORE_HEIGHT = .*/D0_CORE_HEIGHT = 135.00/'
run bar_90 bar 's/^D0_FINAL_UTILIZATION = .*/D0_FINAL_UTILIZATION = 90/'
exit $status
