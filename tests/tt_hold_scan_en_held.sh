#!/usr/bin/env bash
set -uo pipefail

placed=${PLACED:-build/quartz_vsb/4_place.odb}
work=build/tests/tt_hold_scan_en_held
mkdir -p "$work"

# BAD INPUT
# The shift constraints with scan_en held at 1, which stops every clock gate in OpenSTA.
cat > "$work/shift.sdc" <<SDC
source constraints/quartz_vsb_shift.sdc
set_case_analysis 1 [get_ports scan_en]
SDC

# CHECK
DB=$placed MODE=shift SDC=$work/shift.sdc openroad -exit -no_init -no_splash tests/tt_hold.tcl > "$work/check.log" 2>&1
status=$?
grep "TT HOLD" "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "TT HOLD FAIL: shift leaves [0-9]* register clock pins unclocked" "$work/check.log"; then
  echo "PASS: the TT hold script rejects shift constraints that stop the clock gates"
  exit 0
fi
echo "FAIL: the TT hold script accepted shift constraints that stop the clock gates (exit $status)"
exit 1
