foreach name {DB MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TT HOLD FAIL: $name is not set"
    exit 2
  }
}
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/quartz_vsb_$mode.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DB) $sdc $spef] {
  if {![file readable $file]} {
    puts "TT HOLD FAIL: cannot read $file"
    exit 2
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# DATABASE
read_db $::env(DB)
set block [ord::get_db_block]

# TYPICAL LIBERTY
# Only the flavours that the database uses are read. The macros have a typical view alone.
set flavours {}
set macros {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $tag] 1
  } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
    lappend macros $master
  }
}
foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] end]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# CONSTRAINTS AND PARASITICS
# Without extracted parasitics the clocks stay ideal and wires are estimated from placement. With
# them, the SPEF is read first, as sign-off reads it, because each port delay counts from the
# register nearest the mean clock arrival when the SDC is read, and again after the SDC's loads.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_spef $spef
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# UNCLOCKED REGISTERS
# A register is clocked when its active edge arrives at its clock pin. A clock gate whose SE is held
# at 1 passes the falling edge alone, so a gated flop keeps a fall arrival but loses its rise.
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
# Every clock pin of a macro counts, the write clocks of the register files included.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    set clocks [lmap lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "is_clock"] {
      get_property $lib_pin name
    }]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clocks} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
}
set clock_pins [dict values $clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_[active_edge $pin]]
  if {![string is double -strict $arrival] || $arrival < -1e20} {
    lappend unclocked [get_full_name $pin]
  }
}

# HOLD
set worst [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd min]
set violators [sta::endpoint_violation_count min]
puts [format "TT HOLD %s: %d clock pins, %d unclocked" $mode [llength $clock_pins] [llength $unclocked]]
puts [format "TT HOLD %s: worst hold slack %.1f ps, total negative %.1f ps, %d endpoints below zero" $mode \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $violators]
foreach pin [lrange $unclocked 0 19] {
  puts "TT HOLD $mode: unclocked $pin"
}
if {[llength $unclocked] > 20} {
  puts "TT HOLD $mode: [expr {[llength $unclocked] - 20}] more unclocked"
}
report_checks -path_delay min -group_path_count 5 -format end

set failed 0
if {[llength $unclocked]} {
  puts "TT HOLD FAIL: $mode leaves [llength $unclocked] register clock pins unclocked"
  set failed 1
}
if {$spef ne "" && $worst < 0} {
  puts "TT HOLD FAIL: $mode misses hold at TT"
  set failed 1
}
if {$spef eq ""} {
  puts "TT HOLD $mode: ideal clocks before the tree, so hold is reported and not judged"
}
if {!$failed} {
  puts "TT HOLD PASS: $mode"
}
exit $failed
