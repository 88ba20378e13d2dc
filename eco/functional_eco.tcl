source flow/checks.tcl
source flow/stage_report.tcl
package require json

set base $::env(BASE_RESULTS)
set results $::env(RESULTS)
read_db $base/$::env(BASE_FINAL).odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner [string tolower $corner] $base/$::env(BASE_FINAL).spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
write_stage_report $results/reports/8_eco_before.rpt "release 1.1, routed and extracted"
# The ECO must leave setup and hold no worse than release 1.1 left them, or than zero.
set base_setup [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set base_hold [expr {min(0.0, [sta::worst_slack_cmd min] * 1e12)}]

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# NAMES
# The database escapes the brackets of flattened names, and the patch does not.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no instance $name in the release 1.1 layout"
  }
  return [dict get $by_name $name]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets whose pins change, routed again at the end
set touched_nets {}
proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] $net
  }
}

remove_fillers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PORT BUFFERS
# Every input of release 1.1 that has loads drives them through one buffer beside its pin, with hold
# buffers in front of it on some inputs, and a cone takes that input buffer's output. An input that
# had no load gets a buffer of the same cell.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc port_buffer_net {port} {
  global block db
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set step $net
  while {[set buffer [single_load $step]] ne "" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    set step [output_net $buffer]
    if {[string match input* [$buffer getName]]} {
      return $step
    }
  }
  if {[llength [$net getITerms]]} {
    error "input $port has loads but no input buffer"
  }
  set model ""
  foreach inst [$block getInsts] {
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set model [$inst getMaster]
      break
    }
  }
  set buffer [odb::dbInst_create $block $model eco_input_[string map {[ _ ] ""} $port]]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  # A Verilog reader rejects a cell and a net of one name.
  set output [odb::dbNet_create $block eco_input_[string map {[ _ ] ""} $port]_buffered]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch_net $net
  return $output
}

