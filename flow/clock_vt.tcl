# CLOCK BUFFER FLAVOUR
# The clock tree may take its buffers from a flavour that the earlier stages neither place nor
# read, so its views are added here once the database is open.
set clock_vt_tag [string map {VT ""} $::env(CTS_VT)]
if {$::env(CTS_VT) ni $::env(VT_LIST)} {
  if {[[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt_tag] eq "NULL"} {
    read_lef -library $::env(LEF_DIR)/asap7sc7p5t_28_${clock_vt_tag}_1x_220121a.lef
  }
  foreach corner $::env(CORNERS) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner [string tolower $corner] \
        [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_$::env(CTS_VT)_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner [string tolower $corner] \
      [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_$::env(CTS_VT)_${corner}_nldm_*.lib]] 0]
  }
}
