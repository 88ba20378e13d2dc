# CLOCK BRANCHES ON ROUTED WIRE
# The tree stage pads each branch (a tap buffer, a clock gate, a macro buffer or a latch buffer) on
# estimated wire. Routed, a few branches behind band nets that were detoured in crowded channels
# came out up to 30 ps later than the rest, which set both the skew and the insertion. Each branch
# gets the number of pads that brings the mean arrival of its sinks at the slow corner nearest the
# latest branch without its pads: pads come off the late branches and go in front of the early
# ones. Returns the nets whose pins changed.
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

proc balance_branches {prefix} {
  set block [ord::get_db_block]
  set corner [string tolower $::env(SETUP_CORNER)]
  set arrivals {}
  foreach clock {core_clk fab_clk vid_clk emu_clk} {
    set arrivals [dict merge $arrivals [clock_arrivals $clock $corner]]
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
    foreach sink [branch_sinks [$output getNet]] {
      if {[dict exists $arrivals $sink]} {
        set total [expr {$total + [dict get $arrivals $sink]}]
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
    set mean [expr {$total / $count}]
    lappend branches [list $input $pads $mean [expr {$mean - [llength $pads] * $step}]]
  }
  if {$missing} {
    error "$missing clock branches have no arrival to balance"
  }
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 3}]]
  set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)_ASAP7_75t_$::clock_vt_tag]
  set changed {}
  set removed 0
  set added 0
  foreach branch $branches {
    lassign $branch input pads mean bare
    set wanted [expr {max(0, round(($target - $bare) / $step))}]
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
  global_connect
  puts [format "BALANCE: %d clock branches toward %.1f ps at %s, %d pads removed, %d added" [llength $branches] \
    $target $corner $removed $added]
  return $changed
}
