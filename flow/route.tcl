source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
read_db $results/5_cts.odb
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# RESERVED M7 TRACKS
# Every third M7 track from the first must carry a routing obstruction one wire wide from the
# bottom of the die to the top, so that neither router can use it.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  if {![dict exists $covered [lindex $tracks $index]]} {
    incr missing
  }
}
if {$missing} {
  error "$missing reserved M7 tracks have no routing obstruction"
}
puts "ROUTE: [dict size $covered] reserved M7 tracks obstructed"

# GLOBAL ROUTE
# Capacity kept back per layer, from the congestion of the first global route.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $results/reports/6_grt_congestion.rpt} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
  write_db $results/6_grt_failed.odb
  error $message
}
set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $text] end]
if {$overflow eq ""} {
  error "no congestion report from the global router"
}
estimate_parasitics -global_routing
write_stage_report $results/reports/6_grt_before_repair.rpt "global route before repair"

# REPAIR AFTER GLOBAL ROUTE
# Wire parasitics from the global route replace the placement estimate. Moved and new cells are
# legalized and their nets routed again incrementally.
set cells_before [llength [$block getInsts]]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_grt_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
set cells_hold [llength [$block getInsts]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_grt_repair_timing.rpt
check_placement -verbose
global_connect

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this only confirms that none apply.
check_antennas -report_file $results/reports/6_grt_antennas.rpt

estimate_parasitics -global_routing
write_stage_report $results/reports/6_grt.rpt "global route and repair"
write_guides $results/6_route.guide
write_db $results/6_grt.odb

# GATE TO DETAILED ROUTE
# Detailed routing starts only from a global route without overflow and with setup nearly met.
utl::redirectStringBegin
report_worst_slack -max -digits 1
set text [utl::redirectStringEnd]
regexp {worst slack max ([-0-9.]+)} $text -> worst
set report [open $results/reports/6_grt.rpt a]
puts $report ""
puts $report [format "cells added by repair   %d setup, %d hold" [expr {$cells_setup - $cells_before}] \
  [expr {$cells_hold - $cells_setup}]]
puts $report [format "overflow                %d" $overflow]
puts $report [format "global route time       %d s" [expr {[clock seconds] - $start}]]
close $report
if {$overflow > 0} {
  error "global route overflow $overflow"
}
if {$worst < $::env(DRT_MIN_SLACK_PS)} {
  error "setup slack $worst ps is below $::env(DRT_MIN_SLACK_PS) ps after global route"
}

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $results/reports/6_route_drc.rpt -output_maze $results/6_route_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas -report_file $results/reports/6_route_antennas.rpt
write_db $results/6_route.odb

# ROUTE REPORT
set violations 0
if {[file exists $results/reports/6_route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} \
    [read [open $results/reports/6_route_drc.rpt]]]]
}
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict incr lengths [$net getSigType] [$wire getLength]
  }
}
set report [open $results/reports/6_route.rpt w]
puts $report [format "DRC violations          %d" $violations]
dict for {type length} $lengths {
  puts $report [format "wire length %-11s %.0f um" $type [expr {$length / double($dbu)}]]
}
puts $report [format "detailed route time     %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec cat $results/reports/6_route.rpt]
