#!/usr/bin/env bash
set -uo pipefail

placed=${PLACED:-build/quartz_vsb/4_place.odb}
work=${WORK:-build/tests/scan_enable_bad}
mkdir -p "$work"
rm -f "$work/spoiled.odb"

# BAD INPUT
# A copy of the placed database with one scan flop's SE taken through an inverter.
cat > "$work/spoil.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    set flop \$inst
    break
  }
}
set enable [\$flop findITerm SE]
set inverter [odb::dbInst_create \$block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spoil_inverter]
\$inverter setLocation {*}[\$flop getLocation]
\$inverter setPlacementStatus PLACED
set net [odb::dbNet_create \$block spoil_enable]
[\$inverter findITerm A] connect [\$enable getNet]
\$enable disconnect
\$enable connect \$net
[\$inverter findITerm Y] connect \$net
puts "SPOIL: [\$flop getName]"
write_db $work/spoiled.odb
TCL
openroad -exit -no_init -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || { tail -n 20 "$work/spoil.log"; exit 1; }
grep "SPOIL:" "$work/spoil.log"

# CHECK
DB=$work/spoiled.odb openroad -exit -no_init -no_splash tests/scan_enable.tcl > "$work/check.log" 2>&1
status=$?
grep "SCAN ENABLE" "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "SCAN ENABLE FAIL: 1 of [0-9]* scan flops take SE from elsewhere" "$work/check.log"; then
  echo "PASS: the scan enable check rejects a scan flop whose SE is inverted"
  exit 0
fi
echo "FAIL: the scan enable check accepted an inverted SE (exit $status)"
exit 1
