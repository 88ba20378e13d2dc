source flow/checks.tcl

set results $::env(RESULTS)
read_db $results/6_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set start [clock seconds]

# Markers in a router report, one for each rule violation.
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
  return $count
}

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $results/reports/6_route_drc.rpt -output_maze $results/6_route_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas -report_file $results/reports/6_route_antennas.rpt
check_spares $results/4_spare_cells.txt
write_db $results/6_route.odb

# ROUTE REPORT
set violations [count_markers $results/reports/6_route_drc.rpt]
set layers [[ord::get_db_tech] getLayers]
set by_type {}
set by_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  foreach layer $layers length [drt::route_layer_lengths $wire] {
    if {[$layer getType] eq "ROUTING" && $length} {
      dict incr by_layer [$layer getName] $length
      dict incr by_type [string tolower [$net getSigType]] $length
    }
  }
}
set report [open $results/reports/6_route.rpt w]
puts $report [format "DRC violations          %d" $violations]
dict for {name length} [dict merge $by_type $by_layer] {
  puts $report [format "wire length %-11s %.0f um" $name [expr {$length / double($dbu)}]]
}
puts $report [format "detailed route time     %d s" [expr {[clock seconds] - $start}]]
close $report
puts [exec cat $results/reports/6_route.rpt]
