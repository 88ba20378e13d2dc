source flow/checks.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl

set results $::env(RESULTS)
read_db $results/6_final.odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# The extracted wire is read before the SDC, so that each port delay counts from the register that
# sign-off takes as nearest the mean clock arrival, and again after it for the SDC's port loads.
foreach corner $::env(CORNERS) {
  read_spef -corner [string tolower $corner] $results/6_final.spef
}
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner [string tolower $corner] $results/6_final.spef
}

set block [ord::get_db_block]
set start [clock seconds]

# NAMES
# The tree stage names each root buffer after its clock, as the RTL names the clock mux's output
# net, and a Verilog reader rejects a cell and a net of one name. Such a cell takes a suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_buffer
  }
}
write_stage_report $results/reports/6_eco_before.rpt "routed, before the ECO"

# Nets whose wires are rebuilt at the end
set touched_nets {}
proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] $net
  }
}

# SCAN CHAINS AT LOCKUP LATCHES
# The stitch and the restitch keep every synchronizer's first stage off the input of a lockup
# latch, and the ECO leaves the chains as they are.
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  foreach iterm [[[$latch findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {(\.stage1|_x_[a-z]+\.held)\M} [[$iterm getInst] getName]]} {
      error "[[$iterm getInst] getName] drives the lockup latch [$latch getName]"
    }
  }
}
file copy -force $results/5_scan_chains.txt $results/6_eco_scan_chains.txt

# TIMING REPAIR ON EXTRACTED PARASITICS
# Setup at the slow corner and hold at the fast one, on the parasitics of the routed layout. The
# masters and places of every cell are noted first, so that only new and resized cells move.
remove_fillers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# TIES
# The floorplan gives each tie load a cell of its own, and any repair since must have kept it so.
# A spare group's tie holds every spare input of its group, and it and its net are dont-touch.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
        error "tie [$inst getName] still drives more than one pin"
      }
    }
  }
}

# CLOCK BRANCHES ON EXTRACTED WIRE
foreach net [balance_branches eco] {
  touch_net $net
}

# LONG NETS
# Extracted wire slows the far loads of a few long nets past the slew limit while their drivers
# see little of it, and repair_design, which sees no wire on the nets that it makes, left 49 such
# pins in the first ECO. A driver that is over the limit itself takes the next stronger cell.
# Otherwise the loads are parted into groups no wider than ECO_GROUP_SPAN_UM, each behind a buffer
# at its centre.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -corner [string tolower $::env(SETUP_CORNER)]
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      lappend found [list [get_pins $name] $limit]
    }
  }
  return $found
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_groups {loads span} {
  set xs [lmap load $loads {lindex [pin_location $load] 0}]
  set ys [lmap load $loads {lindex [pin_location $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 4 || $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] - [lindex [pin_location $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [load_groups [lrange $sorted $half end] $span]]
}

proc stronger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} $name -> stem drive tail]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells */$stem*$tail] {
    if {[regexp "^[string map {. \\.} $stem](\\d+)[string map {. \\.} $tail]\$" [get_name $candidate] -> size] &&
        $size > $drive && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $candidate]
    }
  }
  return [lindex $best 1]
}

set dbu [$block getDbUnitsPerMicron]
set logic_vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set split_buffer [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)_ASAP7_75t_$logic_vt] 0]
set split_nets {}
set stronger 0
set splits 0
foreach entry [slew_violators] {
  lassign $entry pin limit
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $split_nets $net_name]} {
    continue
  }
  dict set split_nets $net_name 1
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set groups [load_groups $loads [expr {$::env(ECO_GROUP_SPAN_UM) * $dbu}]]
  if {$driver eq ""} {
    continue
  }
  # A spare flop keeps its cell. Its net is left to the drive buffers of the rounds below.
  if {[string match spare_* [get_name [get_cells -of_objects $driver]]]} {
    continue
  }
  if {[get_property $driver slew_max] >= $limit || [llength $groups] < 2} {
    set cell [get_cells -of_objects $driver]
    set better [stronger_cell [get_lib_cells -of_objects $cell]]
    if {$better ne ""} {
      replace_cell $cell $better
      incr stronger
    }
    continue
  }
  foreach group $groups {
    set xs [lmap load $group {lindex [pin_location $load] 0}]
    set ys [lmap load $group {lindex [pin_location $load] 1}]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
    insert_buffer -buffer_cell $split_buffer -load_pins $group -location [list $x $y] \
      -buffer_name eco_split_$splits -net_name eco_split_$splits
    incr splits
  }
}
puts "ECO: [dict size $split_nets] nets over the slew limit, $stronger drivers made stronger, $splits split buffers"

hold_spare_flops $results/4_spare_cells.txt 1
repair_design
hold_spare_flops $results/4_spare_cells.txt 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

# LEGALIZE THE CHANGED CELLS
# Only the given cells move. Every other placed cell is locked while the legalizer runs.
proc legalize_only {movable} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_only $changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
puts "ECO: [llength $changed] new, resized or moved cells ($moved moved),\
  [dict size $touched_nets] nets changed"