# NETS OF THE PATCH
# A cone's inputs are nets of the layout, found from their driving pin or port. Every other net of
# the patch is new.
set net_map {}
set new_nets 0
proc patch_net {name} {
  global net_map new_nets block patch
  if {[dict exists $net_map $name]} {
    return [dict get $net_map $name]
  }
  if {[regexp {^1'b[01]$} $name]} {
    error "constant $name in the patch, which synthesis ties with cells"
  }
  set net "NULL"
  if {[dict exists $patch leaves $name]} {
    set leaf [dict get $patch leaves $name]
    if {[dict exists $leaf port]} {
      set net [port_buffer_net [dict get $leaf port]]
    } elseif {[dict exists $leaf instance]} {
      set iterm [[find_inst [dict get $leaf instance]] findITerm [dict get $leaf pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_$new_nets]
        incr new_nets
        $iterm connect $net
      }
    }
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_$new_nets]
    incr new_nets
  }
  touch_net $net
  dict set net_map $name $net
  return $net
}

# NEW AND CHANGED REGISTERS
# New registers take the scan twin of their flop and the names that synthesis gave them. A changed
# register keeps its cell and place and takes the new cone at D.
set new_cells {}
set new_registers {}
set old_d_nets {}
foreach register [dict get $patch registers] {
  set name [dict get $register cell]
  if {[dict get $register new]} {
    if {![regexp {_ASAP7_75t_(\w+)$} [dict get $register master] -> tag]} {
      error "unexpected flop [dict get $register master]"
    }
    set master [$db findMaster $::env(SCAN_TWIN)_ASAP7_75t_$tag]
    if {[$block findInst [db_name $name]] ne "NULL"} {
      error "$name already exists"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    dict set by_name $name $inst
    dict for {pin net} [dict get $register q] {
      [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
    lappend new_registers [list $inst $register]
  } else {
    set inst [find_inst $name]
    set d [$inst findITerm D]
    set old [$d getNet]
    $d disconnect
    lappend old_d_nets $old
    touch_net $old
  }
  [$inst findITerm D] connect [patch_net [dict get $register d]]
}

# CONE CELLS
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  dict for {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_cells $inst
}
puts "ECO: [llength $new_registers] new registers, [expr {[llength $new_cells] - [llength $new_registers]}]\
  cone cells and port buffers, $new_nets new nets"

# SWEEP
# The old cones of the changed registers are removed wherever nothing else reads them, hold
# buffers included. Registers, macros, clock gates and clock cells stay.
set removed_cells {}
set stack $old_d_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  # A cell with a second output still in use stays.
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set used 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[$net getSigType] eq "CLOCK" || [[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
    error "[$driver getName] ($master) would be left driving nothing"
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed_cells [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    if {[$input getSigType] ni {POWER GROUND}} {
      touch_net $input
      lappend stack $input
    }
  }
}
dict for {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched_nets $name
  }
}
puts "ECO: [llength $removed_cells] cells of the old cones removed"

# PLACEMENT
# A new bit of an existing vector starts at the centre of that vector's other bits. Every other new
# cell starts at the mean place of the placed pins on its nets, repeated so that cells deep in a
# cone settle between their inputs and outputs. The legalizer then moves only the new cells, into
# the nearest free sites.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set fixed_centre {}
set positions {}
foreach inst $new_cells {
  dict set positions [$inst getName] ""
}
set anchored {}
foreach entry $new_registers {
  lassign $entry inst register
  set siblings [dict get $register siblings]
  if {![llength $siblings]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sibling $siblings {
    lassign [inst_centre [find_inst $sibling]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set positions [$inst getName] [list [expr {$sum_x / [llength $siblings]}] [expr {$sum_y / [llength $siblings]}]]
  dict set anchored [$inst getName] 1
}
for {set round 0} {$round < $::env(ECO_SEED_ROUNDS)} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $positions $other_name]} {
          set place [dict get $positions $other_name]
          if {$place eq ""} {
            continue
          }
        } else {
          set place [inst_centre $other_inst]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  set place [dict get $positions [$inst getName]]
  if {$place eq ""} {
    error "[$inst getName] has no placed neighbour"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $place 0] - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $place 1] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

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
legalize_only $new_cells

# CLOCK HOOKUP
# A new register joins the clock net of the nearest register that shares its clock in the patched
# netlist, which puts it on an existing leaf of the same tree, gate or branch. A leaf takes at most
# ECO_LEAF_SINKS new registers, because the new bits of a vector start at one point and would
# otherwise all load the leaf nearest to it.
proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaf_loads {}
foreach entry $new_registers {
  lassign $entry inst register
  set best ""
  set best_distance 0
  foreach peer_name [dict get $register clock_peers] {
    set peer [find_inst $peer_name]
    set peer_leaf [[$peer findITerm CLK] getNet]
    if {[dict exists $leaf_loads [$peer_leaf getName]] &&
        [llength [dict get $leaf_loads [$peer_leaf getName]]] >= $::env(ECO_LEAF_SINKS)} {
      continue
    }
    set gap [distance $inst $peer]
    if {$best eq "" || $gap < $best_distance} {
      set best $peer
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch_net $leaf
  dict lappend leaf_loads [$leaf getName] [$inst getName]
}
dict for {leaf added} $leaf_loads {
  set sinks [llength [[$block findNet $leaf] getITerms]]
  puts [format "CLOCK: %-40s %2d new sinks, %3d pins" $leaf [llength $added] $sinks]
}

# SCAN HOOKUP
# A new flop goes into a chain right after the nearest scan flop of its own clock whose successor
# is of that clock too, so that no chain gains a clock crossing or a lockup latch. The new flop
# takes that flop's shift enable. Flops with an asynchronous reset shift through a mux in front of
# D and have no shift pins, so none of them is taken as either neighbour. A chain's last flop is
# not taken either, so that scan_out keeps its output buffer.
proc functional_clock {inst} {
  foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
    if {[get_name $clock] ne $::env(SCAN_CLOCK)} {
      return [get_name $clock]
    }
  }
  return ""
}
set chains {}
set file [open $base/6_eco_scan_chains.txt]
set chain -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+)$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  lockup (\S+)$} $line -> name]} {
    dict lappend chains $chain [list lockup $name]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain [list flop $name]
  } else {
    error "unparsed line in the scan chain listing: $line"
  }
}
close $file

set slots {}
dict for {chain members} $chains {
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] kind name
    if {$kind ne "flop"} {
      continue
    }
    set inst [find_inst $name]
    if {[$inst findITerm SE] eq "NULL"} {
      continue
    }
    set clock [functional_clock $inst]
    set next [lindex $members [expr {$index + 1}]]
    if {$next eq ""} {
      continue
    }
    lassign $next next_kind next_name
    if {$next_kind ne "flop"} {
      continue
    }
    set next_inst [find_inst $next_name]
    if {[$next_inst findITerm SI] eq "NULL" || [functional_clock $next_inst] ne $clock} {
      continue
    }
    dict lappend slots $clock [list $chain $name $inst]
  }
}

