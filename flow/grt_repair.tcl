source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
read_db $results/6_grt_balanced.odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

set block [ord::get_db_block]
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

# GLOBAL ROUTE OF THE BALANCED TREE
# The balance moved the clock arrivals, so the constraints are read in a session of their own on
# the balanced tree's global route wire, and each port delay counts from the register that is now
# nearest the mean arrival. Read again in the balance session, the port files took over half an
# hour, because every path tag there carries the scan exceptions.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion [list $results/reports/6_grt_congestion.rpt $results/reports/6_grt_congestion_design.rpt \
  $results/reports/6_grt_congestion_balanced.rpt $results/reports/6_grt_congestion_timing.rpt]
file delete [lindex $congestion 2] [lindex $congestion 3]
if {[catch {global_route -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
    -congestion_report_file [lindex $congestion 2]} message]} {
  write_db $results/6_grt_failed.odb
  error $message
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
write_stage_report $results/reports/6_grt_balanced.rpt "global route after the branch balance"

# TIMING REPAIR
# Moved and new cells are legalized and their nets routed again incrementally.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
set cells_hold [llength [$block getInsts]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion 3]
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
# The first two reports are those of the balance session.
set overflow 0
foreach path [lrange $congestion 2 end] {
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
puts $report [format "repair session time     %d s" [expr {[clock seconds] - $start}]]
close $report
if {$overflow > 0} {
  error "global route overflow $overflow"
}
if {$worst < $::env(DRT_MIN_SLACK_PS)} {
  error "setup slack $worst ps is below $::env(DRT_MIN_SLACK_PS) ps after global route"
}
