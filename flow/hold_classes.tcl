source flow/checks.tcl
source flow/scan_chains.tcl

set results $::env(RESULTS)
set phase $::env(HOLD_PHASE)
read_db $::env(DB)
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fast [string tolower $::env(HOLD_CORNER)]

# SHIFT ENDPOINTS BY CLASS
# Each chain step is classed by the clock pins at its two ends: both on one leaf, on two leaves of
# one tap or clock gate, on leaves of two taps of one tree, into a lockup latch, out of a lockup
# latch onto the next tree, onto another tree without a latch, and the steps from scan_in and to
# scan_out.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc parent_of {inst} {
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
    return ""
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set classes {
  "one leaf"
  "one tap or gate, two leaves"
  "one tree, two taps"
  "into a lockup latch"
  "lockup latch to the next tree"
  "two trees, no latch"
  "scan_in port"
  "scan_out port"
}
set endpoints {}
dict for {chain entry} [read_chain_listing $::env(CHAINS)] {
  lassign $entry scan_in scan_out elements
  set previous ""
  foreach element [concat $elements [list [list port $scan_out]]] {
    lassign $element kind name
    if {$kind eq "port"} {
      lappend endpoints [list $name "scan_out port" port ""]
      break
    }
    set inst [find_instance $name]
    set pin [expr {$kind eq "lockup" ? [$inst findITerm D] : [shift_input $inst]}]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    # A scan mux's B1 is no endpoint, so its path is timed to the flop's D through it.
    set timed [expr {[$pin getInst] eq $inst ? "" : "[$inst getName]/D"}]
    if {$previous eq ""} {
      set class "scan_in port"
    } elseif {$kind eq "lockup"} {
      set class "into a lockup latch"
    } elseif {[string match scan_lockup_* [$previous getName]]} {
      set class "lockup latch to the next tree"
    } elseif {[leaf_of $previous] eq [leaf_of $inst]} {
      set class "one leaf"
    } elseif {[functional_clock $previous] ne [functional_clock $inst]} {
      set class "two trees, no latch"
    } elseif {[parent_of $previous] ne "" && [parent_of $previous] eq [parent_of $inst]} {
      set class "one tap or gate, two leaves"
    } else {
      set class "one tree, two taps"
    }
    lappend endpoints [list $pin_name $class pin $timed]
    set previous $inst
  }
}

# TREE PHASE
# Hold slack of every shift endpoint at the fast corner on the placement estimate, before any
# repair, written for the repaired phase to read. The functional pairs that take the most buffers
# are reported here too.
if {$phase eq "tree"} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_flow_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set file [open $::env(SLACKS) w]
  foreach endpoint $endpoints {
    lassign $endpoint name class kind timed
    if {$kind eq "port"} {
      set paths [find_timing_paths -path_delay min -to [get_ports $name] -corner $fast -group_path_count 1]
    } elseif {$timed ne ""} {
      set paths [find_timing_paths -path_delay min -through [get_pins $name] -to [get_pins $timed] -corner $fast \
        -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -to [get_pins $name] -corner $fast -group_path_count 1]
    }
    set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts $file [list $name $class $slack]
  }
  close $file

  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
  set file [open $::env(SLACKS).pairs w]
  foreach {launch capture macro} {vid_clk vid_clk 1 core_clk core_clk 1 fab_clk fab_clk 0 core_clk fab_clk 0
                                  fab_clk core_clk 0 vid_clk vid_clk 0} {
    set args [list -path_delay min -from [get_clocks $launch] -corner $fast -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1]
    if {$macro} {
      lappend args -to $macro_inputs
      set label "$launch -> $capture macro pins"
    } else {
      lappend args -to [get_clocks $capture]
      set label "$launch -> $capture"
    }
    set failing 0
    set worst ""
    foreach path [find_timing_paths {*}$args] {
      if {$macro && [get_name [$path target_clk]] ne $capture} {
        continue
      }
      if {!$macro && [[$path pin] is_top_level_port] == 0 &&
          [get_property [$path pin] lib_pin_name] in {SI B1}} {
        continue
      }
      set slack [sta::time_sta_ui [$path slack]]
      incr failing
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $file [list $label $failing [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  }
  close $file
  puts "HOLD CLASSES: [llength $endpoints] shift endpoints timed before repair"
  exit 0
}

# REPAIRED PHASE
# The hold buffers on each shift endpoint's path back to its chain predecessor, with the slack that
# the tree phase found before repair.
set before {}
set file [open $::env(SLACKS)]
while {[gets $file line] >= 0} {
  lassign $line name class slack
  dict set before $name $slack
}
close $file

proc hold_buffers_behind {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUFx|HB[0-9]xp)} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^hold\d+$} [$driver getName]]} {
      lappend buffers $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set rows {}
foreach class $classes {
  dict set rows $class {0 0 0 0.0 none 0 0}
}
foreach endpoint $endpoints {
  lassign $endpoint name class kind timed
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    lassign [split $name /] inst_name pin_name
    set net [[[find_instance $inst_name] findITerm $pin_name] getNet]
  }
  set buffers [hold_buffers_behind $net]
  set area 0.0
  foreach buffer $buffers {
    set master [$buffer getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set slack [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
  lassign [dict get $rows $class] count repaired count_buffers total worst failing short
  incr count
  if {[llength $buffers]} {
    incr repaired
  }
  incr count_buffers [llength $buffers]
  set total [expr {$total + $area}]
  if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
    set worst $slack
  }
  if {$slack ne "none" && $slack < 0} {
    incr failing
  }
  if {$slack ne "none" && $slack < $::env(HOLD_MARGIN_PS)} {
    incr short
  }
  dict set rows $class [list $count $repaired $count_buffers $total $worst $failing $short]
}

set report [open $::env(OUT) w]
puts $report "Shift endpoints by class: hold slack at [string toupper $fast] before repair ([file tail $::env(TREE_DB)]),"
puts $report "endpoints under 0 ps and under the repair margin, and the hold buffers on their paths after it ([file tail $::env(DB)])"
puts $report ""
puts $report [format "%-30s %9s %7s %7s %10s %9s %8s %9s" class endpoints "< 0" "< $::env(HOLD_MARGIN_PS)" "worst ps" repaired buffers "area um2"]
set totals {0 0 0 0.0}
foreach class $classes {
  lassign [dict get $rows $class] count repaired count_buffers total worst failing short
  puts $report [format "%-30s %9d %7d %7d %10s %9d %8d %9.1f" $class $count $failing $short $worst $repaired \
    $count_buffers $total]
  lassign $totals all_count all_repaired all_buffers all_area
  set totals [list [incr all_count $count] [incr all_repaired $repaired] [incr all_buffers $count_buffers] \
    [expr {$all_area + $total}]]
}
lassign $totals all_count all_repaired all_buffers all_area
puts $report [format "%-30s %9d %7s %7s %10s %9d %8d %9.1f" total $all_count "" "" "" $all_repaired $all_buffers \
  $all_area]
puts $report ""
puts $report "Functional pairs, hold at [string toupper $fast] before repair (endpoints under 0 ps, SI and scan mux inputs aside)"
puts $report ""
puts $report [format "%-30s %9s %10s" pair "< 0" "worst ps"]
set file [open $::env(SLACKS).pairs]
while {[gets $file line] >= 0} {
  lassign $line label failing worst
  puts $report [format "%-30s %9d %10s" $label $failing $worst]
}
close $file
close $report
puts [exec cat $::env(OUT)]
