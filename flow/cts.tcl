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
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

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

# CLOCK GATES
# Each gate takes the clock flavour and a size that drives its leaf buffers, and is placed later
# at the centre of its leaves.
set gate_master [[ord::get_db] findMaster ICG$::env(CTS_GATE_SIZE)_ASAP7_75t_$vt_tag]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CTS: $gates clock gates now [$gate_master getName]"

# MACRO CLOCK PINS AND LOCKUP LATCHES
# The SRAM clock pins and the lockup latches are taken off the trees while they are built and
# hung on the register tree after, each behind a buffer of its own at the level of the leaf
# buffers, so that each is a branch that the balance pads on its own edge. A latch sits on the net
# of the flop before it, which may be a clock gate's output, and so belongs to the tree above it.
proc tree_of {net} {
  global tree_roots
  dict for {name root} $tree_roots {
    if {$root eq $net} {
      return $name
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [tree_of [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return ""
}
set held_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match DLL* [$master getName]]} {
    set kind lockup
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set clock [tree_of $net]
    if {$clock eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not on a tree"
    }
    lappend held_pins [list $iterm $clock $kind]
    $iterm disconnect
  }
}
puts "CTS: [llength [lsearch -all -index 2 $held_pins macro]] macro clock pins and\
  [llength [lsearch -all -index 2 $held_pins lockup]] lockup latches held off the tree"

# BANK ROW CHANNELS
# The trunks run up the channel at the centre of the bank row and along the row's middle, and each
# channel holds the column buffers of the registers nearest to it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CTS_CHANNEL_MACRO)} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] < 2} {
  error "no bank row of $::env(CTS_CHANNEL_MACRO) found"
}
set channels {}
set row_bottom [[[lindex $banks 0] getBBox] yMin]
set row_top [[[lindex $banks 0] getBBox] yMax]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$gap > 4 * $dbu} {
    lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  }
  set row_bottom [expr {min($row_bottom, [[$right getBBox] yMin])}]
  set row_top [expr {max($row_top, [[$right getBBox] yMax])}]
}
# The spine runs just south of the bank row. Over the row, M6 carries the banks' data buses, and
# a spine along the row's middle was detoured by the global router to 78 fF, which made the
# latest core_clk registers 170 ps later than estimated (cts-5).
set spine_y [expr {$row_bottom - round($::env(CTS_SPINE_OFFSET) * $dbu)}]
set centre_channel [lindex $channels 0]
foreach channel $channels {
  if {abs($channel - $centre_x) < abs($centre_channel - $centre_x)} {
    set centre_channel $channel
  }
}
puts [format "CTS: %d channels at x %s um, spine at y %.2f um" [llength $channels] \
  [join [lmap channel $channels {format %.2f [expr {$channel / double($dbu)}]}] ", "] \
  [expr {$spine_y / double($dbu)}]]

# TREE BUILDING
# A point inside a macro or its halo moves to the nearest free side, so that the legalizer keeps
# the buffer near it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
proc free_point {x y} {
  global macro_boxes block
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 3000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 300)}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  lassign [free_point $x $y] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Sinks, each {iterm x y}, are cut along their longer side into compact groups of at most the
# given size.
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * (($groups + 1) / 2) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