# ROUTE AGAIN
# With only the touched nets routed again, the router stopped with DRT-1231 four times in three
# attempts, each on a pin of a cell beside the changed ones whose access the kept wires around it
# blocked. Every signal wire is therefore taken out, the global route guides are kept, and the
# whole block is routed again in detail. Clock nets that the ECO did not touch keep their wires,
# because the branches were balanced on them. Routed again with the rest in signoff-11, they took
# scan_clk's insertion from 349.5 ps to 353.5 ps.
proc destroy_wires {} {
  global touched_nets
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
      continue
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
set rerouted [destroy_wires]
global_connect
global_route -end_incremental -congestion_report_file $results/reports/6_eco_congestion.rpt

# Should a pin still lack an access point, its cell's nets lose their wires and the router starts
# again.
set reopened {}
proc route_in_detail {} {
  global results reopened
  set block [ord::get_db_block]
  set retries 20
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $results/reports/6_eco_drc.rpt \
      -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> name] || $attempt == $retries} {
      error $message
    }
    set inst ""
    foreach candidate [$block getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq [string map {\\ ""} $name]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      error "DRT-1231 on $name, which is no instance"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend reopened $name
    puts "ECO: no access point on $name, its nets are routed again"
  }
}
route_in_detail

# CHANGED NETS ON EXTRACTED WIRE
# The repairs above placed their cells without the wire that the router then gave them, and in
# signoff-5 a hold buffer so placed drove a long scan net to 457 ps. The routed layout is extracted
# and checked for slew and capacitance at every corner. Each net over a limit gets a buffer beside
# its driver, which then drives only that buffer, and is routed again. The stage fails if a pin is
# still over after ECO_EXTRACT_ROUNDS rounds. Each round routes the whole block again, for the
# same reason as above.
proc electrical_violators {} {
  set found {}
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner [string tolower $corner]
    set text [utl::redirectStringEnd]
    set parsed 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        dict set found [get_full_name [get_nets -of_objects [get_pins $name]]] $corner
        incr parsed
      }
    }
    if {$parsed != [regexp -all {\(VIOLATED\)} $text]} {
      error "unparsed violation lines in report_check_types at $corner"
    }
  }
  return $found
}

define_process_corner -ext_model_index 0 X
set drive_buffer [lindex [get_lib_cells */$::env(ECO_DRIVE_BUFFER)_ASAP7_75t_$logic_vt] 0]
set drive_buffers 0
for {set round 0} {1} {incr round} {
  # Extraction drops the router's patches from the database, so the layout is written before it.
  # In signoff-8 a database written after it streamed a GDS with 2,392 of its 80,000 patches.
  check_spares $results/4_spare_cells.txt
  write_db $results/6_eco.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/6_eco_check.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner [string tolower $corner] $results/6_eco_check.spef
  }
  set over [electrical_violators]
  puts "ECO: round $round on extracted wire, [dict size $over] nets over the slew or capacitance limit"
  if {![dict size $over]} {
    break
  }
  if {$round == $::env(ECO_EXTRACT_ROUNDS)} {
    error "[dict size $over] nets still over the slew or capacitance limit: [dict keys $over]"
  }
  global_route -start_incremental
  set added {}
  foreach net_name [dict keys $over] {
    set net [get_nets $net_name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      error "clock net $net_name is over the slew or capacitance limit"
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {$driver eq "" || ![llength $loads]} {
      error "net $net_name is over a limit with no driver pin or no load pin"
    }
    puts "ECO: $net_name over a limit at [dict get $over $net_name], driven by [get_full_name $driver]"
    set db_net [sta::sta_to_db_net $net]
    lassign [pin_location $driver] x y
    insert_buffer -buffer_cell $drive_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drive_$drive_buffers -net_name eco_drive_$drive_buffers
    # The new buffer is found as the only load left on the driver's net, since insert_buffer may
    # add a number to the names that it is given.
    set new ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        set new [$iterm getInst]
      }
    }
    if {$new eq "" || [[$new getMaster] getName] ne [get_name $drive_buffer]} {
      error "no drive buffer found on $net_name"
    }
    lappend added $new
    incr drive_buffers
  }
  legalize_only $added
  destroy_wires
  global_connect
  global_route -end_incremental
  route_in_detail
}

# SETUP ON THE FINAL WIRE
# The setup repair above timed its new cells and the routes of the touched nets on estimates. The
# final extracted layout is repaired for setup once more by threshold swaps alone, which keep each
# cell's footprint and pins, so no wire changes. In signoff-11 two swaps would have taken setup
# from -70.7 ps to +18.2 ps. The finishing stage makes the swaps, since extraction has dropped the
# router's patches from the database in memory.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $::env(ECO_SWAP_MARGIN_PS) -verbose
set swaps [open $results/6_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
    incr swapped
  }
}
close $swaps
set setup_slack [sta::format_time [sta::worst_slack_cmd max] 1]
set hold_slack [sta::format_time [sta::worst_slack_cmd min] 1]
puts "ECO: $swapped threshold swaps, setup $setup_slack ps, hold $hold_slack ps on the final extracted wire"
file delete $results/6_eco_check.spef

# REPORT
# The patched layout is extracted and timed again by the finishing stage.
set violations 0
if {[file exists $results/reports/6_eco_drc.rpt]} {
  set file [open $results/reports/6_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
set report [open $results/reports/6_eco.rpt w]
puts $report [format "changed cells           %d (%d moved)" [llength $changed] $moved]
puts $report [format "nets changed            %d" [dict size $touched_nets]]
puts $report [format "nets routed again       %d" $rerouted]
puts $report [format "pins given new access   %d" [llength $reopened]]
puts $report [format "drive buffers           %d, in %d rounds on extracted wire" $drive_buffers $round]
puts $report [format "threshold swaps         %d" $swapped]
puts $report "setup on final wire     $setup_slack ps"
puts $report "hold on final wire      $hold_slack ps"
puts $report [format "DRC violations          %d" $violations]
puts $report [format "ECO time                %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec cat $results/reports/6_eco.rpt]
if {$violations} {
  error "$violations DRC violations after the ECO route"
}
