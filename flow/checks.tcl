# MACRO LEGALITY
# Every block instance lies inside the core, on the manufacturing grid, in N, FN, FS or S, fixed,
# with its M4 pins centred on M4 tracks, and overlaps no other block.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set m4 [[ord::get_db_tech] findLayer M4]
  set m4_grid [[$block findTrackGrid $m4] getGridY]
  set m4_first [lindex $m4_grid 0]
  set m4_pitch [expr {[lindex $m4_grid 1] - $m4_first}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $m4_first) % $m4_pitch} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "MACRO: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
  }
  puts "MACRO: $count macros legal"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a net, and each supply net reaches its block pins.
# Before placement the grid check leaves the unplaced cells out.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} {
          puts "SUPPLY: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "SUPPLY: every supply pin connected"
}

# FLOW CONSTRAINTS
# The SDC is read with its messages captured, and a name that matches nothing stops the run.
proc read_flow_sdc {path} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "SDC $path: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(?:not found|matched nothing|matches nothing).*$} $text]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints in $path match nothing"
  }
}

# Every endpoint has a constraint.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[regexp -line {unconstrained endpoints} $text]} {
    error "unconstrained endpoints"
  }
  puts "SDC: every endpoint constrained"
}

# RESERVED M7 TRACKS
# No supply shape on M7 may touch a reserved track (every third one from the first), whose wire
# would be 0.032 um wide.
proc check_reserved_tracks {} {
  set block [ord::get_db_block]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
  set first [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $first}]
  set shapes 0
  set faults 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        incr shapes
        set low [expr {([$box xMin] - $first + $pitch / 2) / (3 * $pitch)}]
        set high [expr {([$box xMax] - $first - $pitch / 2) / (3 * $pitch) + 1}]
        for {set k $low} {$k <= $high} {incr k} {
          set track [expr {$first + 3 * $pitch * $k}]
          if {[$box xMin] < $track + 16 && [$box xMax] > $track - 16} {
            incr faults
            puts "M7: [$net getName] shape at x [expr {[$box xMin] / 1000.0}] covers reserved track [expr {$track / 1000.0}]"
          }
        }
      }
    }
  }
  if {$faults} {
    error "$faults M7 supply shapes on reserved tracks"
  }
  puts "M7: $shapes supply shapes clear of the reserved tracks"
}

# SPARE FLOPS IN DESIGN REPAIR
# A spare flop drives only the next flop of its chain, and repair_design resized one of them for
# that net's slew in a run of e0ae8f5's RTL. The unused spare flops are dont-touch while
# repair_design runs, so that it buffers such a net instead. They are free again afterwards,
# because hold repair must be able to buffer their scan inputs.
proc hold_spare_flops {listing hold} {
  set block [ord::get_db_block]
  set used {}
  set used_listing [file rootname $listing]_used.txt
  if {[file exists $used_listing]} {
    set file [open $used_listing]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set used $name 1
    }
    close $file
  }
  set file [open $listing]
  while {[gets $file line] >= 0} {
    lassign $line name master kind
    if {$kind eq "flop" && ![dict exists $used $name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spare flop $name was removed"
      }
      $inst setDoNotTouch $hold
    }
  }
  close $file
}

# SPARE CELLS
# Every spare cell of the placement stage's listing is still there with its master, every spare
# gate is dont-touch with its inputs on its group's tie, and every spare flop takes D from a tie
# and a clock on CLK. After the stitch, a spare flop's SI is on a chain. A spare that a metal-only
# change has taken into the logic is named in a file beside the listing (4_spare_cells_used.txt)
# and is held to its master alone.
proc check_spares {listing {stitched 1}} {
  set block [ord::get_db_block]
  if {![file readable $listing]} {
    error "no spare cell listing at $listing"
  }
  set used {}
  set used_listing [file rootname $listing]_used.txt
  if {[file exists $used_listing]} {
    set file [open $used_listing]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set used $name 1
    }
    close $file
  }
  set file [open $listing]
  set faults {}
  set count 0
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      error "unreadable line in $listing: $line"
    }
    lassign $line name master kind region clock
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name was removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], placed as $master"
      continue
    }
    if {[dict exists $used $name]} {
      continue
    }
    if {$kind eq "gate"} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont-touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
          lappend faults "$name/[[$iterm getMTerm] getName] is not on its tie"
        }
      }
      continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_*_low [$data getName]]} {
      lappend faults "$name/D is not on its tie"
    }
    set clk [[$inst findITerm CLK] getNet]
    set driven 0
    if {$clk ne "NULL"} {
      foreach iterm [$clk getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend faults "$name/CLK is on no driven clock net"
    }
    set si [[$inst findITerm SI] getNet]
    if {$stitched && ($si eq "NULL" || [$si getName] eq "scan_si_low")} {
      lappend faults "$name/SI is on no chain"
    }
  }
  close $file
  foreach fault [lrange $faults 0 19] {
    puts "SPARE: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] faults on the $count spare cells"
  }
  puts "SPARE: $count spare cells as placed, [dict size $used] of them taken into the logic"
}
