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

# DESIGN REPAIR AND BRANCH BALANCE
# Wire parasitics from the global route replace the placement estimate. The clock branches are
# padded again on the global route's wire, so that the timing repair that follows sees the
# arrivals that the routed layout will have. The balance destroys routed pad nets, so it runs
# inside the incremental route: outside it the router crashed at the next legalization.
hold_spare_flops $results/4_spare_cells.txt 1
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT)
hold_spare_flops $results/4_spare_cells.txt 0
global_route -start_incremental
balance_branches grt
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion 1]
check_placement -verbose
global_connect
check_spares $results/4_spare_cells.txt
write_db $results/6_grt_balanced.odb