# Leaf buffers under a net, one for each group of sinks. Returns the centre of the leaves.
proc add_leaves {net sinks prefix} {
  set leaves {}
  set index 0
  foreach group [split_sinks $sinks $::env(CTS_LEAF_SINKS)] {
    lassign [centre_of $group] x y
    set leaf_net [add_buffer $::leaf_master ${prefix}_leaf_$index $x $y $net]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves [list {} $x $y]
    incr index
  }
  return [centre_of $leaves]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK TRUNKS
# Every register is six buffer stages below its mux: a root buffer beside the mux, a centre
# buffer at the foot of the middle channel, a channel buffer at the foot of the channel nearest
# the register, a band buffer in that channel at the centre of its registers in the south band,
# the bank row or the north band, a tap buffer or clock gate near its group, and a leaf buffer
# beside it. Equal stages with short, lightly loaded nets keep the trees alike, and the remaining
# differences are padded after. One buffer for each half of a channel, at the row's middle,
# drove nets of up to 50 fF over 80 um, whose wire alone took up to 75 ps at SS.
set trunk_master $::env(CTS_TRUNK_BUFFER)_ASAP7_75t_$vt_tag
set column_master $::env(CTS_COLUMN_BUFFER)_ASAP7_75t_$vt_tag
set tap_master $::env(CTS_TAP_BUFFER)_ASAP7_75t_$vt_tag
set leaf_master $::env(CTS_LEAF_BUFFER)_ASAP7_75t_$vt_tag
set tap_sinks [expr {$::env(CTS_TAP_LEAVES) * $::env(CTS_LEAF_SINKS)}]
set gate_sinks [expr {$::env(CTS_GATE_LEAVES) * $::env(CTS_LEAF_SINKS)}]
set branches {}
set clones 0
foreach clock $functional_clocks {
  set root [dict get $tree_roots $clock]

  # Gates with more registers than their leaf limit are cloned first, each copy on the same
  # enables and driving its own share of the registers, because one ICGx4 with eleven leaves
  # took 83 ps. Each gate or copy then joins the channel and band of its registers' centre.
  set columns {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] mux_x mux_y
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "$clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
    }
    set groups {}
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lassign [pin_point $iterm] x y
      lappend groups [list register $iterm $x $y]
    } else {
      $iterm disconnect
      set gated {}
      set gate_net [[$inst findITerm GCLK] getNet]
      foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} {
          lassign [pin_point $load] load_x load_y
          lappend gated [list $load $load_x $load_y]
        }
      }
      set prefix [string map {. _ \\ "" \[ _ \] _} [$inst getName]]
      set copies 0
      foreach group [split_sinks $gated $gate_sinks] {
        set gate $inst
        if {$copies} {
          set gate [odb::dbInst_create $block [$inst getMaster] ${prefix}_clone_$copies]
          foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
          }
          set copy_net [odb::dbNet_create $block clknet_${prefix}_clone_$copies]
          $copy_net setSigType CLOCK
          [$gate findITerm GCLK] connect $copy_net
          foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
          }
          incr clones
        }
        lassign [centre_of $group] x y
        lappend groups [list gate $gate $x $y $group ${prefix}_$copies]
        incr copies
      }
    }
    foreach group $groups {
      lassign $group kind object x y
      set nearest 0
      for {set index 1} {$index < [llength $channels]} {incr index} {
        if {abs($x - [lindex $channels $index]) < abs($x - [lindex $channels $nearest])} {
          set nearest $index
        }
      }
      set band [expr {$y < $row_bottom ? 0 : ($y > $row_top ? 2 : 1)}]
      dict lappend columns [list $nearest $band] $group
    }
  }

  set trunk [add_buffer $trunk_master ${clock}_root $mux_x [expr {$mux_y + 270}] $root]
  set centre [add_buffer $trunk_master ${clock}_centre $centre_channel $spine_y $trunk]
  set taps 0
  set channel_nets {}
  foreach key [lsort [dict keys $columns]] {
    lassign $key channel band
    if {![dict exists $channel_nets $channel]} {
      dict set channel_nets $channel [add_buffer $column_master ${clock}_channel_$channel \
        [lindex $channels $channel] $spine_y $centre]
    }
    set members [dict get $columns $key]
    lassign [centre_of [lmap member $members {lrange $member 1 3}]] x y
    set column [add_buffer $column_master ${clock}_band_${channel}_[lindex {south row north} $band] \
      [lindex $channels $channel] $y [dict get $channel_nets $channel]]
    set registers {}
    foreach member $members {
      lassign $member kind object x y group prefix
      if {$kind eq "register"} {
        lappend registers [list $object $x $y]
        continue
      }
      [$object findITerm CLK] connect $column
      lassign [add_leaves [[$object findITerm GCLK] getNet] $group $prefix] x y
      lassign [free_point $x $y] x y
      $object setLocation [expr {int($x)}] [expr {int($y)}]
      $object setPlacementStatus PLACED
      lappend branches [list [$object findITerm CLK] $clock]
    }
    if {![llength $registers]} {
      continue
    }
    foreach group [split_sinks $registers $tap_sinks] {
      lassign [centre_of $group] x y
      set name ${clock}_tap_$taps
      set tap_net [add_buffer $tap_master $name $x $y $column]
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $tap_net
      }
      lassign [add_leaves $tap_net $group $name] x y
      lassign [free_point $x $y] x y
      set tap [$block findInst $name]
      $tap setLocation [expr {int($x)}] [expr {int($y)}]
      lappend branches [list [$tap findITerm A] $clock]
      incr taps
    }
  }
  puts [format "CTS: %s trunk with %d channel and %d band buffers, %d taps" $clock [dict size $channel_nets] \
    [dict size $columns] $taps]
}

