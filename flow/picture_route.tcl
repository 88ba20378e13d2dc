# A failed command would leave the GUI open, so every step runs under catch and ends the session.
if {[catch {
  read_db $::env(RESULTS)/$::env(FINAL).odb

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  # ROUTED LAYOUT
  # Signal and clock wires over the cells, without the power grid, fill and tracks.
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1800 -area $area $::env(RESULTS)/$::env(FINAL).png
  save_image -width 700 -area $area $::env(RESULTS)/reports/$::env(FINAL)_small.png

  # CLOCK NETS
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  save_image -width 1800 -area $area $::env(RESULTS)/reports/$::env(FINAL)_clock.png
  save_image -width 700 -area $area $::env(RESULTS)/reports/$::env(FINAL)_clock_small.png

  # SPARE CELLS
  # The placement stage's spare cells, highlighted over the cells without wires.
  gui::set_display_controls "Nets/*" visible false
  set file [open $::env(RESULTS)/4_spare_cells.txt]
  set spares 0
  while {[gets $file line] >= 0} {
    gui::highlight_inst [lindex $line 0] 0
    incr spares
  }
  close $file
  save_image -width 1800 -area $area $::env(RESULTS)/reports/$::env(FINAL)_spares.png
  puts "PICTURE: $spares spare cells highlighted"
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
