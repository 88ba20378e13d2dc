source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
file mkdir $results/reports
read_db $results/4_place.odb
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

read_flow_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set start [clock seconds]

# TREE EDITS
# A buffer is taken out of a clock net by moving its loads to its input net.
proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# A new buffer at a location in dbu drives the given pins from their present net.
proc add_clock_buffer {master name x y pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [[lindex $pins 0] getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Register clock pins below a net, through buffers only. Branches behind a clock gate are left
# out, and so are registers on the starting net itself when asked.
proc register_sinks {start {skip_start 0}} {
  set sinks {}
  set pending [list $start]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] &&
                !($skip_start && $net eq $start)} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# CLOCK MUXES
# Synthesis flattens vsb_clk_mux into one gate per tree, so each is found as the only load of its
# clock port. The muxes stay where placement put them, at the south centre beside the clock pins.
set functional_clocks {core_clk fab_clk vid_clk emu_clk}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tree_roots {}
foreach clock $functional_clocks {
  set loads [$block findBTerm $clock]
  set loads [[$loads getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] pins, expected its clock mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  set output ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  lassign [$mux getLocation] x y
  if {abs($x - $centre_x) > 20 * $dbu || $y - [$die yMin] > 20 * $dbu} {
    error "the $clock mux lies outside the south centre"
  }
  # Synthesis gives the mux its smallest size, too weak for the wire to the tree's root.
  set strong [regsub {x\d+_ASAP7_75t_\w+$} [[$mux getMaster] getName] x2_ASAP7_75t_$vt_tag]
  $mux swapMaster [[ord::get_db] findMaster $strong]
  $mux setPlacementStatus FIRM
  puts [format "CTS: %s mux %s (%s) at %.2f %.2f um, tree root %s" $clock [$mux getName] \
    [[$mux getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$output getName]]
  dict set tree_roots $clock $output
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers
# that they talk to, so their clock pins are taken off before the tree is built and hung on the
# register tree after.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set clock ""
    dict for {name root} $tree_roots {
      if {$root eq $net} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not on a tree root"
    }
    lappend macro_pins [list $iterm $clock]
    $iterm disconnect
  }
}
puts "CTS: [llength $macro_pins] macro clock pins held off the tree"

# CLOCK TREE
repair_clock_inverters
set buffers {}
foreach buffer $::env(CTS_BUFFERS) {
  lappend buffers ${buffer}_ASAP7_75t_$vt_tag
}
set cluster_args {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cluster_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {$::env(CTS_BALANCE_LEVELS)} {
  lappend cluster_args -balance_levels
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cluster_args \
  -macro_clustering_max_diameter $::env(CTS_GATE_DIAMETER) -buf_list $buffers \
  -root_buf $::env(CTS_ROOT_BUFFER)_ASAP7_75t_$vt_tag -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)_ASAP7_75t_$vt_tag

# SCAN CLOCK ENTRY
# The builder also buffers the short net from the scan_clk gate to the four muxes, which adds
# latency to scan_clk alone. Those buffers are taken out again.
set scan_gate [[lindex [[[$block findBTerm $::env(SCAN_CLOCK)] getNet] getITerms] 0] getInst]
foreach iterm [$scan_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set pending [list [$iterm getNet]]
  }
}
set scan_buffers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend scan_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach buffer $scan_buffers {
  remove_clock_buffer $buffer
}
puts "CTS: [llength $scan_buffers] buffers taken off the scan_clk entry"

# ROOT DRIVERS
# A strong buffer right beside each mux drives the long wire to the root of its tree.
set root_buffer $::env(CTS_ROOT_BUFFER)_ASAP7_75t_$vt_tag
dict for {clock root} $tree_roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  insert_buffer -net [$root getName] -buffer_cell $root_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]] \
    -buffer_name ${clock}_root -net_name ${clock}_mux
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro pin gets a buffer of its own at the pin, fed from the net that feeds the leaf buffer of
# the nearest register on its tree, so that it is clocked with the registers and loads none of
# them. The buffer is strong, because a macro clock pin takes 25 fF.
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)_ASAP7_75t_$vt_tag]
set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry iterm clock
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach sink [register_sinks [dict get $tree_roots $clock] 1] {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$sink getNet]]
    }
  }
  if {$best eq ""} {
    error "no register on the $clock tree"
  }
  set leaf [lindex $best 1]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set name clkbuf_macro_$macro_buffers
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMax] + $dbu : \
    [$macro_box xMin] - $dbu - [$macro_buffer getWidth]}]
  set y [expr {min($pin_y, [$macro_box yMax] - [$macro_buffer getHeight])}]
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  add_clock_buffer $macro_buffer $name $x $y [list $iterm]
  incr macro_buffers
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  puts [format "CTS: %s/%s by %s, fed beside %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$leaf_buffer getName] \
    [expr {abs($leaf_x - $pin_x) / double($dbu) + abs($leaf_y - $pin_y) / double($dbu)}]]
}
global_connect

