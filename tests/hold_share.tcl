if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  puts "HOLD SHARE FAIL: DB is not set"
  exit 2
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/quartz_vsb_func.sdc"}]
foreach file [list $::env(DB) $sdc] {
  if {![file readable $file]} {
    puts "HOLD SHARE FAIL: cannot read $file"
    exit 2
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# DATABASE
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TYPICAL LIBERTY
# The timing arcs give the netlist's direction and the functional constraints give every register
# its clock, so one corner is enough.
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
read_sdc $sdc

# AREAS
# Hold buffers are the instances that repair_timing -hold made, named hold followed by a number.
# The standard-cell area takes in taps and ties and leaves out macros and fillers.
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $area
  }
}

proc clock_names {pin property} {
  return [lsort -unique [lmap clock [get_property $pin $property] {get_name $clock}]]
}

proc edges_of {pin direction} {
  set found {}
  set edges [[lindex [$pin vertices] 0] ${direction}_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend found [list [$edge role] [$edge from_pin] [$edge to_pin]]
  }
  $edges finish
  return $found
}

# CAPTURE
# From a driver pin forward through wires and combinational cells to the pins that carry a timing
# check. Each endpoint gives the clock that captures it in functional mode, or shift where it only
# takes scan data: an SI pin, a scan mux's B1, a lockup latch or a scan_out port. Macro inputs are
# counted apart, by the clock of their macro.
proc captures {driver} {
  upvar #0 capture_memo memo
  if {[dict exists $memo $driver]} {
    return [dict get $memo $driver]
  }
  dict set memo $driver {}
  set found {}
  foreach edge [edges_of $driver out] {
    lassign $edge role - load
    if {$role ne "wire"} {
      continue
    }
    set name [get_full_name $load]
    if {[$load is_top_level_port]} {
      if {[string match scan_out* $name]} {
        lappend found shift
      } else {
        lappend found {*}[output_clocks $load]
      }
      continue
    }
    set pin_name [get_property $load lib_pin_name]
    set cell_name [get_full_name [$load instance]]
    if {($pin_name eq "B1" && [string match *_scan_mux $cell_name]) || $pin_name eq "SI" ||
        [string match scan_lockup_* $cell_name]} {
      lappend found shift
      continue
    }
    set macro [[[sta::sta_to_db_inst [$load instance]] getMaster] isBlock]
    foreach load_edge [edges_of $load in] {
      lassign $load_edge load_role clock_pin
      if {$load_role in {setup hold recovery removal}} {
        set clocks [clock_names $clock_pin clocks]
        if {$macro} {
          set clocks [lmap clock $clocks {string cat $clock " macro pins"}]
        }
        lappend found {*}[expr {[llength $clocks] ? $clocks : "unclocked"}]
      }
    }
    foreach load_edge [edges_of $load out] {
      lassign $load_edge load_role - output
      if {$load_role eq "combinational"} {
        lappend found {*}[captures $output]
      }
    }
  }
  set found [lsort -unique $found]
  dict set memo $driver $found
  return $found
}

# Output ports are captured by the clock of their output delay.
proc output_clocks {port} {
  set clocks {}
  foreach path_end [find_timing_paths -to $port -path_delay min -group_path_count 4 -endpoint_path_count 4] {
    if {[$path_end target_clk] ne "NULL"} {
      lappend clocks [get_name [$path_end target_clk]]
    }
  }
  return [expr {[llength $clocks] ? [lsort -unique $clocks] : "unclocked"}]
}

# LAUNCH
# From a pin back through wires and combinational cells to the registers, macros and ports that
# launch into it, each with its functional clock. Ties, and ports that only the tester drives,
# launch nothing in functional mode.
proc launches {pin} {
  upvar #0 launch_memo memo
  if {[dict exists $memo $pin]} {
    return [dict get $memo $pin]
  }
  dict set memo $pin {}
  set found {}
  foreach edge [edges_of $pin in] {
    lassign $edge role from
    switch -- $role {
      wire {
        if {[$from is_top_level_port]} {
          lappend found {*}[clock_names $from clock_domains]
        } else {
          lappend found {*}[launches $from]
        }
      }
      "Reg Clk to Q" - "Latch En to Q" {
        lappend found {*}[clock_names $from clocks]
      }
      combinational {
        lappend found {*}[launches $from]
      }
    }
  }
  set found [lsort -unique $found]
  dict set memo $pin $found
  return $found
}

