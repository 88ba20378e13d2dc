set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "FLOORPLAN CHECK $name: PASS $detail"
  } else {
    puts "FLOORPLAN CHECK $name: FAIL $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FLOORPLAN CHECK FAIL: $message"
  exit 2
}

# INPUTS
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.mk"}]
foreach name {PLACED FLOORPLAN} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable database"
  }
}
if {![file readable $settings_file]} {
  stop "cannot read $settings_file"
}

# FLOW SETTINGS
set settings {}
set channel [open $settings_file r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^export\s+([A-Z_0-9]+)\s*(?::=|\?=|=)\s*(.*?)\s*$} $line -> key value]} {
    close $channel
    stop "$settings_file line $number is not a setting: $line"
  }
  dict set settings $key $value
}
close $channel
foreach key {CORE_UTILIZATION SCAN_FLOP SCAN_TWIN SCAN_ENABLE MACRO_HALO_X MACRO_HALO_Y
             MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    stop "$settings_file has no $key"
  }
}

read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {![llength $macros]} {
  stop "the placed database has no macros"
}

# STARTING UTILIZATION
# Cells, taps and macros over the core in the floorplan database, with each plain flop counted at
# its scan twin's area because the swap follows the floorplan.
set target 52.0
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set start_block [[$floorplan getChip] getBlock]
set twins {}
foreach lib [$floorplan getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp "^[dict get $settings SCAN_TWIN]_ASAP7_75t_(\\w+)\$" [$master getName] -> tag]} {
      dict set twins $tag [area_of $master]
    }
  }
}
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[regexp "^[dict get $settings SCAN_FLOP]_ASAP7_75t_(\\w+)\$" [$master getName] -> tag]} {
    set used [expr {$used + [dict get $twins $tag]}]
  } else {
    set used [expr {$used + [area_of $master]}]
  }
}
set core [$start_block getCoreArea]
set start [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {abs($start - $target) <= 2.0 && [dict get $settings CORE_UTILIZATION] == $target}] \
  [format "%.1f%% at the floorplan, target %.0f%% +/- 2, setting %s%%" $start $target \
  [dict get $settings CORE_UTILIZATION]]

set placed 0.0
foreach inst [$block getInsts] {
  set placed [expr {$placed + [area_of [$inst getMaster]]}]
}
set core [$block getCoreArea]
puts [format "FLOORPLAN CHECK utilization after placement: %.1f%%" \
  [expr {100.0 * $placed / ([microns [$core dx]] * [microns [$core dy]])}]]

# MACRO ORIENTATION
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {![llength $turned]}] \
  "[llength $macros] macros, N FN FS S allowed[expr {[llength $turned] ? ", turned: [join $turned {, }]" : ""}]"

# MACRO KEEP-OUTS
# No standard cell lies within the halo of a macro, and soft blockages close both mouths of every
# channel in the bank row.
set halo_x [expr {round([dict get $settings MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_HALO_Y] * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict keep-out [expr {$halo_x > 0 && $halo_y > 0 && ![llength $intruders]}] \
  [format "halo %.2f x %.2f um, %d cells inside%s" [microns $halo_x] [microns $halo_y] [llength $intruders] \
  [expr {[llength $intruders] ? ", first: [lindex $intruders 0]" : ""}]]

set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set channels 0
set open_mouths {}
for {set i 1} {$i < [llength $banks]} {incr i} {
  set west [[lindex $banks [expr {$i - 1}]] getBBox]
  set east [[lindex $banks $i] getBBox]
  if {[$east xMin] - [$west xMax] < $dbu} {
    continue
  }
  incr channels
  foreach {edge name} [list [$west yMax] north [$west yMin] south] {
    set closed 0
    foreach box $soft {
      if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] &&
          [$box yMin] <= $edge + $dbu && [$box yMax] >= $edge - $dbu} {
        set closed 1
      }
    }
    if {!$closed} {
      lappend open_mouths [format "%s mouth at x %.2f" $name [microns [$west xMax]]]
    }
  }
}
verdict channel-mouths [expr {$channels > 0 && ![llength $open_mouths]}] \
  "$channels bank channels[expr {[llength $open_mouths] ? ", open: [join $open_mouths {, }]" : ""}]"

# PIN SIDES
proc expected_side {name} {
  switch -regexp -- $name {
    {^axi_} { return north }
    {^vid_(valid|sof|sol|eol|data)} { return west }
    {^emu_(pix_|rb_valid|cmd_)} { return east }
    {^(core_clk|fab_clk|vid_clk|emu_clk|scan_clk|sys_rst_n|vid_rst_n|emu_rst_n|test_mode|scan_en)$} { return south }
    {^scan_(in|out)\[} { return south }
  }
  return ""
}
set misplaced {}
set south {}
set emulator_high {}
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side ""
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  set expected [expected_side $name]
  if {$expected eq ""} {
    lappend misplaced "$name has no side in the plan"
  } elseif {$side ne $expected} {
    lappend misplaced "$name on [expr {$side eq "" ? "no edge" : $side}], not $expected"
  }
  if {$side eq "south"} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  }
  if {$expected eq "east" && [$box yMin] > $die_middle_y} {
    lappend emulator_high $name
  }
}
verdict pin-sides [expr {![llength $misplaced]}] \
  "AXI north, video west, emulator east, clocks, resets and test south[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"
