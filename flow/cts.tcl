source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
file mkdir $results/reports
read_db $results/4_place.odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Only the functional clocks are defined for the tree builder. The flow SDC is read once the tree
# is built, because a second reading in one session doubles every exception and slows OpenSTA's
# path tags, which the port delays use, by two orders of magnitude.
read_flow_sdc $::env(CLOCKS_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt_tag $clock_vt_tag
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
# clock port. The muxes stay where placement put them, at the south centre beside the clock pins,
# and are held there while the tree is built. Left free, they let scan_clk reach the trees about
# 120 ps later.
set functional_clocks {core_clk fab_clk vid_clk emu_clk}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tree_roots {}
set muxes {}
foreach clock $functional_clocks {
  set loads [[[$block findBTerm $clock] getNet] getITerms]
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
  lappend muxes $mux
  puts [format "CTS: %s mux %s (%s) at %.2f %.2f um, tree root %s" $clock [$mux getName] \
    [[$mux getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$output getName]]
  dict set tree_roots $clock $output
}

# SCAN CLOCK GATE
# In shift, scan_clk reaches the four muxes through one AND gate with test_mode. Synthesis gives it
# a small size in the logic's flavour, which made scan_clk about 40 ps later than the functional
# clocks at every tree.
set loads [[[$block findBTerm $::env(SCAN_CLOCK)] getNet] getITerms]
if {[llength $loads] != 1} {
  error "$::env(SCAN_CLOCK) drives [llength $loads] pins, expected one gate"
}
set scan_gate [[lindex $loads 0] getInst]
set strong [regsub {x\d+_ASAP7_75t_\w+$} [[$scan_gate getMaster] getName] $::env(CTS_SCAN_GATE_SIZE)_ASAP7_75t_$vt_tag]
$scan_gate swapMaster [[ord::get_db] findMaster $strong]
puts "CTS: scan clock gate [$scan_gate getName] now $strong"

# PORT DRIVERS
# vid_clk and emu_clk enter near their own logic at the ends of the south edge, over 100 um from
# their muxes. A strong buffer at each such pin drives that wire in place of the port's driver.
foreach clock $functional_clocks {
  set port [$block findBTerm $clock]
  set pin_box [$port getBBox]
  lassign [[[lindex [[$port getNet] getITerms] 0] getInst] getLocation] mux_x mux_y
  set distance [expr {abs([$pin_box xMin] - $mux_x) + abs([$pin_box yMin] - $mux_y)}]
  if {$distance > $::env(CTS_PORT_BUFFER_DISTANCE) * $dbu} {
    set x [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $dbu)}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_ROOT_BUFFER)_ASAP7_75t_$vt_tag \
      -location [list [expr {$x / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
      -buffer_name ${clock}_port -net_name ${clock}_pin
    puts [format "CTS: %s buffered at its pin, %.1f um from its mux" $clock [expr {$distance / double($dbu)}]]
  }
}

# CLOCK GATES
# The gated branches set the depth of every tree, because the builder delays the free registers to
# match them. Each gate is upsized and takes the clock flavour before the tree is built.
set gate_master [[ord::get_db] findMaster ICG$::env(CTS_GATE_SIZE)_ASAP7_75t_$vt_tag]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CTS: $gates clock gates now [$gate_master getName]"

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
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_max_diameter $::env(CTS_GATE_DIAMETER) -buf_list $buffers \
  -root_buf $::env(CTS_ROOT_BUFFER)_ASAP7_75t_$vt_tag \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)_ASAP7_75t_$vt_tag

# ROOT DRIVERS
# A strong buffer right beside each mux drives the long wire to the root of its tree.
set root_buffer $::env(CTS_ROOT_BUFFER)_ASAP7_75t_$vt_tag
set mux_nets {}
dict for {clock root} $tree_roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set buffer [insert_buffer -net [$root getName] -buffer_cell $root_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]] \
    -buffer_name ${clock}_root -net_name ${clock}_mux]
  dict set mux_nets $clock [[[sta::sta_to_db_inst $buffer] findITerm A] getNet]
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
  puts [format "CTS: %s/%s by %s, fed with %s, %.1f um from it" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$leaf_buffer getName] \
    [expr {abs($leaf_x - $pin_x) / double($dbu) + abs($leaf_y - $pin_y) / double($dbu)}]]
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port delays move to the mean register arrival once clocks are propagated.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_tree.rpt "clock tree before padding"

# BRANCH BALANCE
# The builder balances branches behind a clock gate against free ones only coarsely, hangs a few
# registers on trunk nets above the leaf buffers, and knows nothing of the macro buffers. Each such
# branch whose mean latency at the slow corner is early of its clock's 75th percentile by more than
# half a step gets buffers in front of it. A late clock gate is fed from one tree level higher. A
# late leaf or macro stays, because moving it up loads a trunk net: doing so for 228 leaves raised
# core_clk skew from 136 to 153 ps.
set corner [string tolower $::env(SETUP_CORNER)]
set step $::env(CTS_BRANCH_STEP_PS)
set step_buffer [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)_ASAP7_75t_$vt_tag]
proc below_gate {inst} {
  for {set level 0} {$level < 30} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUFx* $master]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# The free registers of a tree hang on leaf buffers whose arrivals spread by up to 90 ps, because
