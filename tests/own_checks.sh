#!/usr/bin/env bash
set -uo pipefail

export DB=${DB:-build/quartz_vsb/7_final.odb}
export SPEF=${SPEF-build/quartz_vsb/7_final.spef}
logs=${LOGS:-build/own_checks}
jobs=${JOBS:-3}
limit=${LIMIT:-1800}
mkdir -p "$logs"
rm -f "$logs"/*.status

# Each check runs in its own session under a time limit, with its log in LOGS/NAME.log. A check
# that times out or cannot start counts as failed.
check() {
  local name=$1
  shift
  timeout --kill-after=30 "$limit" env "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
}

names=()
run() {
  names+=("$1")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check "$@" &
}

openroad="openroad -exit -no_init -no_splash -threads 1"
for mode in func shift; do
  for corner in SS TT FF; do
    run "clock_tree_${mode}_$corner" MODE=$mode CORNER=$corner $openroad tests/clock_tree.tcl
  done
  run "tt_hold_$mode" MODE=$mode $openroad tests/tt_hold.tcl
done
run hold_share HOLD_TARGET_SHIFT_PCT=2.0 HOLD_TARGET_TOTAL_PCT=5.5 HOLD_TARGET_PAIR_UM2=53.1 $openroad tests/hold_share.tcl
run cell_shares $openroad tests/cell_shares.tcl
run scan_enable $openroad tests/scan_enable.tcl
wait

# SUMMARY
failed=0
for name in "${names[@]}"; do
  code=$(cat "$logs/$name.status" 2>/dev/null || echo none)
  # Without SPEF the TT hold script runs on ideal clocks and judges nothing.
  if [ "$code" = 0 ] && grep -q "not judged" "$logs/$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name: hold not judged without SPEF"
  elif [ "$code" = 0 ]; then
    echo "PASS $name: $(grep -m1 -E '^(CLOCK TREE|TT HOLD|HOLD SHARE|CELL SHARES|SCAN ENABLE) PASS' "$logs/$name.log")"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 -E 'FAIL:' "$logs/$name.log")
    [ "$code" = 124 ] && reason="timed out after $limit s"
    echo "FAIL $name: exit $code, ${reason:-no verdict in $logs/$name.log}"
  fi
done
echo "own checks on $DB: $failed failed"
[ "$failed" -eq 0 ]
