# A failed command would leave the GUI open, so every step runs under catch and ends the session.
if {[catch {
  read_db $::env(RESULTS)/4_place.odb

  # save_image needs an explicit area when the view has never been drawn.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  # PLACEMENT
  # Cells, macros and soft blockages, without the power grid, tracks and the reserved M7 tracks.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  save_image -width 1800 -area $area $::env(RESULTS)/4_place.png

  # ROUTING DEMAND
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1800 -area $area $::env(RESULTS)/reports/4_place_rudy.png
  gui::dump_heatmap RUDY $::env(RESULTS)/reports/4_place_rudy.csv

  # Share of the map's bins outside the macros above 80% and 100% of their routing capacity.
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set bins 0
  set high 0
  set over 0
  set worst 0.0
  set channel [open $::env(RESULTS)/reports/4_place_rudy.csv r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set inside 0
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    incr bins
    if {$value > 80.0} {
      incr high
    }
    if {$value > 100.0} {
      incr over
    }
    set worst [expr {max($worst, $value)}]
  }
  close $channel
  set report [open $::env(RESULTS)/reports/4_place_congestion.rpt w]
  puts $report [format "RUDY bins off macros %d" $bins]
  puts $report [format "above 80%%            %.2f %%" [expr {100.0 * $high / $bins}]]
  puts $report [format "above 100%%           %.2f %%" [expr {100.0 * $over / $bins}]]
  puts $report [format "worst bin            %.1f %%" $worst]
  close $report
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
