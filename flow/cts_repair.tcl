source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
read_db $results/5_cts_tree.odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# CONSTRAINTS ON THE FINISHED TREE
# Each port delay counts from the register whose clock arrival is nearest the mean at every
# corner, chosen when the SDC is read. The tree stage pads its branches after its own reading, so
# the constraints are read again here, in a session of their own, on the padded tree's estimated
# wire, as sign-off reads them on its extracted wire.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with a hold margin for the step from
# estimated to extracted parasitics.
set cells_before [llength [$block getInsts]]
hold_spare_flops $results/4_spare_cells.txt 1
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT)
hold_spare_flops $results/4_spare_cells.txt 0
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
# The platform bars the *xp* cells, the HB delay cells among them. They are freed for hold repair
# alone, where one delay cell takes the place of several buffers.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT) \
  -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)
set cells_hold [llength [$block getInsts]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_spares $results/4_spare_cells.txt
write_db $results/5_cts.odb

# REPORTS
estimate_parasitics -placement
write_stage_report $results/reports/5_cts.rpt "clock tree and repair"
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set report [open $results/reports/5_cts.rpt a]
puts $report ""
set pads 0
set scan_pads 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_pad_\d+$} [$inst getName]]} {
    incr pads
  } elseif {[regexp {^(core|fab|vid|emu)_clk_pad} [$inst getName]]} {
    incr scan_pads
  }
}
puts $report [format "clock pad buffers       %d branch, %d tree" $pads $scan_pads]
puts $report [format "cells added by setup    %d" [expr {$cells_setup - $cells_before}]]
puts $report [format "hold buffers            %d, %.1f um2, %.2f %% of cell area" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "run time                %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec tail -n 5 $results/reports/5_cts.rpt]
