#!/usr/bin/env bash
set -uo pipefail

db=${DB:-build/quartz_vsb/7_final.odb}
listing=${LISTING:-build/quartz_vsb/6_eco_scan_chains.txt}
branches=${BRANCHES:-1}
work=${WORK:-build/tests/scan_chains_bad}
export SCAN_OUT_PORT=${SCAN_OUT_PORT:-scan_out}
mkdir -p "$work"
for file in "$db" "$listing"; do
  [ -r "$file" ] || { echo "FAIL: cannot read $file"; exit 2; }
done

# With branches, a lockup latch is moved off its branch buffer onto the band net above it, and put
# back. Chain 0 then takes the last 80 flops of chain 1, in the netlist and in the listing alike, so
# that only the balance is wrong.
cat > "$work/spoil.tcl" <<TCL
source flow/checks.tcl
source flow/scan_chains.tcl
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

check_scan_chains $listing 16 10 $branches

if {$branches} {
  set latch [\$block findInst scan_lockup_8_0]
  if {\$latch eq "NULL"} {
    error "no lockup latch scan_lockup_8_0"
  }
  set clock_pin [\$latch findITerm CLK]
  set branch_net [\$clock_pin getNet]
  foreach iterm [\$branch_net getITerms] {
    if {[\$iterm isOutputSignal]} {
      set upstream [[[\$iterm getInst] findITerm A] getNet]
    }
  }
  \$clock_pin disconnect
  \$clock_pin connect \$upstream
  expect_failure "lockup latch off its branch" {check_scan_chains $listing 16 10 1}
  \$clock_pin disconnect
  \$clock_pin connect \$branch_net
}

proc feed {port_name} {
  set net [[[ord::get_db_block] findBTerm \$port_name] getNet]
  set feed [[ord::get_db_block] findBTerm \$port_name]
  while {1} {
    set driver ""
    foreach iterm [\$net getITerms] {
      if {[\$iterm isOutputSignal]} {
        set driver [\$iterm getInst]
      }
    }
    if {\$driver eq "" || ![string match BUFx* [[\$driver getMaster] getName]]} {
      return \$feed
    }
    set feed [\$driver findITerm A]
    set net [\$feed getNet]
  }
}
set chains [read_chain_listing $listing]
lassign [dict get \$chains 0] in0 out0 first
lassign [dict get \$chains 1] in1 out1 second
set moved [lrange \$second end-79 end]
set kept [lrange \$second 0 end-80]
if {[lsearch -index 0 [concat [lrange \$first end-1 end] \$moved [lrange \$kept end end]] lockup] >= 0} {
  error "chains 0 and 1 have lockup latches where the spoil cuts them"
}
set last0 [find_instance [lindex \$first end 1]]
set first_moved [find_instance [lindex \$moved 0 1]]
set last_kept [find_instance [lindex \$kept end 1]]
set last1 [find_instance [lindex \$moved end 1]]
set feed0 [feed \$out0]
set feed1 [feed \$out1]
set si [shift_input \$first_moved]
\$si disconnect
\$si connect [[\$last0 findITerm QN] getNet]
\$feed1 disconnect
\$feed1 connect [[\$last_kept findITerm QN] getNet]
\$feed0 disconnect
\$feed0 connect [[\$last1 findITerm QN] getNet]
dict set chains 0 [list \$in0 \$out0 [concat \$first \$moved]]
dict set chains 1 [list \$in1 \$out1 \$kept]
write_chain_listing $work/spoiled_chains.txt \$chains
expect_failure "chain 0 with 80 flops of chain 1" {check_scan_chains $work/spoiled_chains.txt 16 10 $branches}

puts "CHECK TEST: \$failures bad inputs passed"
exit [expr {\$failures > 0}]
TCL
openroad -exit -no_init -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1
status=$?
grep -E "^(CHECK TEST|SCAN):" "$work/spoil.log"
if [ "$status" -eq 0 ] && grep -q "CHECK TEST: chain 0 with 80 flops of chain 1 caught (1 scan chain faults)" "$work/spoil.log" \
    && grep -q "^SCAN: chains of [0-9]* to [0-9]* flops differ by [0-9.]* %, over 10 %" "$work/spoil.log"; then
  echo "PASS: the chain check rejects chains out of balance"
else
  echo "FAIL: the chain check did not reject chains out of balance (exit $status)"
  exit 1
fi
if [ "$branches" = 1 ]; then
  if grep -q "CHECK TEST: lockup latch off its branch caught" "$work/spoil.log" \
      && grep -q "^SCAN: chain 8: scan_lockup_8_0 is not alone on a lockup branch buffer" "$work/spoil.log"; then
    echo "PASS: the chain check rejects a lockup latch off its branch"
  else
    echo "FAIL: the chain check did not reject a lockup latch off its branch"
    exit 1
  fi
fi
