#!/usr/bin/env bash
set -uo pipefail

placed=${PLACED:-build/quartz_vsb/4_place.odb}
floorplan=${FLOORPLAN:-build/quartz_vsb/2_floorplan.odb}
work=build/tests/floorplan_rotated
mkdir -p "$work"

# BAD INPUT
# A copy of the placed database with its first macro turned R90.
cat > "$work/rotate.tcl" <<TCL
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus FIRM
    puts "turned [\$inst getName] to R90"
    break
  }
}
write_db $work/rotated.odb
TCL
if ! openroad -exit -no_init -no_splash "$work/rotate.tcl" > "$work/rotate.log" 2>&1; then
  tail -n 20 "$work/rotate.log"
  echo "FAIL: could not write the rotated copy of $placed"
  exit 1
fi

# CHECK
PLACED=$work/rotated.odb FLOORPLAN=$floorplan openroad -exit -no_init -no_splash tests/floorplan_check.tcl \
  > "$work/check.log" 2>&1
status=$?
grep "FLOORPLAN CHECK" "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "FLOORPLAN CHECK orientation: FAIL.*R90" "$work/check.log"; then
  echo "PASS: the floorplan check rejects a macro turned R90"
  exit 0
fi
echo "FAIL: the floorplan check did not reject a macro turned R90 (exit $status)"
exit 1
