# The kit's FF and SS views differ in a few XOR and half-adder arcs, and the macro views are read
# once a corner under one library name.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# LIBERTY BY CORNER
# The macros have a typical view only, so one file serves every corner, with a larger derate.
define_corners {*}[string tolower $::env(CORNERS)]
foreach corner $::env(CORNERS) {
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner [string tolower $corner] \
        [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner [string tolower $corner] \
      [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner [string tolower $corner] $::env(LIB_DIR)/$macro.lib
  }
}
