# CLOCK BRANCHES ON ROUTED WIRE
# The tree stage pads each branch (a tap buffer, a clock gate, a macro buffer or a latch buffer) on
# estimated wire. Routed, a few branches behind band nets that were detoured in crowded channels
# came out up to 30 ps later than the rest, which set both the skew and the insertion. Each branch
# is padded toward the latest branch without its pads, taken at the mean arrival of its sinks at
# the slow corner: pads come off the late branches and go in front of the early ones. A pad that
# would pass the target is left out, since every such pad raised the insertion at global route by
# up to a step. Returns the nets whose pins changed.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [branch_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_branches {prefix} {
  set block [ord::get_db_block]
  set corner [string tolower $::env(SETUP_CORNER)]
  set arrivals {}
  set sink_clock {}
  set latest {}
  foreach clock {core_clk fab_clk vid_clk emu_clk} {
    set clock_arrivals [clock_arrivals $clock $corner]
    set arrivals [dict merge $arrivals $clock_arrivals]
    dict for {sink time} $clock_arrivals {
      dict set sink_clock $sink $clock
    }
    dict set latest $clock [tcl::mathfunc::max {*}[dict values $clock_arrivals]]
  }
  set step $::env(CTS_PAD_STEP_PS)
  set branches {}
  set missing 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[regexp {_tap_\d+$} $name] || [regexp {^clkbuf_(macro|lockup)_\d+$} $name]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set total 0.0
    set count 0
    set room 1e9
    set sinks [branch_sinks [$output getNet]]
    foreach sink $sinks {
      if {[dict exists $arrivals $sink]} {
        set time [dict get $arrivals $sink]
        set total [expr {$total + $time}]
        set room [expr {min($room, [dict get $latest [dict get $sink_clock $sink]] - $time)}]
        incr count
      }
    }
    if {!$count} {
      puts "BALANCE: branch $name has no clock arrival"
      incr missing
      continue
    }
    set pads {}
    set net [$input getNet]
    while {[llength [$net getITerms]] == 2 && [set driver [net_driver $net]] ne "" &&
           [regexp {^(clkbuf|grt|eco)_pad_} [$driver getName]]} {
      lappend pads $driver
      set net [[$driver findITerm A] getNet]
    }
    # The delay of the pads is read from the arrivals at both ends of their chain, on the edge
    # that the branch's sinks act on, because a falling edge takes longer through a pad than the
    # nominal step and a lockup latch's branch would then seem later than it is.
    set mean [expr {$total / $count}]
    set chain 0.0
    if {[llength $pads]} {
      set edge [expr {[string match DLL* [[[[lindex $sinks 0] getInst] getMaster] getName]] ? "fall" : "rise"}]
      set chain_end [sta_pin $input]
      set chain_start [sta_pin [[lindex $pads end] findITerm A]]
      foreach clock {core_clk fab_clk vid_clk emu_clk} {
        set late [pin_arrival $chain_end $clock $edge 1]
        set early [pin_arrival $chain_start $clock $edge 1]
        if {$late ne "" && $early ne ""} {
          set chain [expr {$late - $early}]
        }
      }
    }
    lappend branches [list $input $pads $mean [expr {$mean - $chain}] $name $chain $room]
  }
  if {$missing} {
    error "$missing clock branches have no arrival to balance"
  }
  # The target is the latest branch without its pads, but never later than the latest branch as it
  # is, so that the balance cannot raise the insertion.
  set target [expr {min([tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 3}]],
    [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]])}]
  set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)_ASAP7_75t_$::clock_vt_tag]
  set changed {}
  set removed 0
  set added 0
  set report [open $::env(RESULTS)/reports/6_${prefix}_branches.rpt w]
  puts $report [format "%-8s %8s %6s %8s %8s %6s  %s" "mean ps" "pads ps" pads "bare ps" "target" wanted branch]
  foreach branch $branches {
    lassign $branch input pads mean bare name chain room
    # Pads are added while they fit below the target, within a quarter step, and taken off a branch
    # that lies more than a quarter step above it, each at the delay that its pads have here. No pad
    # may take the branch's latest sink past the latest sink of its clock, since the target is a
    # mean. In signoff-11 pads so added in the ECO raised scan_clk's insertion past 350 ps.
    set pad_delay [expr {[llength $pads] ? $chain / [llength $pads] : $step}]
    set steps [expr {($target - $mean) / $pad_delay}]
    if {$steps >= 0} {
      set fits [expr {int(floor($room / $pad_delay))}]
      set wanted [expr {[llength $pads] + min(int(floor($steps + 0.25)), $fits)}]
    } else {
      set wanted [expr {max(0, [llength $pads] - int(ceil(-$steps - 0.25)))}]
    }
    puts $report [format "%8.1f %8.1f %6d %8.1f %8.1f %6d  %s" $mean $chain [llength $pads] $bare $target $wanted $name]
    while {[llength $pads] > $wanted} {
      set pad [lindex $pads 0]
      set pads [lrange $pads 1 end]
      set upstream [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      $input connect $upstream
      lappend changed $upstream
      incr removed
    }
    while {[llength $pads] < $wanted} {
      set upstream [$input getNet]
      lassign [[$input getInst] getLocation] x y
      set pad [odb::dbInst_create $block $pad_master ${prefix}_pad_$added]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_${prefix}_pad_$added]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$pad findITerm A] connect $upstream
      [$pad findITerm Y] connect $net
      lappend changed $upstream $net
      lappend pads $pad
      incr added
    }
  }
  close $report
  global_connect
  puts [format "BALANCE: %d clock branches toward %.1f ps at %s, %d pads removed, %d added" [llength $branches] \
    $target $corner $removed $added]
  return $changed
}