# MACRO CLOCK PINS AND LOCKUP LATCHES ON THE REGISTER TREE
# Each held pin gets a buffer of its own beside it, fed from the band net above the tap of the
# nearest free register of its clock. It is a branch of its own, balanced like a tap, and loads no
# register's net. A macro's buffer is strong, because a macro clock pin takes 25 fF.
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)_ASAP7_75t_$vt_tag]
set held_buffers {macro 0 lockup 0}
foreach entry $held_pins {
  lassign $entry iterm clock kind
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
  set column [lindex $best 1]
  for {set level 0} {$level < 2} {incr level} {
    foreach driver [$column getITerms] {
      if {[$driver isOutputSignal]} {
        set column [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  set name clkbuf_${kind}_[dict get $held_buffers $kind]
  if {$kind eq "macro"} {
    set buffer $macro_buffer
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMax] + $dbu : \
      [$macro_box xMin] - $dbu - [$macro_buffer getWidth]}]
    set y [expr {min($pin_y, [$macro_box yMax] - [$macro_buffer getHeight])}]
  } else {
    set buffer [[ord::get_db] findMaster $leaf_master]
    lassign [[$iterm getInst] getLocation] x y
  }
  $iterm connect $column
  add_clock_buffer $buffer $name $x $y [list $iterm]
  lappend branches [list [[$block findInst $name] findITerm A] $clock]
  dict incr held_buffers $kind
}
puts "CTS: [dict get $held_buffers macro] macro clock buffers, [dict get $held_buffers lockup] lockup latch\
  buffers, $clones clock gate clones"
global_connect
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port delays move to the mean register arrival once clocks are propagated.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_tree.rpt "clock tree before padding"

# BRANCH BALANCE
# Each branch (a tap buffer, a clock gate, a macro buffer or a latch buffer) is padded at its input
# toward the mean arrival of the latest branch of any tree at the slow corner, which gives the four
# trees one insertion. The target stays that of the first pass, and a pass adds no more pads than fit below
# it, so that a pad slower than the step cannot raise the target for the others.
set corner [string tolower $::env(SETUP_CORNER)]
set step $::env(CTS_PAD_STEP_PS)
set step_buffer [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)_ASAP7_75t_$vt_tag]
set branch_sinks {}
foreach branch $branches {
  lassign $branch input clock
  set inst [$input getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set sinks [register_sinks $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  lappend branch_sinks $sinks
}
set pads 0
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals {}
  foreach clock $functional_clocks {
    set arrivals [dict merge $arrivals [clock_arrivals $clock $corner]]
  }
  set means {}
  foreach sinks $branch_sinks {
    set total 0.0
    set count 0
    foreach sink $sinks {
      if {[dict exists $arrivals $sink]} {
        set total [expr {$total + [dict get $arrivals $sink]}]
        incr count
      }
    }
    lappend means [expr {$count ? $total / $count : -1}]
  }
  if {!$pass} {
    set target [tcl::mathfunc::max {*}$means]
    set report [open $results/reports/5_cts_branches.rpt w]
    puts $report [format "%-8s %-10s %6s  %s" "mean ps" clock sinks branch]
    foreach branch $branches mean $means sinks $branch_sinks {
      puts $report [format "%8.1f %-10s %6d  %s" $mean [lindex $branch 1] [llength $sinks] \
        [[[lindex $branch 0] getInst] getName]]
    }
    close $report
  }
  set missing [lsearch -all -exact $means -1]
  if {[llength $missing]} {
    foreach index $missing {
      puts "CTS: branch [[[lindex $branches $index 0] getInst] getName] of [lindex $branches $index 1] has no\
        clock arrival"
    }
    error "[llength $missing] clock branches have no arrival to balance"
  }
  set added 0
  foreach branch $branches mean $means {
    lassign $branch input clock
    set moves [expr {int(floor(($target - $mean) / $step + 0.25))}]
    for {set move 0} {$move < $moves} {incr move} {
      lassign [[$input getInst] getLocation] x y
      add_clock_buffer $step_buffer clkbuf_pad_$pads $x $y [list $input]
      incr pads
      incr added
    }
  }
  puts [format "CTS: balance pass %d toward %.1f ps, latest branch %.1f ps, %d pads added" $pass $target \
    [tcl::mathfunc::max {*}$means] $added]
  estimate_parasitics -placement
  if {!$added} {
    break
  }
}
puts "CTS: [llength $branches] branches, $pads pad buffers"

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
set scan_pads 0
foreach clock $functional_clocks {
  set pad_net [dict get $tree_roots $clock]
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
    incr scan_pads
    estimate_parasitics -placement
    set centre [dict get [tree_centres [list $clock] $corner] $clock]
  }
  puts [format "CTS: %s tree centred at %.1f ps for scan_clk" $clock $centre]
}
puts "CTS: $scan_pads pad buffers for scan_clk"

# The muxes are held in place while the tree is built, and freed now so that the legalizer can
# part the upsized pair at the centre.
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
write_stage_report $results/reports/5_cts_padded.rpt "clock tree after padding"
puts "CTS: tree built in [expr {[clock seconds] - $start}] s"

# SCAN CHAINS ON THE TREE
# The placement stage stitched the chains before any tree existed, so neighbours on a chain often
# hang on different leaves and need hold buffers in shift. The chains are ordered again along the
# leaves before hold repair.
source flow/scan_restitch.tcl
check_spares $results/4_spare_cells.txt
estimate_parasitics -placement
write_db $results/5_cts_tree.odb
