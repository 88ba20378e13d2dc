source flow/checks.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl

set results $::env(RESULTS)
read_db $results/5_cts.odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# Each port delay counts from the register nearest the mean clock arrival when the SDC is read, so
# the tree's wire is estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Markers in a router report, one for each crowded cell or rule violation.
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
  return $count
}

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
set congestion [list $results/reports/6_grt_congestion.rpt $results/reports/6_grt_congestion_design.rpt \
  $results/reports/6_grt_congestion_timing.rpt]
file delete {*}$congestion
if {[catch {global_route -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
    -congestion_report_file [lindex $congestion 0]} message]} {
  write_db $results/6_grt_failed.odb
  error $message
}
estimate_parasitics -global_routing
write_stage_report $results/reports/6_grt_before_repair.rpt "global route before repair"

# REPAIR AFTER GLOBAL ROUTE
# Wire parasitics from the global route replace the placement estimate. Moved and new cells are
# legalized and their nets routed again incrementally. The clock branches are padded again on the
# global route's wire before hold is repaired, so that hold repair here sees the arrivals that the
# routed layout will have. The balance destroys routed pad nets, so it runs inside the incremental
# route: outside it the router crashed at the next legalization, and repair_design after a second
# incremental route stopped with EST-0104.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT)
global_route -start_incremental
balance_branches grt
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion 1]
estimate_parasitics -global_routing
read_port_constraints
write_stage_report $results/reports/6_grt_balanced.rpt "global route after the branch balance"
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
set cells_hold [llength [$block getInsts]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion 2]
check_placement -verbose
global_connect

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this only confirms that none apply.
check_antennas -report_file $results/reports/6_grt_antennas.rpt

estimate_parasitics -global_routing
write_stage_report $results/reports/6_grt.rpt "global route and repair"
write_guides $results/6_route.guide
check_spares $results/4_spare_cells.txt
write_db $results/6_grt.odb

# GATE TO DETAILED ROUTE
# Detailed routing starts only from a global route without overflow and with setup nearly met. The
# router writes its congestion report only while overflow remains, one marker per crowded cell.
set overflow 0
foreach path $congestion {
  incr overflow [count_markers $path]
}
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