# trunk buffers that would sit on the bank row are moved off it. Those leaves are balanced as
# branches too, while leaves below a clock gate move with their gate.
set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf_* [$inst getName]] && ![below_gate $inst]} {
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lappend branches [list [$inst findITerm A] $sinks 0]
  } elseif {[string match ICG* $master]} {
    lappend branches [list [$inst findITerm CLK] [register_sinks [[$inst findITerm GCLK] getNet]] 1]
  } elseif {[string match clkbuf_macro_* [$inst getName]]} {
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lappend branches [list [$inst findITerm A] $sinks 0]
  } elseif {[set clock_pin [$inst findITerm CLK]] ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        lappend branches [list $clock_pin [list $clock_pin] 1]
        break
      }
    }
  }
}
set delayed 0
set raised 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach clock $functional_clocks {
    set arrivals [clock_arrivals $clock $corner]
    set sorted [lsort -real [dict values $arrivals]]
    set target [lindex $sorted [expr {[llength $sorted] * $::env(CTS_BRANCH_TARGET_PCT) / 100}]]
    foreach branch $branches {
      lassign $branch input sinks raise
      set total 0.0
      set count 0
      foreach sink $sinks {
        if {[dict exists $arrivals $sink]} {
          set total [expr {$total + [dict get $arrivals $sink]}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set offset [expr {$total / $count - $target}]
      set moves [expr {round(abs($offset) / $step)}]
      for {set move 0} {$move < $moves} {incr move} {
        if {$offset < 0} {
          lassign [[$input getInst] getLocation] x y
          add_clock_buffer $step_buffer clkbuf_step_$delayed $x $y [list $input]
          incr delayed
          continue
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {!$raise || $driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
          break
        }
        set sole [expr {[llength [[$input getNet] getITerms]] == 2}]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        if {$sole} {
          remove_clock_buffer $driver
        }
        incr raised
      }
    }
  }
  estimate_parasitics -placement
}
puts "CTS: [llength $branches] branches, $delayed step buffers added, $raised branches raised a level"

# COMMON INSERTION
# In shift, scan_clk enters every tree through its mux, so the trees are matched as scan_clk sees
# them, which leaves out the functional clocks' own port wires. Each tree's window of arrivals is
# centred on the latest tree's centre at the slow corner, which keeps scan_clk's skew near that of
# the widest tree. Pads go between the mux and the root driver, where a pad buffer drives a short
# wire and adds a small step.
proc tree_centres {clocks corner} {
  set scan [clock_arrivals $::env(SCAN_CLOCK) $corner]
  set centres {}
  foreach clock $clocks {
    set arrivals {}
    foreach pin [dict keys [clock_arrivals $clock $corner]] {
      if {[dict exists $scan $pin]} {
        lappend arrivals [dict get $scan $pin]
      }
    }
    dict set centres $clock \
      [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  }
  return $centres
}
set corner [string tolower $::env(SETUP_CORNER)]
set centres [tree_centres $functional_clocks $corner]
set target [tcl::mathfunc::max {*}[dict values $centres]]
puts [format "CTS: trees centred on %.1f ps for scan_clk" $target]
set pad_buffer $::env(CTS_PAD_BUFFER)_ASAP7_75t_$vt_tag
set pads 0
foreach clock $functional_clocks {
  set pad_net [dict get $mux_nets $clock]
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] mux_x mux_y
    }
  }
  set centre [dict get $centres $clock]
  while {$centre < $target - $::env(CTS_TOLERANCE_PS)} {
    insert_buffer -net [$pad_net getName] -buffer_cell $pad_buffer \
      -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 1.0}]] \
      -buffer_name ${clock}_pad -net_name ${clock}_pad
    incr pads
    estimate_parasitics -placement
    set centre [dict get [tree_centres [list $clock] $corner] $clock]
  }
  puts [format "CTS: %s tree centred at %.1f ps for scan_clk" $clock $centre]
}
puts "CTS: $pads pad buffers"

# The muxes are held in place while the tree is built, and freed now so that the legalizer can
# part the upsized pair at the centre.
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_padded.rpt "clock tree after padding"
puts "CTS: tree built in [expr {[clock seconds] - $start}] s"
write_db $results/5_cts_tree.odb

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with a hold margin for the step from
# estimated to extracted parasitics.
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
# The platform bars the *xp* cells, the HB delay cells among them. They are freed for hold repair
# alone, where one delay cell takes the place of several buffers.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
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
