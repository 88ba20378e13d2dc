source flow/checks.tcl

set results $::env(RESULTS)
read_db $results/3_scan.odb
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# CONSTRAINTS
read_flow_sdc $::env(FLOW_SDC)
check_constrained

# GLOBAL PLACEMENT
# Routability-driven as well, because every bank channel takes about 270 macro pins from each side.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $results/4_global.odb

# SPARE CELLS AND SCAN CHAINS
source flow/spare_cells.tcl
check_spares $results/4_spare_cells.txt 0
source flow/scan_stitch.tcl
check_spares $results/4_spare_cells.txt

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT)

# Wide selects such as a bank's write request leave repair_design with long buffer chains, so the
# setup paths are repaired here rather than left for the clock tree stage.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_spares $results/4_spare_cells.txt
write_db $results/4_place.odb

# TIMING AT THE SETUP CORNER
estimate_parasitics -placement
set corner [string tolower $::env(SETUP_CORNER)]
set report [open $results/reports/4_place.rpt w]
puts $report [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" violations]
foreach clock [all_clocks] {
  set name [get_name $clock]
  utl::redirectStringBegin
  report_checks -path_delay max -corner $corner -path_group $name -group_path_count 1000000 \
    -endpoint_path_count 1 -format end
  set text [utl::redirectStringEnd]
  set worst ""
  set total 0.0
  set violations 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violations
      }
    }
  }
  puts $report [format "%-10s %10s %12.1f %10d" $name $worst $total $violations]
}

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan was sized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report ""
puts $report [format "standard cells          %d (taps aside)" $cells]
puts $report [format "standard cell area      %.1f um2 (taps included)" $cell_area]
puts $report [format "utilization             %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "SLVT share              %.1f %%" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $results/reports/4_place.rpt]

# WORST PATHS
file delete $results/reports/4_place_paths.rpt
foreach clock [all_clocks] {
  report_checks -path_delay max -corner $corner -path_group [get_name $clock] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $results/reports/4_place_paths.rpt
}
