source flow/checks.tcl

read_db $::env(RESULTS)/4_place.odb
source flow/corners.tcl

read_flow_sdc $::env(FLOW_SDC)
check_constrained
check_macros
check_supplies
