source flow/scan_chains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set restitch_start [clock seconds]

# CHAINS AS STITCHED
# The placement stage's order is checked against the netlist first. Each chain is then a sequence
# of clock stretches with a lockup latch between two stretches, and both are kept: every chain keeps
# its clocks in the same order, each stretch its length, and each latch its place and branch.
set old_chains [read_chain_listing $::env(RESULTS)/4_scan_chains.txt]
check_scan_chains $::env(RESULTS)/4_scan_chains.txt $::env(SCAN_CHAINS) $::env(SCAN_BALANCE_PCT) 1

# CLOCK LEAVES
# A flop's leaf is the net on its clock pin, placed at the leaf buffer, and the leaf's parent is
# the tap buffer or clock gate that drives that buffer.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flop_leaf {}
set flop_point {}
set leaf_point {}
set leaf_parent {}
set leaf_flops {}
set stretches {}
set clock_walks {}
dict for {chain entry} $old_chains {
  lassign $entry scan_in scan_out elements
  set stretch_clock ""
  set stretch_length 0
  set layout {}
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "lockup"} {
      lappend layout [list stretch $stretch_clock $stretch_length] [list lockup $name]
      set stretch_length 0
      continue
    }
    set inst [find_instance $name]
    set clock [functional_clock $inst]
    set leaf [[$inst findITerm CLK] getNet]
    set driver [net_driver_inst $leaf]
    if {$driver eq ""} {
      error "the clock net of $name has no driver"
    }
    if {![dict exists $leaf_point [$leaf getName]]} {
      dict set leaf_point [$leaf getName] [$driver getLocation]
      set parent $driver
      if {[string match BUFx* [[$driver getMaster] getName]]} {
        set parent [net_driver_inst [[$driver findITerm A] getNet]]
      }
      dict set leaf_parent [$leaf getName] [expr {$parent eq "" ? "" : [$parent getName]}]
    }
    dict set flop_leaf $name [$leaf getName]
    dict set flop_point $name [$inst getLocation]
    dict lappend leaf_flops [$leaf getName] $name
    dict lappend clock_walks $clock $name
    set stretch_clock $clock
    incr stretch_length
  }
  lappend layout [list stretch $stretch_clock $stretch_length]
  dict set stretches $chain $layout
}

# LEAF ORDER
# Each clock's flops are walked leaf by leaf, from the flop that began its old walk to the flop that
# ended it, so that the flops on both sides of each lockup latch stay as they were. Leaves follow by
# nearest neighbour and then by 2-opt moves, on the distance between leaf buffers, with a penalty
# for a step to a leaf of another tap or gate, so that a tap's leaves follow each other.
set penalty [expr {round($::env(SCAN_PARENT_PENALTY_UM) * $dbu)}]

# A step between two points with a bank between them runs around the bank row, past its nearer
# edge, because M5 and M6 over the banks carry the straps and the data buses.
set bank_spans {}
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_COLUMN_MACRO)} {
    set box [$inst getBBox]
    lappend bank_spans [list [$box xMin] [$box xMax]]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
  }
}
if {![llength $bank_spans]} {
  error "no $::env(SCAN_COLUMN_MACRO) bank found"
}

proc crosses_bank {ax bx} {
  global bank_spans
  set left [expr {min($ax, $bx)}]
  set right [expr {max($ax, $bx)}]
  foreach span $bank_spans {
    if {[lindex $span 0] >= $left && [lindex $span 1] <= $right} {
      return 1
    }
  }
  return 0
}

proc step_length {ax ay bx by} {
  global row_bottom row_top
  set dx [expr {abs($ax - $bx)}]
  set dy [expr {abs($ay - $by)}]
  if {![crosses_bank $ax $bx]} {
    return [expr {$dx + $dy}]
  }
  set below [expr {max(0, min($ay, $row_top) - $row_bottom) + max(0, min($by, $row_top) - $row_bottom)}]
  set above [expr {max(0, $row_top - max($ay, $row_bottom)) + max(0, $row_top - max($by, $row_bottom))}]
  return [expr {$dx + max($dy, min($below, $above))}]
}

proc leaf_distance {a b} {
  global leaf_point leaf_parent penalty
  lassign [dict get $leaf_point $a] ax ay
  lassign [dict get $leaf_point $b] bx by
  set distance [step_length $ax $ay $bx $by]
  if {[dict get $leaf_parent $a] ne [dict get $leaf_parent $b]} {
    incr distance $penalty
  }
  return $distance
}

