set constraints [file dirname [info script]]

source $constraints/quartz_vsb_clocks.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The clock muxes pass either scan_clk or the functional clocks to every tree, never both. test_mode
# and scan_en stay free, so the flow builds and repairs both modes at once.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk fab_clk vid_clk emu_clk}

source $constraints/quartz_vsb_common.sdc
source $constraints/quartz_vsb_ports.sdc
source $constraints/quartz_vsb_crossings.sdc
source $constraints/quartz_vsb_scan.sdc

# SCAN DATA
# SI is captured only with scan_en at 1, which the sign-off modes give only with scan_clk, so paths
# into SI and through the scan muxes' B1 pins from the functional clocks are bounded by the core
# period and left out of hold repair. scan_clk keeps its own setup and hold checks on all of them.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set scan_mux_data [get_pins -quiet *_scan_mux/B1]
set functional [get_clocks {core_clk fab_clk vid_clk emu_clk}]
if {[llength $scan_data]} {
  set_max_delay 1000 -ignore_clock_latency -from $functional -to $scan_data
  set_false_path -hold -from $functional -to $scan_data
}
if {[llength $scan_mux_data]} {
  set_max_delay 1000 -ignore_clock_latency -from $functional -through $scan_mux_data
  set_false_path -hold -from $functional -through $scan_mux_data
}
