foreach name {DB MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK TREE FAIL: $name is not set"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  puts "CLOCK TREE FAIL: corner $corner is none of SS, TT and FF"
  exit 2
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/quartz_vsb_$mode.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DB) $sdc $spef] {
  if {![file readable $file]} {
    puts "CLOCK TREE FAIL: cannot read $file"
    exit 2
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set label "$mode $corner"

# DATABASE
read_db $::env(DB)
set block [ord::get_db_block]

# LIBERTY AT ONE CORNER
# One corner a session, because a clock's latency is mixed between corners when several are
# loaded together. The macros have a typical view alone, which serves every corner.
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
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# PARASITICS AND CONSTRAINTS
# The clocks are always propagated here. Parasitics come first, so that the port delays that the
# SDC hangs on the mean clock arrival are placed once, on the final wires.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# SINKS
# Register and macro clock pins. A clock gate drives a clock and is part of the tree, not a sink.
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set sinks {}
set macro_pins 0
foreach pin [sta::all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge ne ""} {
    dict set sinks [get_full_name $pin] [list $pin $edge 0]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    set clocks [lmap lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "is_clock"] {
      get_property $lib_pin name
    }]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clocks} {
        dict set sinks [get_full_name $pin] [list $pin [active_edge $pin] 1]
        incr macro_pins
      }
    }
  }
}

# INSERTION DELAY
# The late arrival of the active edge, less the time of the source edge at the clock port. With
# the SDC's 5% late derate it is the slower side of the tree.
set insertion {}
set unclocked {}
dict for {name entry} $sinks {
  lassign $entry pin edge
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {clock time} $found {
    dict lappend insertion $clock [list $name $time]
  }
}

# TREES IN SHIFT
# scan_clk reaches the four trees through their clock muxes. A sink belongs to the tree that its
# functional clock port reaches through buffers, inverters, the mux and clock gates.
set tree_of {}
if {$mode eq "shift"} {
  set sink_iterms {}
  dict for {name entry} $sinks {
    dict set sink_iterms [sta::sta_to_db_pin [lindex $entry 0]] $name
  }
  foreach tree {core_clk fab_clk vid_clk emu_clk} {
    set port [$block findBTerm $tree]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "CLOCK TREE FAIL: no $tree port"
      exit 2
    }
    set pending [list [$port getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[dict exists $sink_iterms $iterm]} {
          dict set tree_of [dict get $sink_iterms $iterm] $tree
        } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
}

# REPORT
proc summary {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set sorted [lsort -real $times]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  return [list [llength $times] $minimum $maximum [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {$maximum - $minimum}]]
}

set failed 0
set means {}
set worst_skew 0.0
set worst_insertion 0.0
puts [format "CLOCK TREE %s: %d sinks (%d macro clock pins), %d unclocked, %s" $label [dict size $sinks] \
  $macro_pins [llength $unclocked] \
  [expr {$spef ne "" ? "parasitics from $spef" : "parasitics estimated from placement"}]]
puts [format "%-22s %6s %8s %8s %8s %8s" clock sinks min max mean skew]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {[[sta::find_clock $clock] is_virtual]} {
    continue
  }
  if {![dict exists $insertion $clock]} {
    puts "CLOCK TREE FAIL: $label $clock reaches no register or macro"
    set failed 1
    continue
  }
  lassign [summary [dict get $insertion $clock]] count minimum maximum mean skew
  dict set means $clock $mean
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, $maximum)}]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count $minimum $maximum $mean $skew]
  if {$skew > 80} {
    puts [format "CLOCK TREE FAIL: %s %s skew %.1f ps over 80 ps" $label $clock $skew]
    set failed 1
  }
  if {$maximum > 350} {
    puts [format "CLOCK TREE FAIL: %s %s insertion %.1f ps over 350 ps" $label $clock $maximum]
    set failed 1
  }
  foreach extreme [list $minimum $maximum] {
    foreach entry [dict get $insertion $clock] {
      if {[lindex $entry 1] == $extreme} {
        puts [format "CLOCK TREE %s: %s %.1f ps at %s" $label $clock $extreme [lindex $entry 0]]
        break
      }
    }
  }

  # Registers alone and each tree under scan_clk, for information.
  set registers [lmap entry [dict get $insertion $clock] {
    if {[lindex [dict get $sinks [lindex $entry 0]] 2]} continue
    set entry
  }]
  if {[llength $registers] && [llength $registers] < $count} {
    puts [format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f" registers {*}[summary $registers]]
  }
  if {$mode eq "shift"} {
    foreach tree {core_clk fab_clk vid_clk emu_clk} {
      set entries [lmap entry [dict get $insertion $clock] {
        if {![dict exists $tree_of [lindex $entry 0]] || [dict get $tree_of [lindex $entry 0]] ne $tree} continue
        set entry
      }]
      if {[llength $entries]} {
        puts [format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f" "$tree tree" {*}[summary $entries]]
      }
    }
  }
}

# CORE AND FABRIC MATCH
set match ""
if {$mode eq "func" && [dict exists $means core_clk] && [dict exists $means fab_clk]} {
  set offset [expr {abs([dict get $means core_clk] - [dict get $means fab_clk])}]
  set match [format ", core_clk and fab_clk means %.1f ps apart" $offset]
  puts [format "CLOCK TREE %s: core_clk and fab_clk mean insertion %.1f ps apart" $label $offset]
  if {$offset > 40} {
    puts [format "CLOCK TREE FAIL: %s core_clk and fab_clk mean insertion %.1f ps apart, over 40 ps" $label $offset]
    set failed 1
  }
} elseif {$mode eq "func"} {
  puts "CLOCK TREE FAIL: $label lacks core_clk or fab_clk"
  set failed 1
}

foreach name [lrange $unclocked 0 19] {
  puts "CLOCK TREE $label: unclocked $name"
}
if {[llength $unclocked]} {
  puts "CLOCK TREE FAIL: $label leaves [llength $unclocked] sinks without a clock arrival"
  set failed 1
}
if {!$failed} {
  puts [format "CLOCK TREE PASS: %s, skew at most %.1f ps, insertion at most %.1f ps%s" $label $worst_skew \
    $worst_insertion $match]
}
exit $failed