# Each flop already added to a chain counts as ECO_CHAIN_WEIGHT_UM more distance to its slots, which
# spreads the new flops over the chains that pass them.
set chain_weight [expr {$::env(ECO_CHAIN_WEIGHT_UM) * $dbu}]
set chain_added {}
dict for {chain members} $chains {
  dict set chain_added $chain 0
}
set inserted {}
foreach entry $new_registers {
  lassign $entry inst register
  set clock [functional_clock $inst]
  if {$clock eq "" || ![dict exists $slots $clock]} {
    error "[$inst getName] has no functional clock with a free chain slot"
  }
  set best ""
  set best_distance 0
  foreach slot [dict get $slots $clock] {
    lassign $slot chain name neighbour
    set gap [expr {[distance $inst $neighbour] + [dict get $chain_added $chain] * $chain_weight}]
    if {$best eq "" || $gap < $best_distance} {
      set best $slot
      set best_distance $gap
    }
  }
  lassign $best chain name neighbour
  dict incr chain_added $chain
  dict lappend inserted $name [$inst getName]
  # The successor's shift input, or the chain's scan_out port, moves to the new flop's output.
  set members [dict get $chains $chain]
  set index [lsearch -exact -index 1 $members $name]
  set next [lindex $members [expr {$index + 1}]]
  set neighbour_out [[$neighbour findITerm QN] getNet]
  set new_out [[$inst findITerm QN] getNet]
  set successor [find_inst [lindex $next 1]]
  set si [$successor findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  $si connect $new_out
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch_net $chain_net
  touch_net $new_out
  touch_net [[$neighbour findITerm SE] getNet]
  set members [linsert $members [expr {$index + 1}] [list flop [string map {\\ ""} [$inst getName]]]]
  dict set chains $chain $members
  # A later flop may follow this one, which is now the slot's flop of its own clock.
  dict lappend slots $clock [list $chain [string map {\\ ""} [$inst getName]] $inst]
}

# The listing keeps the name of release 1.1's, which the view and scan protocol scripts read.
set listing [open $results/6_eco_scan_chains.txt w]
set lengths {}
dict for {chain members} $chains {
  puts $listing "chain $chain $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\]"
  set flops 0
  foreach member $members {
    lassign $member kind name
    if {$kind eq "lockup"} {
      puts $listing "  lockup $name"
    } else {
      puts $listing "  $name"
      incr flops
    }
  }
  lappend lengths $flops
}
close $listing
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "SCAN: chains of $shortest to $longest flops ([format %.1f [expr {100.0 * ($longest - $shortest) / $shortest}]]%)"
if {$longest > 1.1 * $shortest} {
  error "scan chains are no longer within 10%: $lengths"
}

# TIMING REPAIR
# Slew, capacitance and fanout are repaired with every old cell held dont-touch, so that only new
# cells are sized and only new nets buffered. Setup is repaired only where the ECO left it worse
# than release 1.1 did, and by buffering alone, because the repairer's other moves resize or rewire
# old cells. Hold repair inserts delay cells in front of the short paths' loads, which leaves every
# old cell in its place.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc hold_old_cells {held} {
  global new_names
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch $held
    }
  }
}
proc repair_eco_timing {} {
  global base_setup
  hold_old_cells 1
  repair_design
  hold_old_cells 0
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup_slack < $base_setup} {
    puts [format "ECO: setup %.1f ps against %.1f ps in release 1.1, repaired by buffering" $setup_slack $base_setup]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -sequence buffer -verbose
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
    -verbose
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_eco_timing

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_only $changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "cells of release 1.1 moved: [lrange $moved 0 9]"
}
set resized {}
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    lappend resized [$inst getName]
  }
}
puts "ECO: [llength $changed] new or resized cells, [llength $resized] of them from release 1.1"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}

