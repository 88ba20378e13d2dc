# CORE AND FABRIC
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fab_clk leaves the same PLL as core_clk with its rising edges on every other core edge, so the
# pair is timed as synchronous and core/fab data has one core period with no exception.
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# LIVE VIDEO
create_clock -name vid_clk -period 3333 [get_ports vid_clk]
set_clock_uncertainty -setup 100 [get_clocks vid_clk]
set_clock_uncertainty -hold 10 [get_clocks vid_clk]

# EMULATOR
create_clock -name emu_clk -period 20000 [get_ports emu_clk]
set_clock_uncertainty -setup 600 [get_clocks emu_clk]
set_clock_uncertainty -hold 10 [get_clocks emu_clk]
