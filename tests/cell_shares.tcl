if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  puts "CELL SHARES FAIL: DB is not set"
  exit 2
}
set starting [expr {[info exists ::env(STARTING)] && $::env(STARTING) ne "" ? $::env(STARTING) : \
  "build/quartz_vsb/3_scan.odb"}]
foreach file [list $::env(DB) $starting] {
  if {![file readable $file]} {
    puts "CELL SHARES FAIL: cannot read $file"
    exit 2
  }
}

# Standard cells, taps and macros of one block. Fillers count for nothing, and taps are kept
# apart from the logic cells.
proc tally {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts {cells 0 slvt 0 taps 0 macros 0 fillers 0 spares 0}
  set areas {cells 0.0 slvt 0.0 taps 0.0 macros 0.0 fillers 0.0 spares 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fillers
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
      if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
        dict set areas spares [expr {[dict get $areas spares] + $area}]
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr counts slvt
        dict set areas slvt [expr {[dict get $areas slvt] + $area}]
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / \
    $core_area}]
  return [list $counts $areas $core_area $utilization]
}

# DATABASE
read_db $::env(DB)
lassign [tally [ord::get_db_block]] counts areas core_area utilization

# STARTING UTILIZATION
# The core is sized on the scan netlist, so the database after the scan swap gives the starting
# figure.
set starting_db [odb::dbDatabase_create]
odb::read_db $starting_db $starting
lassign [tally [[$starting_db getChip] getBlock]] starting_counts starting_areas - starting_utilization

# REPORT
set cells [dict get $counts cells]
if {!$cells} {
  puts "CELL SHARES FAIL: $::env(DB) has no standard cell"
  exit 2
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / $cells}]
set slvt_area_share [expr {100.0 * [dict get $areas slvt] / [dict get $areas cells]}]
puts [format "CELL SHARES: %d standard cells (%.1f um2), %d taps (%.1f um2), %d macros (%.1f um2), %d fillers left out" \
  $cells [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] [dict get $counts macros] \
  [dict get $areas macros] [dict get $counts fillers]]
puts [format "CELL SHARES: %d spare cells (%.1f um2) among them, %d logic cells (%.1f um2) beside them" \
  [dict get $counts spares] [dict get $areas spares] [expr {$cells - [dict get $counts spares]}] \
  [expr {[dict get $areas cells] - [dict get $areas spares]}]]
puts [format "CELL SHARES: SLVT %d of %d standard cells, %.2f %% by count (%.2f %% by area), taps not counted" \
  [dict get $counts slvt] $cells $slvt_share $slvt_area_share]
puts [format "CELL SHARES: utilization %.2f %% of the %.1f um2 core in %s" $utilization $core_area $::env(DB)]
puts [format "CELL SHARES: starting utilization %.2f %% in %s (%d cells, %d taps, %d macros)" \
  $starting_utilization $starting [dict get $starting_counts cells] [dict get $starting_counts taps] \
  [dict get $starting_counts macros]]

if {$slvt_share > 25} {
  puts [format "CELL SHARES FAIL: SLVT is %.2f %% of the standard cells, over 25 %%" $slvt_share]
  exit 1
}
puts [format "CELL SHARES PASS: SLVT %.2f %%, utilization %.2f %% (starting %.2f %%)" $slvt_share $utilization \
  $starting_utilization]
exit 0
