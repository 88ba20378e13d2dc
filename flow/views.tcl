set results $::env(RESULTS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
file mkdir $results/views
read_db $results/$::env(FINAL).odb

# LIBERTY OF ONE CORNER
# A view is written in a session that holds its corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CTS_VT)]] {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_spef $results/$::env(FINAL).spef

# CONSTRAINTS
# The top drives our inputs with its own cells, so the view leaves out the port drivers of our
# constraints. Counted in, they would add about 25 ps to every arc from an input.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/quartz_vsb_func.sdc
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell

write_timing_model -library_name ${design}_[string tolower $corner] \
  $results/views/${design}_[string tolower $corner].lib
puts "VIEWS: $results/views/${design}_[string tolower $corner].lib"