write_db $results/5_cts_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port delays move to the mean register arrival once clocks are propagated.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_tree.rpt "clock tree before padding"

# GATED BRANCHES
# The builder balances branches behind a clock gate against free ones only coarsely. A branch whose
# mean latency at the slow corner is off its clock's median by more than half a buffer delay is
# moved: an early one gets buffers in front of its gate, and a late one has its gate fed from one
# tree level higher.
set corner [string tolower $::env(SETUP_CORNER)]
set step $::env(CTS_BRANCH_STEP_PS)
set gate_buffer [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)_ASAP7_75t_$vt_tag]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set delayed 0
set raised 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach clock $functional_clocks {
    set arrivals [clock_arrivals $clock $corner]
    set sorted [lsort -real [dict values $arrivals]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    foreach gate $gates {
      set total 0.0
      set count 0
      foreach sink [register_sinks [[$gate findITerm GCLK] getNet]] {
        if {[dict exists $arrivals $sink]} {
          set total [expr {$total + [dict get $arrivals $sink]}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set offset [expr {$total / $count - $median}]
      set moves [expr {round(abs($offset) / $step)}]
      set clock_pin [$gate findITerm CLK]
      for {set move 0} {$move < $moves} {incr move} {
        if {$offset < 0} {
          lassign [$gate getLocation] x y
          add_clock_buffer $gate_buffer clkbuf_gate_$delayed $x $y [list $clock_pin]
          incr delayed
          continue
        }
        set driver ""
        foreach iterm [[$clock_pin getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
          break
        }
        set sole [expr {[llength [[$clock_pin getNet] getITerms]] == 2}]
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        if {$sole} {
          remove_clock_buffer $driver
        }
        incr raised
      }
    }
  }
  estimate_parasitics -placement
}
puts "CTS: $delayed buffers ahead of early clock gates, $raised late clock gates raised a level"

# COMMON INSERTION
# Each lighter tree is padded at its root, below the clock mux, until its mean latency at the slow
# corner meets the target, or the heaviest tree's if that is later. scan_clk then sees one
# insertion in every tree.
set corner [string tolower $::env(SETUP_CORNER)]
set target $::env(CTS_TARGET_PS)
foreach clock $functional_clocks {
  lassign [clock_latency $clock $corner] first last mean
  set target [expr {max($target, $mean)}]
}
puts [format "CTS: common insertion target %.1f ps" $target]
set pad_buffer $::env(CTS_PAD_BUFFER)_ASAP7_75t_$vt_tag
set pads 0
foreach clock $functional_clocks {
  set root [dict get $tree_roots $clock]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] mux_x mux_y
    }
  }
  while 1 {
    lassign [clock_latency $clock $corner] first last mean
    if {$mean >= $target - $::env(CTS_TOLERANCE_PS)} {
      break
    }
    set pad [insert_buffer -net [$root getName] -buffer_cell $pad_buffer \
      -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 1.0}]] \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
    incr pads
    estimate_parasitics -placement
  }
  puts [format "CTS: %s mean latency %.1f ps at %s" $clock $mean $corner]
}
puts "CTS: $pads pad buffers"
detailed_placement
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_padded.rpt "clock tree after padding"
puts "CTS: tree built in [expr {[clock seconds] - $start}] s"
exit

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with a hold margin for the step from
# estimated to extracted parasitics.
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set cells_hold [llength [$block getInsts]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $results/5_cts.odb

# REPORTS
estimate_parasitics -placement
write_stage_report $results/reports/5_cts.rpt "clock tree and repair"
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set report [open $results/reports/5_cts.rpt a]
puts $report ""
puts $report [format "clock pad buffers       %d" $pads]
puts $report [format "cells added by setup    %d" [expr {$cells_setup - $cells_before}]]
puts $report [format "hold buffers            %d, %.1f um2, %.2f %% of cell area" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "run time                %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec tail -n 5 $results/reports/5_cts.rpt]
