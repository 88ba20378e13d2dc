set constraints [file dirname [info script]]

source $constraints/quartz_vsb_clocks.sdc

# MODE
# Functional mode: the clock muxes pass the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the chip ties the scan inputs low, and the chain heads ignore them with scan_en
# at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

source $constraints/quartz_vsb_common.sdc
source $constraints/quartz_vsb_ports.sdc
source $constraints/quartz_vsb_crossings.sdc

# SCAN CHAINS
# The synthesized netlist has no scan flop yet, so these follow the swap.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_data]} {
  # With scan_en at 0 no scan data is captured, but the chains still cross clock domains through
  # lockup latches. Every path into an SI pin is bounded by the core period.
  set_max_delay 1000 -ignore_clock_latency -to $scan_data
  # Hold into SI is checked in shift, where the chains are in use. tests/scan_enable.tcl shows that
  # every scan flop's SE is scan_en through buffers, so SI is never captured here.
  set_false_path -hold -to $scan_data
  # scan_out follows the last flop of each chain and is only strobed in shift, so in this mode it
  # is bounded by the core period.
  set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Hold at scan_out is checked in shift.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
