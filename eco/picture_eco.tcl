# A failed command would leave the GUI open, so every step runs under catch and ends the session.
if {[catch {
  read_db $::env(RESULTS)/$::env(FINAL).odb
  package require json

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  # ECO CELLS
  # The cone cells, port buffers and new registers of the patch, highlighted over the placement
  # without wires, fill and tracks.
  set file [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file
  set names {}
  foreach register [dict get $patch registers] {
    if {[dict get $register new]} {
      lappend names [string map {[ \\[ ] \\]} [dict get $register cell]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $names {
    gui::highlight_inst $name 0
  }
  save_image -width 1800 -area $area $::env(RESULTS)/reports/8_eco_cells.png
  puts "PICTURE: [llength $names] ECO cells highlighted"
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
