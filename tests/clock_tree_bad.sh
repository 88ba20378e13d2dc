#!/usr/bin/env bash
set -uo pipefail

tree_db=${TREE_DB:-build/quartz_vsb/5_cts.odb}
work=${WORK:-build/tests/clock_tree_bad}
mkdir -p "$work"
rm -f "$work/spoiled.odb"

# BAD INPUT
# A copy of the tree with six delay cells in front of one scan flop's clock pin and another scan
# flop's clock pin left open, read with the functional constraints and scan_clk defined, which
# reaches no register while test_mode is 0.
cat > "$work/spoil.tcl" <<TCL
read_db $tree_db
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set flops {}
foreach inst [\$block getInsts] {
  set clock_pin [\$inst findITerm CLK]
  if {[string match SDFH* [[\$inst getMaster] getName]] && [regexp {^[A-Za-z0-9_.\$]+\$} [\$inst getName]] &&
      \$clock_pin ne "NULL" && [\$clock_pin getNet] ne "NULL"} {
    lappend flops \$inst
  }
}
lassign [lsort -command {apply {{a b} {string compare [\$a getName] [\$b getName]}}} \$flops] late open
lassign [\$late getLocation] x y
set pin [\$late findITerm CLK]
for {set step 0} {\$step < 6} {incr step} {
  set buffer [odb::dbInst_create \$block \$delay spoil_delay_\$step]
  \$buffer setLocation \$x \$y
  \$buffer setPlacementStatus PLACED
  set net [odb::dbNet_create \$block spoil_delay_\$step]
  [\$buffer findITerm A] connect [\$pin getNet]
  \$pin disconnect
  \$pin connect \$net
  [\$buffer findITerm Y] connect \$net
}
[\$open findITerm CLK] disconnect
puts "SPOIL: late [\$late getName] open [\$open getName]"
write_db $work/spoiled.odb
TCL
openroad -exit -no_init -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || { tail -n 20 "$work/spoil.log"; exit 1; }
read -r late open < <(sed -n 's/^SPOIL: late \(\S*\) open \(\S*\)$/\1 \2/p' "$work/spoil.log")
cat > "$work/func_scan_clk.sdc" <<SDC
source constraints/quartz_vsb_func.sdc
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
SDC

# CHECKS
failed=0
DB=$work/spoiled.odb MODE=func CORNER=TT SDC=$work/func_scan_clk.sdc \
  openroad -exit -no_init -no_splash tests/clock_tree.tcl > "$work/spoiled.log" 2>&1
status=$?
grep "CLOCK TREE" "$work/spoiled.log"
late_clock=$(sed -n "s|^CLOCK TREE func TT: \([a-z_]*\) [0-9.]* ps at $late/CLK\$|\1|p" "$work/spoiled.log")
for expected in "CLOCK TREE FAIL: func TT ${late_clock:-none} skew [0-9.]* ps over 80 ps" \
  "CLOCK TREE func TT: unclocked $open/CLK" \
  "CLOCK TREE FAIL: func TT leaves 1 sinks without a clock arrival" \
  "CLOCK TREE FAIL: func TT scan_clk reaches no register or macro"; do
  if [ "$status" -ne 1 ] || ! grep -q "$expected" "$work/spoiled.log"; then
    echo "FAIL: the clock tree script missed: $expected (exit $status)"
    failed=1
  fi
done
DB=$tree_db MODE=func CORNER=TT SPEF=$work/missing.spef \
  openroad -exit -no_init -no_splash tests/clock_tree.tcl > "$work/missing_spef.log" 2>&1
status=$?
grep "CLOCK TREE" "$work/missing_spef.log"
if [ "$status" -ne 2 ] || ! grep -q "CLOCK TREE FAIL: cannot read $work/missing.spef" "$work/missing_spef.log"; then
  echo "FAIL: the clock tree script ran without the SPEF that it was given (exit $status)"
  failed=1
fi
if [ "$failed" -eq 0 ]; then
  echo "PASS: the clock tree script rejects a late sink, an open clock pin, a clock without sinks and a missing SPEF"
fi
exit $failed
