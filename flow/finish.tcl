source flow/checks.tcl
source flow/stage_report.tcl

set results $::env(RESULTS)
set design $::env(DESIGN)
set final $results/$::env(FINAL)
read_db $results/$::env(FINISH_INPUT).odb
source flow/corners.tcl
source flow/clock_vt.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set start [clock seconds]

# THRESHOLD SWAPS OF THE ECO
if {[info exists ::env(FINISH_SWAPS)]} {
  set file [open $::env(FINISH_SWAPS)]
  set swapped 0
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "threshold swap $line names no cell or no master"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $file
  puts "FINISH: $swapped threshold swaps of the ECO"
}

# FILL
# Plain fillers close every row. Decap cells are left out, because added after routing they can
# break spacing to the wires.
set fillers {}
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CTS_VT)]] {
  foreach filler $::env(FILL_CELLS) {
    lappend fillers ${filler}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
check_spares $::env(RESULTS)/4_spare_cells.txt

# FINAL DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v

# PARASITICS AND FINAL TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner [string tolower $corner] $final.spef
}
write_stage_report $results/reports/$::env(FINAL).rpt "routed and extracted"

# GDS
# The platform's KLayout technology gives the layer map. The fakeram and fakeregfile macros ship
# no layout, so they stay black boxes.
set lefs [list $::env(TECH_LEF)]
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CTS_VT)]] {
  lappend lefs $::env(LEF_DIR)/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  lappend lefs $::env(LEF_DIR)/$macro.lef
}
set gds_files {}
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CTS_VT)]] {
  lappend gds_files $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds
}
exec klayout -zz -r flow/stream.py \
  -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap path $lefs {file normalize $path}] " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd def_file=[file normalize $final.def] \
  -rd top=$design \
  -rd out_file=$final.gds \
  -rd allow_empty=$::env(GDS_ALLOW_EMPTY) >@ stdout 2>@ stderr

# RESERVED M7 TRACKS IN THE LAYOUT
exec klayout -zz -r flow/reserved_tracks.py -rd layout_file=$final.gds >@ stdout 2>@ stderr
puts "FINISH: done in [expr {[clock seconds] - $start}] s"