proc order_leaves {leaves first last} {
  set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $leaves $first] $last]
  set tour [list $first]
  set here $first
  while {[llength $rest]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $rest]} {incr index} {
      set distance [leaf_distance $here [lindex $rest $index]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set here [lindex $rest $best]
    lappend tour $here
    set rest [lreplace $rest $best $best]
  }
  if {$last ne $first} {
    lappend tour $last
  }

  # 2-opt with both ends fixed: a stretch of the tour is reversed where that shortens it.
  set count [llength $tour]
  for {set pass 0} {$pass < $::env(SCAN_TWO_OPT_PASSES)} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set a [lindex $tour [expr {$i - 1}]]
      set b [lindex $tour $i]
      set ab [leaf_distance $a $b]
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set c [lindex $tour $j]
        set d [lindex $tour [expr {$j + 1}]]
        if {[leaf_distance $a $c] + [leaf_distance $b $d] < $ab + [leaf_distance $c $d]} {
          set tour [concat [lrange $tour 0 [expr {$i - 1}]] [lreverse [lrange $tour $i $j]] \
            [lrange $tour [expr {$j + 1}] end]]
          set b [lindex $tour $i]
          set ab [leaf_distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $tour
}

# Inside a leaf the flops follow by nearest neighbour from the point reached, and the flop nearest
# the given end point, if any, comes last.
proc order_flops {flops from {towards ""}} {
  global flop_point
  set last ""
  if {$towards ne ""} {
    lassign $towards tx ty
    set best ""
    foreach flop $flops {
      lassign [dict get $flop_point $flop] x y
      set distance [step_length $x $y $tx $ty]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set last $flop
      }
    }
    set flops [lsearch -all -inline -not -exact $flops $last]
  }
  set order {}
  lassign $from hx hy
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [dict get $flop_point [lindex $flops $index]] x y
      set distance [step_length $x $y $hx $hy]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [dict get $flop_point $flop] hx hy
    set flops [lreplace $flops $best $best]
  }
  if {$last ne ""} {
    lappend order $last
  }
  return $order
}

set new_walks {}
set leaf_report {}
dict for {clock walk} $clock_walks {
  set first_flop [lindex $walk 0]
  set last_flop [lindex $walk end]
  set leaves [lsort -unique [lmap flop $walk {dict get $flop_leaf $flop}]]
  set tour [order_leaves $leaves [dict get $flop_leaf $first_flop] [dict get $flop_leaf $last_flop]]
  set order {}
  set here [dict get $flop_point $first_flop]
  foreach leaf $tour {
    set members [dict get $leaf_flops $leaf]
    set towards [expr {$leaf eq [lindex $tour end] ? [dict get $flop_point $last_flop] : ""}]
    set part [order_flops $members $here $towards]
    lappend order {*}$part
    set here [dict get $flop_point [lindex $part end]]
  }
  if {[llength $order] != [llength $walk]} {
    error "$clock: the leaf walk holds [llength $order] flops of [llength $walk]"
  }
  dict set new_walks $clock $order
  puts [format "RESTITCH: %s, %d flops on %d leaves" $clock [llength $order] [llength $tour]]
}

# CUT INTO CHAINS
# The stretches take their flops from their clock's new walk in chain order. A stretch never ends
# on a synchronizer's first stage, before a port or a latch: that flop changes places with the
# nearest flop before it in the stretch that is not one.
set new_chains {}
set taken {}
dict for {chain layout} $stretches {
  lassign [dict get $old_chains $chain] scan_in scan_out
  set elements {}
  foreach part $layout {
    if {[lindex $part 0] eq "lockup"} {
      lappend elements $part
      continue
    }
    lassign $part kind clock length
    set first [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
    set members [lrange [dict get $new_walks $clock] $first [expr {$first + $length - 1}]]
    dict set taken $clock [expr {$first + $length}]
    set last [expr {[llength $members] - 1}]
    if {[first_stage [lindex $members $last]]} {
      set ahead [expr {$last - 1}]
      while {$ahead >= 0 && [first_stage [lindex $members $ahead]]} {
        incr ahead -1
      }
      if {$ahead < 0} {
        error "chain $chain: no flop of $clock can end the stretch in place of [lindex $members $last]"
      }
      set swapped [lindex $members $ahead]
      lset members $ahead [lindex $members $last]
      lset members $last $swapped
    }
    foreach member $members {
      lappend elements [list flop $member]
    }
  }
  dict set new_chains $chain [list $scan_in $scan_out $elements]
}
dict for {clock walk} $new_walks {
  if {[dict get $taken $clock] != [llength $walk]} {
    error "$clock: the stretches take [dict get $taken $clock] of [llength $walk] flops"
  }
}

# STITCH
# Every shift input is moved to the output of its new predecessor. The chain's first input stays
# on the net that its scan_in port drives, and the pin that feeds its scan_out port moves to the new
# last element. Buffers that fed only old shift inputs are then removed.
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_QN"]
    $iterm connect $net
  }
  return $net
}

# The pin that leads from the old last element's output to the scan_out port alone: back from the
# port through buffers whose output drives nothing else. A buffer that also drives logic stays on
# its net, and the port or the buffer after it moves instead.
proc scan_out_feed {port_name} {
  set feed [[ord::get_db_block] findBTerm $port_name]
  set net [$feed getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} {
      break
    }
    set feed [$driver findITerm A]
    set net [$feed getNet]
  }
  return $feed
}

