#!/usr/bin/env bash
set -uo pipefail

source_db=${SOURCE_DB:-build/quartz_vsb/3_scan.odb}
work=${WORK:-build/tests/cell_shares_slvt_heavy}
mkdir -p "$work"

# BAD INPUT
# A copy of the database with every third logic cell on its SLVT twin, a third of the cells
# against the 25% allowed.
cat > "$work/swap.tcl" <<TCL
read_db $source_db
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master isBlock] || [\$master getType] ne "CORE" || [incr index] % 3} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]\$} [\$master getName] _ASAP7_75t_SL]]
  if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
    incr swapped
  }
}
puts "SWAP: \$swapped cells on SLVT"
write_db $work/slvt_heavy.odb
TCL
openroad -exit -no_init -no_splash "$work/swap.tcl" > "$work/swap.log" 2>&1 || { tail -n 20 "$work/swap.log"; exit 1; }
grep "SWAP:" "$work/swap.log"

# CHECK
DB=$work/slvt_heavy.odb STARTING=$source_db openroad -exit -no_init -no_splash tests/cell_shares.tcl > "$work/check.log" 2>&1
status=$?
grep "CELL SHARES" "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "CELL SHARES FAIL: SLVT is [0-9.]* % of the standard cells, over 25 %" "$work/check.log"; then
  echo "PASS: the cell share script rejects a database with a third of its cells on SLVT"
  exit 0
fi
echo "FAIL: the cell share script accepted a database with a third of its cells on SLVT (exit $status)"
exit 1
