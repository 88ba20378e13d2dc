set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# FLOPS BY CLOCK
set domains {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne $::env(SCAN_CLOCK)} {
    dict set domains [get_name $clock] {}
  }
}
# Timing-driven placement may have resized some twins, so every drive strength counts. Flops with
# an asynchronous clear or set shift through the scan mux in front of D.
set twin_family [regsub {x\d+$} $::env(SCAN_TWIN) x]
foreach cell [concat [get_cells -filter "ref_name =~ $twin_family*"] [get_cells -filter "ref_name =~ DFFASRHQNx*"]] {
  set domain ""
  foreach clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {
    if {[get_name $clock] ne $::env(SCAN_CLOCK)} {
      set domain [get_name $clock]
      break
    }
  }
  if {$domain eq ""} {
    error "scan flop [get_full_name $cell] has no functional clock"
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# ORDER ALONG BANDS
# Flops are walked clock by clock. Below and above the bank row each clock's flops are walked
# along horizontal bands in alternating directions, and inside the row along vertical bands, so
# that few steps cross a bank. A horizontal walk through the row stepped from channel to channel
# over the banks, and one such hop of 42 um, with a hold buffer in front of it, broke the slew
# limit (signoff-5). The walk is then cut into equal chains.
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set core [$block getCoreArea]
set band [expr {round(2.0 * sqrt([$core dx] * double([$core dy]) / max($flop_count, 1)))}]
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_COLUMN_MACRO)} {
    set box [$inst getBBox]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
  }
}
if {$row_bottom eq ""} {
  error "no $::env(SCAN_COLUMN_MACRO) bank found"
}

# A stretch, or a clock's whole walk, is reversed where its far end lies nearer the point that the
# walk has reached, so that the step between stretches, the lockup latch and the wire to the next
# tree stay short.
proc join_stretch {sequence stretch} {
  if {![llength $stretch]} {
    return $sequence
  }
  if {[llength $sequence]} {
    lassign [lrange [lindex $sequence end] 2 3] last_x last_y
    lassign [lrange [lindex $stretch 0] 2 3] first_x first_y
    lassign [lrange [lindex $stretch end] 2 3] end_x end_y
    if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
      set stretch [lreverse $stretch]
    }
  }
  return [concat $sequence $stretch]
}

# A stretch is walked line by line, each occupied line in the direction opposite to the one before.
proc serpentine {entries} {
  set lines {}
  foreach entry $entries {
    dict lappend lines [lindex $entry 0] $entry
  }
  set walk {}
  set reverse 0
  foreach line [lsort -integer [dict keys $lines]] {
    set ordered [lsort -integer -index 1 [dict get $lines $line]]
    lappend walk {*}[expr {$reverse ? [lreverse $ordered] : $ordered}]
    set reverse [expr {!$reverse}]
  }
  return [lmap entry $walk {lrange $entry 2 5}]
}

set sequence {}
dict for {domain flops} $domains {
  set stretches {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$y >= $row_bottom && $y < $row_top} {
      dict lappend stretches 1 [list [expr {($x - [$core xMin]) / $band}] $y $inst $domain $x $y]
    } else {
      dict lappend stretches [expr {$y < $row_bottom ? 0 : 2}] \
        [list [expr {($y - [$core yMin]) / $band}] $x $inst $domain $x $y]
    }
  }
  set walk {}
  foreach part {0 1 2} {
    if {[dict exists $stretches $part]} {
      set walk [join_stretch $walk [serpentine [dict get $stretches $part]]]
    }
  }
  set sequence [join_stretch $sequence $walk]
}
set sequence [lmap entry $sequence {lrange $entry 0 1}]

# CUT INTO CHAINS
# A chain never ends on a flop that a synchronizer samples (stage1 registers and the far-reset
# latches u_*_x_*.held), because its scan output would then follow an unsynchronized capture. The
# nearest flop before it that is not one moves to the end of the chain.
proc first_stage {inst} {
  return [regexp {(\.stage1|_x_[a-z]+\.held)\M} [$inst getName]]
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $sequence $start [expr {$end - 1}]]
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [first_stage [lindex $members $last 0]]} {
    incr last -1
  }
  if {$last >= 0} {
    set moved [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $moved
  }
  # The same holds at the end of a clock's stretch inside a chain, since the lockup latch that
  # follows samples it like a second register. The first stage swaps places with the nearest flop
  # of its clock ahead of it.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] inst domain
    if {$domain eq [lindex $members [expr {$index + 1}] 1] || ![first_stage $inst]} {
      continue
    }
    set ahead [expr {$index - 1}]
    while {$ahead >= 0 && ([lindex $members $ahead 1] ne $domain || [first_stage [lindex $members $ahead 0]])} {
      incr ahead -1
    }
    if {$ahead < 0} {
      error "no flop of $domain can take the place of [$inst getName] before a lockup latch"
    }
    set swapped [lindex $members $ahead]
    lset members $ahead [lindex $members $index]
    lset members $index $swapped
  }
  lappend chains $members
  set start $end
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A twin takes SI itself, a flop behind a scan mux takes it at the mux's B1.
proc shift_input {inst} {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    return $si
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^AO22x} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm B1]
    }
  }
  error "[$inst getName] has no scan input"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, so the tie and any buffer behind it go once the port is moved.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt_tag]
set lockups 0
set report [open $::env(RESULTS)/reports/4_scan_chains.rpt w]
set listing [open $::env(RESULTS)/4_scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups clocks]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $::env(SCAN_IN_PORT)\[$chain\]]
  set previous_domain ""
  set previous_inst ""
  set chain_lockups 0
  set clocks {}
  puts $listing "chain $chain $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\]"
  foreach member $members {
    lassign $member inst domain
    # A chain that passes to another clock tree gets a lockup latch, open while the launching
    # clock is low.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $listing "  lockup $name"
      incr chain_lockups
    }
    set si [shift_input $inst]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
    if {$domain ni $clocks} {
      lappend clocks $domain
    }
    set previous_domain $domain
    set previous_inst $inst
    puts $listing "  [string map {\\ ""} [$inst getName]]"
  }
  set out_port [$block findBTerm $::env(SCAN_OUT_PORT)\[$chain\]]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old
  }
  $out_port connect $previous
  incr lockups $chain_lockups
  puts $report [format "%-6d %6d %8d  %s" $chain [llength $members] $chain_lockups $clocks]
}
close $listing

# The shift input tie of the swap step must now drive nothing.
set tie [$block findInst scan_si_tie]
set shift_low [$block findNet scan_si_low]
if {[llength [$shift_low getITerms]] > 1} {
  error "scan flops left on the shift input tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $shift_low
global_connect

puts $report [format "%-6s %6d %8d" total $flop_count $lockups]
close $report
puts [exec cat $::env(RESULTS)/reports/4_scan_chains.rpt]