# ROUTE WHAT CHANGED
# Only the touched nets lose their wires. Where the router finds a pin without an access point, the
# nets of that pin's cell are taken out too and the router starts again.
set rerouted 0
dict for {name net} $touched_nets {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_connect
global_route -end_incremental -congestion_report_file $results/reports/8_eco_congestion.rpt

# The retry and the violation parser below repeat those of flow/eco.tcl, which builds release
# 1.1's database and so stays as it is.
set reopened {}
proc route_in_detail {} {
  global results reopened
  set block [ord::get_db_block]
  set retries 20
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $results/reports/8_eco_drc.rpt \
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
        touch_net $net
      }
    }
    lappend reopened $name
    puts "ECO: no access point on $name, its nets are routed again"
  }
}
route_in_detail

# CHANGED NETS ON EXTRACTED WIRE
# The repairs above saw no wire on the new nets. The routed layout is extracted and timed at every
# corner. A net over the slew or capacitance limit gets a buffer beside its driver, and setup or
# hold short of the margins is repaired again on the extracted wire in the same way.
# The touched nets are then routed again, for up to ECO_EXTRACT_ROUNDS rounds, and the stage fails
# if anything is still short.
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

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

define_process_corner -ext_model_index 0 X
set logic_vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set drive_buffer [lindex [get_lib_cells */$::env(ECO_DRIVE_BUFFER)_ASAP7_75t_$logic_vt] 0]
set setup_corner [string tolower $::env(SETUP_CORNER)]
set hold_corner [string tolower $::env(HOLD_CORNER)]
set drive_buffers 0
for {set round 0} {1} {incr round} {
  # Extraction drops the router's patches from the database, so the layout is written before it.
  write_db $results/8_eco.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/8_eco_check.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner [string tolower $corner] $results/8_eco_check.spef
  }
  set over [electrical_violators]
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "ECO: round %d on extracted wire, %d nets over the slew or capacitance limit, setup %.1f ps, hold %.1f ps" \
    $round [dict size $over] $setup_slack $hold_slack]
  set timing_short [expr {$setup_slack < $base_setup || $hold_slack < $base_hold}]
  if {![dict size $over] && !$timing_short} {
    break
  }
  if {$round == $::env(ECO_EXTRACT_ROUNDS)} {
    error "still short after $round rounds: [dict size $over] nets over a limit, setup $setup_slack ps, hold $hold_slack ps"
  }
  set before_round {}
  foreach inst [$block getInsts] {
    dict set before_round [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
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
    lassign [pin_location $driver] x y
    insert_buffer -buffer_cell $drive_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drive_$drive_buffers -net_name eco_drive_$drive_buffers
    incr drive_buffers
  }
  if {$timing_short} {
    repair_eco_timing
  }
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne [[$inst getMaster] getName]} {
      lappend added $inst
      dict set new_names $name 1
    }
  }
  legalize_only $added
  set round_nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_nets [$net getName] $net
        touch_net $net
      }
    }
  }
  dict for {name net} $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  route_in_detail
}
file delete $results/8_eco_check.spef

# REPORT
set violations 0
if {[file exists $results/reports/8_eco_drc.rpt]} {
  set file [open $results/reports/8_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
set file [open $results/reports/8_eco_removed.txt w]
foreach entry $removed_cells {
  puts $file [join $entry " "]
}
close $file
set report [open $results/reports/8_eco.rpt w]
puts $report [format "new registers           %d" [llength $new_registers]]
puts $report [format "cone and port buffers   %d" [expr {[llength $new_cells] - [llength $new_registers]}]]
puts $report [format "cells removed           %d" [llength $removed_cells]]
puts $report [format "new or resized cells    %d" [llength $changed]]
puts $report [format "nets routed again       %d" [dict size $touched_nets]]
puts $report [format "pins given new access   %d" [llength $reopened]]
puts $report [format "drive buffers           %d, in %d rounds on extracted wire" $drive_buffers $round]
puts $report [format "scan chains             %d to %d flops" $shortest $longest]
puts $report [format "DRC violations          %d" $violations]
puts $report [format "ECO time                %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec cat $results/reports/8_eco.rpt]
if {$violations} {
  error "$violations DRC violations after the ECO route"
}
