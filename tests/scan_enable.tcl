if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  puts "SCAN ENABLE FAIL: DB is not set"
  exit 2
}
if {![file readable $::env(DB)]} {
  puts "SCAN ENABLE FAIL: cannot read $::env(DB)"
  exit 2
}
read_db $::env(DB)
set block [ord::get_db_block]

# The hold false paths into SI in func, and into D of synchronizer first stages and held words in
# shift, rest on every scan flop's SE being scan_en itself: 0 in func, so SI is never captured, and
# 1 in shift, so D is never captured. SE must therefore reach the scan_en port through buffers and
# hold delay cells alone, with no inversion and no logic.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "SCAN ENABLE FAIL: no scan_en port"
  exit 2
}
set enable_net [$port getNet]

proc source_net {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUFx|HB[0-9]xp)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

set flops 0
set wrong {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || [source_net $net] ne $enable_net} {
    lappend wrong [$inst getName]
  }
}

puts "SCAN ENABLE: $flops scan flops in $::env(DB)"
foreach name [lrange $wrong 0 19] {
  puts "SCAN ENABLE: $name/SE is not scan_en through buffers"
}
if {!$flops} {
  puts "SCAN ENABLE FAIL: no scan flop"
  exit 1
}
if {[llength $wrong]} {
  puts "SCAN ENABLE FAIL: [llength $wrong] of $flops scan flops take SE from elsewhere"
  exit 1
}
puts "SCAN ENABLE PASS: all $flops scan flops take SE from scan_en through buffers"
exit 0
