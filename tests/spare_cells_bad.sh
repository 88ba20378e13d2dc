#!/usr/bin/env bash
set -uo pipefail

db=${DB:-build/quartz_vsb/7_final.odb}
listing=${LISTING:-build/quartz_vsb/4_spare_cells.txt}
work=${WORK:-build/tests/spare_cells_bad}
mkdir -p "$work"
for file in "$db" "$listing"; do
  [ -r "$file" ] || { echo "FAIL: cannot read $file"; exit 2; }
done
# The listing is copied, so that the list of used spares is written beside the copy alone.
rm -f "$work"/spare_cells*.txt
cp "$listing" "$work/spare_cells.txt"
listing=$work/spare_cells.txt

# The check passes the database as built. A spare NAND2 is then resized as a repair would, and put
# back. One of its inputs is taken off the tie, which fails until the gate is named as taken into
# the logic. A spare flop is then removed.
cat > "$work/spoil.tcl" <<TCL
source flow/checks.tcl
read_db $db
set block [ord::get_db_block]
set failures 0
proc expect_failure {label script} {
  global failures
  if {[catch {uplevel 1 \$script} message]} {
    puts "CHECK TEST: \$label caught (\$message)"
  } else {
    puts "CHECK TEST: \$label passed a bad input"
    incr failures
  }
}

check_spares $listing

set gate ""
set flop ""
foreach inst [\$block getInsts] {
  if {\$gate eq "" && [string match spare_*_nand2x1_* [\$inst getName]]} {
    set gate \$inst
  }
  if {\$flop eq "" && [string match spare_*_sdfhx1_* [\$inst getName]]} {
    set flop \$inst
  }
}
set small [\$gate getMaster]
\$gate setDoNotTouch 0
\$gate swapMaster [[ord::get_db] findMaster [string map {NAND2x1_ NAND2x2_} [\$small getName]]]
expect_failure "resized spare gate" {check_spares $listing}
\$gate swapMaster \$small
\$gate setDoNotTouch 1
check_spares $listing

[[\$flop findITerm D] getNet] setDoNotTouch 0
set input [lindex [lmap iterm [\$gate getITerms] {expr {[\$iterm isInputSignal] ? \$iterm : [continue]}}] 0]
set tie [\$input getNet]
\$gate setDoNotTouch 0
\$tie setDoNotTouch 0
\$input disconnect
expect_failure "untied spare gate" {check_spares $listing}
set used [open [file rootname $listing]_used.txt w]
puts \$used [\$gate getName]
close \$used
check_spares $listing
file delete [file rootname $listing]_used.txt

odb::dbInst_destroy \$flop
expect_failure "removed spare flop" {check_spares $listing}
puts "CHECK TEST: \$failures bad inputs passed"
exit [expr {\$failures > 0}]
TCL
openroad -exit -no_init -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1
status=$?
grep -E "^(CHECK TEST|SPARE):" "$work/spoil.log"
if [ "$status" -eq 0 ] && grep -q "CHECK TEST: resized spare gate caught" "$work/spoil.log" \
    && grep -q "^SPARE: spare_[a-z]*_[0-9]*_nand2x1_[0-9]* is NAND2x2_ASAP7_75t_[A-Z]*, placed as NAND2x1" "$work/spoil.log" \
    && grep -q "CHECK TEST: untied spare gate caught" "$work/spoil.log" \
    && grep -q "^SPARE: 551 spare cells as placed, 1 of them taken into the logic" "$work/spoil.log" \
    && grep -q "CHECK TEST: removed spare flop caught" "$work/spoil.log" \
    && grep -q "^SPARE: spare_[a-z]*_[0-9]*_sdfhx1_[0-9]* was removed" "$work/spoil.log"; then
  echo "PASS: the spare cell check rejects a resized spare gate, an untied one and a removed spare flop, and passes a spare named as used"
else
  echo "FAIL: the spare cell check missed a resized spare gate or a removed spare flop (exit $status)"
  exit 1
fi