# ATTRIBUTION
# A buffer that serves several pairs, or a pair and scan shift, is counted whole in each of them
# and once in the total. A buffer with no functional clock launching into it can only have been
# needed in shift.
interp recursionlimit {} 100000
set capture_memo {}
set launch_memo {}
set rows {}
set unattributed {}
dict for {name area} $hold_buffers {
  set cell [get_cells $name]
  set launched {}
  set captured {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend launched {*}[launches $pin]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend captured {*}[captures $pin]
  }
  set launched [lsort -unique $launched]
  set captured [lsort -unique $captured]
  if {![llength $captured]} {
    lappend unattributed $name
    continue
  }
  set labels {}
  foreach capture $captured {
    if {$capture eq "shift" || ![llength $launched]} {
      lappend labels "scan shift"
      continue
    }
    foreach launch $launched {
      lappend labels "$launch -> $capture"
    }
  }
  foreach label [lsort -unique $labels] {
    dict update rows $label row {
      lassign [expr {[info exists row] ? $row : {0 0.0}}] count total
      set row [list [incr count] [expr {$total + $area}]]
    }
  }
}

# REPORT
set hold_area [tcl::mathop::+ 0.0 {*}[dict values $hold_buffers]]
puts [format "HOLD SHARE: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area (taps included, macros and fillers not)" \
  [dict size $hold_buffers] $hold_area $cell_area]
puts [format "%-34s %8s %10s %8s" pair buffers um2 %]
set failed 0
foreach label [lsort [dict keys $rows]] {
  lassign [dict get $rows $label] count area
  set share [expr {100.0 * $area / $cell_area}]
  puts [format "%-34s %8d %10.1f %8.2f" $label $count $area $share]
  if {$share >= 10} {
    puts [format "HOLD SHARE FAIL: %s hold buffers take %.2f %% of the standard-cell area" $label $share]
    set failed 1
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-34s %8d %10.1f %8.2f" total [dict size $hold_buffers] $hold_area $share]
if {$share >= 10} {
  puts [format "HOLD SHARE FAIL: hold buffers take %.2f %% of the standard-cell area" $share]
  set failed 1
}
# RESPIN TARGETS
# Where given, the shift share, the total share and the area of the largest functional pair are held
# to targets of their own, inside the 10 % limit.
set targets {HOLD_TARGET_SHIFT_PCT HOLD_TARGET_TOTAL_PCT HOLD_TARGET_PAIR_UM2}
if {[info exists ::env(HOLD_TARGET_SHIFT_PCT)]} {
  foreach name $targets {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      puts "HOLD SHARE FAIL: target $name is not set to a number"
      exit 2
    }
  }
  set shift_share 0.0
  if {[dict exists $rows "scan shift"]} {
    set shift_share [expr {100.0 * [lindex [dict get $rows "scan shift"] 1] / $cell_area}]
  }
  set largest_pair ""
  set largest_area 0.0
  dict for {label row} $rows {
    if {$label ne "scan shift" && [lindex $row 1] > $largest_area} {
      set largest_pair $label
      set largest_area [lindex $row 1]
    }
  }
  foreach {figure value target unit} [list "shift share" $shift_share $::env(HOLD_TARGET_SHIFT_PCT) % \
      "total share" $share $::env(HOLD_TARGET_TOTAL_PCT) % "largest pair ($largest_pair)" $largest_area \
      $::env(HOLD_TARGET_PAIR_UM2) um2] {
    if {$value > $target} {
      puts [format "HOLD SHARE FAIL: target missed, %s %.2f %s over %s %s" $figure $value $unit $target $unit]
      set failed 1
    } else {
      puts [format "HOLD TARGET: %s %.2f %s, target %s %s" $figure $value $unit $target $unit]
    }
  }
}
if {![dict size $hold_buffers]} {
  puts "HOLD SHARE FAIL: no instance named hold<number>, so the database is before hold repair or its buffers are named otherwise"
  set failed 1
}
foreach name [lrange $unattributed 0 19] {
  puts "HOLD SHARE: $name reaches no endpoint"
}
if {[llength $unattributed]} {
  puts "HOLD SHARE FAIL: [llength $unattributed] hold buffers reach no endpoint"
  set failed 1
}
if {!$failed} {
  puts [format "HOLD SHARE PASS: %.2f %% in total, every pair and shift under 10 %%" $share]
}
exit $failed