# Every input pin but the shift inputs and the scan_out feeds keeps its net, so that the restitch
# cannot touch the logic.
proc logic_inputs {skip} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "B1" && [string match *_scan_mux $name]) ||
          ($pin eq "D" && [string match scan_lockup_* $name]) || [dict exists $skip $name/$pin]} {
        continue
      }
      set net [$iterm getNet]
      dict set pins $name/$pin [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

set feeds {}
set inputs {}
dict for {chain entry} $old_chains {
  lassign $entry scan_in scan_out elements
  lassign [lindex $elements 0] kind name
  dict set inputs $chain [[shift_input [find_instance $name]] getNet]
  dict set feeds $chain [scan_out_feed $scan_out]
}

# A feed that is a buffer's input must reach its port through buffers that drive nothing else.
proc feeds_port_alone {feed port_name} {
  set inst [$feed getInst]
  while {1} {
    set net [[$inst findITerm Y] getNet]
    set loads [$net getITerms]
    set ports [$net getBTerms]
    if {[llength $ports] == 1 && [llength $loads] == 1} {
      return [expr {[[lindex $ports 0] getName] eq $port_name}]
    }
    if {[llength $ports] || [llength $loads] != 2} {
      return 0
    }
    set inst ""
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUFx* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set feed_pins {}
dict for {chain feed} $feeds {
  if {![catch {$feed getInst} inst]} {
    set port_name [lindex [dict get $old_chains $chain] 1]
    if {![feeds_port_alone $feed $port_name]} {
      error "the pin [$inst getName]/[[$feed getMTerm] getName] that feeds $port_name also drives logic"
    }
    dict set feed_pins [$inst getName]/[[$feed getMTerm] getName] 1
  }
}
set logic_before [logic_inputs $feed_pins]

set moved 0
dict for {chain entry} $new_chains {
  lassign $entry scan_in scan_out elements
  set source [dict get $inputs $chain]
  foreach element $elements {
    lassign $element kind name
    set inst [find_instance $name]
    if {$kind eq "lockup"} {
      set pin [$inst findITerm D]
      $pin disconnect
      $pin connect $source
      set source [[$inst findITerm Q] getNet]
      continue
    }
    set pin [shift_input $inst]
    if {[$pin getNet] ne $source} {
      $pin disconnect
      $pin connect $source
      incr moved
    }
    set source [flop_output $inst]
  }
  set feed [dict get $feeds $chain]
  $feed disconnect
  $feed connect $source
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] ||
        [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}

set changed 0
dict for {pin net} [logic_inputs $feed_pins] {
  if {[dict exists $logic_before $pin] && [dict get $logic_before $pin] ne $net} {
    puts "RESTITCH: $pin moved from [dict get $logic_before $pin] to $net"
    incr changed
  }
}
if {$changed} {
  error "the restitch moved $changed logic input pins"
}

# CHECK AND LISTING
write_chain_listing $::env(RESULTS)/5_scan_chains.txt $new_chains
set rows [check_scan_chains $::env(RESULTS)/5_scan_chains.txt $::env(SCAN_CHAINS) $::env(SCAN_BALANCE_PCT) 1]

# Steps by the clock pins that they join: one leaf, two leaves of one tap or gate, two leaves of one
# tree, or a lockup latch.
proc step_counts {chains} {
  global flop_leaf leaf_parent
  global flop_point
  set counts {leaf 0 parent 0 tree 0 lockup 0 bank 0}
  dict for {chain entry} $chains {
    set previous ""
    foreach element [lindex $entry 2] {
      lassign $element kind name
      if {$kind eq "lockup"} {
        dict incr counts lockup
        set previous ""
        continue
      }
      if {$previous ne ""} {
        lassign [dict get $flop_point $previous] ax ay
        lassign [dict get $flop_point $name] bx by
        if {[step_length $ax $ay $bx $by] > abs($ax - $bx) + abs($ay - $by)} {
          dict incr counts bank
        }
        set a [dict get $flop_leaf $previous]
        set b [dict get $flop_leaf $name]
        if {$a eq $b} {
          dict incr counts leaf
        } elseif {[dict get $leaf_parent $a] eq [dict get $leaf_parent $b]} {
          dict incr counts parent
        } else {
          dict incr counts tree
        }
      }
      set previous $name
    }
  }
  return $counts
}
set before [step_counts $old_chains]
set after [step_counts $new_chains]
set report [open $::env(RESULTS)/reports/5_scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups clocks]
foreach row $rows {
  lassign $row chain scan_in scan_out flops lockups
  set clocks {}
  foreach part [dict get $stretches $chain] {
    if {[lindex $part 0] eq "stretch"} {
      lappend clocks [lindex $part 1]
    }
  }
  puts $report [format "%-6d %6d %8d  %s" $chain $flops $lockups $clocks]
}
puts $report ""
puts $report [format "%-34s %10s %10s" "steps between flops" "placement" "restitch"]
foreach {key label} {leaf "on one clock leaf" parent "leaves of one tap or gate" tree "leaves of other taps" \
    lockup "through a lockup latch" bank "across a bank in the row"} {
  puts $report [format "%-34s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "shift inputs moved       $moved"
puts $report "buffers removed          $removed"
puts $report "run time                 [expr {[clock seconds] - $restitch_start}] s"
close $report
puts [exec cat $::env(RESULTS)/reports/5_scan_chains.rpt]
