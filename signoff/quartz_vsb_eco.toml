include = ["signoff/quartz_vsb.limits.toml", "signoff/quartz_vsb_common.toml", "signoff/quartz_vsb_eco_frozen.toml"]
design = "eco/design.json"
patience = 3
related_clocks = [["core_clk", "fab_clk"]]

# The ECO's netlist and layout. files.synth is the patched RTL's synthesis, which the ECO's
# cones were taken from.
[files]
synth = "build/quartz_vsb_eco/1_synth.v"
odb = "build/quartz_vsb_eco/7_final.odb"
gds = "build/quartz_vsb_eco/7_final.gds"

# ERROR COUNTER SATURATION
# Driving both counters to 0xFFFF takes 65,535 error responses, longer than the twelve runs' time
# allows, so it is a run of its own.
[[extra_bench]]
top = "quartz_vsb_tb"
files = ["build/eco/src/tb/vsb_tb_pkg.sv", "build/eco/src/tb/vsb_tb_axi.sv", "build/eco/src/tb/vsb_tb_live.sv",
         "build/eco/src/tb/vsb_tb_emu.sv", "build/eco/src/tb/vsb_tb_cmd.sv", "build/eco/src/tb/quartz_vsb_tb.sv"]
plusargs = ["+test=error_saturation"]
timescale = "1ns/1ps"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "axi_rid", "axi_rresp[0]"]
reason = "only bit 1 of BRESP and RRESP tells an error response (SLVERR or DECERR) from OKAY or EXOKAY, and with one ID the fabric returns responses in request order"

# ECO GOALS
# From the ECO plan: 1,012 cells of the patch and up to about 600 repair and hold buffers, the old
# read multiplexer removed, no old cell resized or moved.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