verdict emulator-pins [expr {![llength $emulator_high]}] \
  "on the lower half of the east edge[expr {[llength $emulator_high] ? ", above it: [join [lrange $emulator_high 0 4] {, }]" : ""}]"

# core_clk and fab_clk enter side by side near the middle of the south edge.
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set core_index [lsearch -exact $south core_clk]
set fab_index [lsearch -exact $south fab_clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pair_ok [expr {$core_index >= 0 && $fab_index >= 0 && abs($core_index - $fab_index) == 1}]
if {$pair_ok} {
  foreach name {core_clk fab_clk} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.05 * [$die dx]} {
      set pair_ok 0
    }
  }
}
verdict clock-entry $pair_ok "core_clk and fab_clk adjacent within 5% of the south centre"

# SCAN FLOPS AND CHAINS
# Before stitching every plain flop must already be a scan flop. Once the scan inputs drive
# anything, every flop must lie on one of 16 chains from scan_in to scan_out, balanced within 10%.
# Placement may resize a scan flop, so every drive strength of the twin counts.
set twin_pattern "^[regsub {x\d+$} [dict get $settings SCAN_TWIN] {x\d+}]_ASAP7_75t_"
set scan_flops {}
set plain_flops {}
set async_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp $twin_pattern $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFFASR} $master]} {
    lappend async_flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    lappend plain_flops $inst
  }
}
verdict scan-swap [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] \
  [format "%d scan flops, %d plain flops left%s" [llength $scan_flops] [llength $plain_flops] \
  [expr {[llength $plain_flops] ? ", first: [[lindex $plain_flops 0] getName]" : ""}]]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan enable net and every net that buffers and inverters take from it.
set enable_nets {}
set pending [list [[$block findBTerm [dict get $settings SCAN_ENABLE]] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend pending [net_of $inst Y]
    }
  }
}
set loose_enables 0
foreach inst $scan_flops {
  if {![dict exists $enable_nets [net_of $inst SE]]} {
    incr loose_enables
  }
}
verdict scan-enable [expr {!$loose_enables}] "$loose_enables scan flops with SE off scan_en"

# The next stop of a chain from a net: an SI pin, a lockup latch, a scan mux in front of an
# asynchronous flop, or a scan output, with buffers followed.
proc chain_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::twin_pattern $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [net_of $inst Y]
      } else {
        set out [net_of $inst Y]
        if {$out eq "NULL"} {
          continue
        }
        foreach load [$out getITerms] {
          set target [$load getInst]
          if {[regexp {^DFFASR} [[$target getMaster] getName]] && [[$load getMTerm] getName] eq "D" &&
              [dict exists $::enable_nets [mux_select $inst]]} {
            lappend stops [list flop $target]
          }
        }
      }
    }
  }
  return $stops
}

