#!/usr/bin/env bash
set -uo pipefail

placed=${PLACED:-build/quartz_vsb/4_place.odb}
work=${WORK:-build/tests/hold_share_bad}
mkdir -p "$work"
rm -f "$work/spoiled.odb"
failed=0

# BEFORE HOLD REPAIR
# The placed database has no hold buffer, which the script must not take for a zero share.
DB=$placed openroad -exit -no_init -no_splash tests/hold_share.tcl > "$work/placed.log" 2>&1
status=$?
grep "HOLD SHARE" "$work/placed.log"
if [ "$status" -ne 1 ] || ! grep -q "HOLD SHARE FAIL: no instance named hold<number>" "$work/placed.log"; then
  echo "FAIL: the hold share script passed a database without hold buffers (exit $status)"
  failed=1
fi

# BAD INPUT
# A copy with 2,000 large buffers named as hold buffers in front of scan inputs, about 11% of the
# standard-cell area, all of it scan shift, and one more whose output is left open.
cat > "$work/spoil.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set added 0
foreach inst [\$block getInsts] {
  set shift_input [\$inst findITerm SI]
  if {\$shift_input eq "NULL" || [\$shift_input getNet] eq "NULL" || \$added == 2000} {
    continue
  }
  set buffer [odb::dbInst_create \$block \$buffer_master hold[expr {900000 + \$added}]]
  \$buffer setLocation {*}[\$inst getLocation]
  \$buffer setPlacementStatus PLACED
  set net [odb::dbNet_create \$block spoil_shift_\$added]
  [\$buffer findITerm A] connect [\$shift_input getNet]
  \$shift_input disconnect
  \$shift_input connect \$net
  [\$buffer findITerm Y] connect \$net
  incr added
}
set open [odb::dbInst_create \$block \$buffer_master hold899999]
[\$open findITerm A] connect [[\$block findBTerm scan_en] getNet]
puts "SPOIL: \$added buffers at scan inputs"
write_db $work/spoiled.odb
TCL
openroad -exit -no_init -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || { tail -n 20 "$work/spoil.log"; exit 1; }
grep "SPOIL:" "$work/spoil.log"

# CHECK
DB=$work/spoiled.odb openroad -exit -no_init -no_splash tests/hold_share.tcl > "$work/spoiled.log" 2>&1
status=$?
grep -E "^(HOLD SHARE|scan shift|total)" "$work/spoiled.log"
for expected in "^scan shift  *2000 " \
  "HOLD SHARE FAIL: scan shift hold buffers take [0-9.]* % of the standard-cell area" \
  "HOLD SHARE FAIL: hold buffers take [0-9.]* % of the standard-cell area" \
  "HOLD SHARE FAIL: 1 hold buffers reach no endpoint"; do
  if [ "$status" -ne 1 ] || ! grep -q "$expected" "$work/spoiled.log"; then
    echo "FAIL: the hold share script missed: $expected (exit $status)"
    failed=1
  fi
done
# RESPIN TARGETS
# The same copy against the respin's targets: its shift share and total are over them.
DB=$work/spoiled.odb HOLD_TARGET_SHIFT_PCT=2.0 HOLD_TARGET_TOTAL_PCT=5.5 HOLD_TARGET_PAIR_UM2=53.1 \
  openroad -exit -no_init -no_splash tests/hold_share.tcl > "$work/targets.log" 2>&1
status=$?
grep -E "^HOLD (SHARE FAIL: target|TARGET)" "$work/targets.log"
for expected in "HOLD SHARE FAIL: target missed, shift share [0-9.]* % over 2.0 %" \
  "HOLD SHARE FAIL: target missed, total share [0-9.]* % over 5.5 %"; do
  if [ "$status" -ne 1 ] || ! grep -q "$expected" "$work/targets.log"; then
    echo "FAIL: the hold share script missed: $expected (exit $status)"
    failed=1
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "PASS: the hold share script rejects a database before hold repair, a scan shift share over 10%, an open hold buffer and shares over the respin's targets"
fi
exit $failed
