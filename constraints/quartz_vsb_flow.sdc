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