# The input of a scan mux that scan_en drives, if any.
proc mux_select {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::enable_nets [$iterm getNet]]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set net [net_of $inst $pin]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
set stitched 0
foreach entry $inputs {
  set net [[lindex $entry 1] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  verdict scan-chains 1 "not stitched yet, [llength $async_flops] asynchronous flops wait for scan muxes"
} else {
  set lengths {}
  set faults {}
  set on_chain {}
  foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set stops [chain_stops $net]
      if {[llength $stops] != 1} {
        lappend faults "chain $index has [llength $stops] next stops after $length flops"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        if {$last ne "" && [regexp {(\.stage1|_x_[a-z]+\.held)\M} [$last getName]]} {
          lappend faults "chain $index ends on [$last getName], which a synchronizer samples"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        lappend faults "chain $index meets [$object getName] twice"
        break
      }
      dict set on_chain $object 1
      if {$kind eq "flop"} {
        incr length
        set last $object
        set net [flop_output $object]
      } else {
        set net [net_of $object Q]
      }
    }
    lappend lengths $length
  }
  set flops_on_chains 0
  foreach inst [concat $scan_flops $async_flops] {
    if {[dict exists $on_chain $inst]} {
      incr flops_on_chains
    } elseif {[llength $faults] < 20} {
      lappend faults "[$inst getName] is on no chain"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set balanced [expr {$shortest > 0 && $longest <= 1.10 * $shortest}]
  verdict scan-chains [expr {[llength $lengths] == 16 && $balanced && ![llength $faults]}] \
    [format "%d chains of %d to %d flops, %d of %d flops on a chain%s" [llength $lengths] $shortest $longest \
    $flops_on_chains [expr {[llength $scan_flops] + [llength $async_flops]}] \
    [expr {[llength $faults] ? ", [join [lrange $faults 0 4] {, }]" : ""}]]
}

# ROUTING LAYERS
# Clock wires stay off M7, beside the reserved tracks.
set layers_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
foreach key {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![regexp {^M([1-7])$} [dict get $settings $key]]} {
    set layers_ok 0
  }
}
if {![regexp {^M([1-6])$} [dict get $settings MAX_CLK_ROUTING_LAYER]]} {
  set layers_ok 0
}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        dict set high [$layer getName] 1
      }
    }
  }
}
verdict routing-layers [expr {$layers_ok && ![dict size $high]}] \
  [format "signal %s-%s, clock %s-%s%s" [dict get $settings MIN_ROUTING_LAYER] \
  [dict get $settings MAX_ROUTING_LAYER] [dict get $settings MIN_CLK_ROUTING_LAYER] \
  [dict get $settings MAX_CLK_ROUTING_LAYER] [expr {[dict size $high] ? ", supply wires on [dict keys $high]" : ""}]]

# RESERVED M7 TRACKS
# One M7 track in three carries an obstruction one wire wide from the south edge of the die to the
# north edge, and no supply strap of the block lies on it.
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m7} {
    set tracks [$grid getGridX]
  }
}
if {![llength $tracks]} {
  stop "no M7 track grid"
}
set obstructed {}
set wide 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  if {[$box xMax] - [$box xMin] > 2 * $half + [$m7 getSpacing]} {
    incr wide
  }
  dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
}
set best_phase -1
set best_count -1
for {set phase 0} {$phase < 3} {incr phase} {
  set count 0
  for {set i $phase} {$i < [llength $tracks]} {incr i 3} {
    set x [lindex $tracks $i]
    if {[dict exists $obstructed $x]} {
      lassign [dict get $obstructed $x] x1 x2
      if {$x1 <= $x - $half && $x2 >= $x + $half} {
        incr count
      }
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set best_phase $phase
  }
}
set wanted [expr {([llength $tracks] - $best_phase + 2) / 3}]
set covered_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      for {set i $best_phase} {$i < [llength $tracks]} {incr i 3} {
        set x [lindex $tracks $i]
        if {[$box xMin] < $x + $half && [$box xMax] > $x - $half} {
          incr covered_straps
        }
      }
    }
  }
}
verdict m7-reservation [expr {$best_count == $wanted && !$wide && !$covered_straps}] \
  [format "%d of %d reserved tracks obstructed edge to edge, %d obstructions wider than a track, %d straps on reserved tracks" \
  $best_count $wanted $wide $covered_straps]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
