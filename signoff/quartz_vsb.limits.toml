kind = "block"
kit = "asap7"
cells = 100000                     # ceiling at twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["vid_clk"]
modes = ["func"]
period_ns = 3.333                  # 300 MHz, the top of the 25 to 300 MHz range
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["emu_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, the top of the 1 to 50 MHz range
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
# AXI4 on the north edge, one channel from the fabric router
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 1.0]
against = "mean"
load_ff = 10.0

# Live video on the west edge
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
against = "mean"

# Emulator pixel bus and command channel on the east edge, across the pad ring and cable
[[timing.port]]
name = ["emu_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
against = "mean"
load_ff = 20.0

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACRO POWER FOR IR ANALYSIS
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 0.8

# OUTLINE
# Fixed at RTL freeze: a 257.04 x 172.80 um die around a 252.72 x 168.48 um core, which the
# synthesized cell and macro area give at 52% starting utilization, 1.5:1 with the long side north.
[[goal]]
figure = "die_area_um2"
min = 44416.0
max = 44417.0

# THROUGHPUT
# Printed by the sustained workload run of the bench.
[[goal]]
figure = "bench_live_words_per_cycle"    # live words that reach the frame buffer per vid_clk cycle with a valid word, at 300 MHz
min = 1.0

[[goal]]
figure = "bench_emu_pixels_per_cycle"    # pixels delivered per active emu_clk cycle, at 50 MHz
min = 1.0

# STAGING CAPACITY
# 3.6 us of fabric backpressure at 8 banks, 4.5 us at 10 and 5.5 us at 12, at full live rate.
[[goal]]
figure = "bench_staging_banks"
min = 8
max = 12

[[goal]]
figure = "absorbed_stall_margin_ns"
value = "bench_absorbed_stall_ns - 4500 - 450 * min(bench_staging_banks - 10, 0) - 500 * max(bench_staging_banks - 10, 0)"
min = 0.0
