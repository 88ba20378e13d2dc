include = ["signoff/quartz_vsb.limits.toml", "signoff/quartz_vsb_common.toml"]
design = "eco/design.json"
patience = 3
related_clocks = [["core_clk", "fab_clk"]]

# The ECO's netlist and layout. files.synth is the patched RTL's synthesis, which the ECO's
# cones were taken from.
[files]
synth = "build/quartz_vsb_eco/1_synth.v"
odb = "build/quartz_vsb_eco/7_final.odb"
gds = "build/quartz_vsb_eco/7_final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "axi_rid", "axi_rresp[0]"]
reason = "only bit 1 of BRESP and RRESP tells an error response (SLVERR or DECERR) from OKAY or EXOKAY, and with one ID the fabric returns responses in request order"

# FROZEN DESIGN
# Release 1.1's final layout is the start. The cells that the ECO removes are listed by its stage,
# and fill cells are taken out before the new cells are placed and put back when the layout is
# finished. The new registers are new sinks of existing clock leaves.
[frozen]
start = "build/quartz_vsb/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*",
          "u_cfg_sync.core_counts[144]*", "u_cfg_sync.core_counts[145]*", "u_cfg_sync.core_counts[146]*", "u_cfg_sync.core_counts[147]*",
          "u_cfg_sync.core_counts[148]*", "u_cfg_sync.core_counts[149]*", "u_cfg_sync.core_counts[150]*", "u_cfg_sync.core_counts[151]*",
          "u_cfg_sync.core_counts[152]*", "u_cfg_sync.core_counts[153]*", "u_cfg_sync.core_counts[154]*", "u_cfg_sync.core_counts[155]*",
          "u_cfg_sync.core_counts[156]*", "u_cfg_sync.core_counts[157]*", "u_cfg_sync.core_counts[158]*", "u_cfg_sync.core_counts[159]*",
          "u_cfg_sync.core_counts[160]*", "u_cfg_sync.core_counts[161]*", "u_cfg_sync.core_counts[162]*", "u_cfg_sync.core_counts[163]*",
          "u_cfg_sync.core_counts[164]*", "u_cfg_sync.core_counts[165]*", "u_cfg_sync.core_counts[166]*", "u_cfg_sync.core_counts[167]*",
          "u_cfg_sync.core_counts[168]*", "u_cfg_sync.core_counts[169]*", "u_cfg_sync.core_counts[170]*", "u_cfg_sync.core_counts[171]*",
          "u_cfg_sync.core_counts[172]*", "u_cfg_sync.core_counts[173]*", "u_cfg_sync.core_counts[174]*", "u_cfg_sync.core_counts[175]*",
          "u_cfg_sync.core_snapshot[192]*", "u_cfg_sync.core_snapshot[193]*", "u_cfg_sync.core_snapshot[194]*", "u_cfg_sync.core_snapshot[195]*",
          "u_cfg_sync.core_snapshot[196]*", "u_cfg_sync.core_snapshot[197]*", "u_cfg_sync.core_snapshot[198]*", "u_cfg_sync.core_snapshot[199]*",
          "u_cfg_sync.core_snapshot[200]*", "u_cfg_sync.core_snapshot[201]*", "u_cfg_sync.core_snapshot[202]*", "u_cfg_sync.core_snapshot[203]*",
          "u_cfg_sync.core_snapshot[204]*", "u_cfg_sync.core_snapshot[205]*", "u_cfg_sync.core_snapshot[206]*", "u_cfg_sync.core_snapshot[207]*",
          "u_cfg_sync.core_snapshot[208]*", "u_cfg_sync.core_snapshot[209]*", "u_cfg_sync.core_snapshot[210]*", "u_cfg_sync.core_snapshot[211]*",
          "u_cfg_sync.core_snapshot[212]*", "u_cfg_sync.core_snapshot[213]*", "u_cfg_sync.core_snapshot[214]*", "u_cfg_sync.core_snapshot[215]*",
          "u_cfg_sync.core_snapshot[216]*", "u_cfg_sync.core_snapshot[217]*", "u_cfg_sync.core_snapshot[218]*", "u_cfg_sync.core_snapshot[219]*",
          "u_cfg_sync.core_snapshot[220]*", "u_cfg_sync.core_snapshot[221]*", "u_cfg_sync.core_snapshot[222]*", "u_cfg_sync.core_snapshot[223]*",
          "u_cfg_sync.core_status_q[192]*", "u_cfg_sync.core_status_q[193]*", "u_cfg_sync.core_status_q[194]*", "u_cfg_sync.core_status_q[195]*",
          "u_cfg_sync.core_status_q[196]*", "u_cfg_sync.core_status_q[197]*", "u_cfg_sync.core_status_q[198]*", "u_cfg_sync.core_status_q[199]*",
          "u_cfg_sync.core_status_q[200]*", "u_cfg_sync.core_status_q[201]*", "u_cfg_sync.core_status_q[202]*", "u_cfg_sync.core_status_q[203]*",
          "u_cfg_sync.core_status_q[204]*", "u_cfg_sync.core_status_q[205]*", "u_cfg_sync.core_status_q[206]*", "u_cfg_sync.core_status_q[207]*",
          "u_cfg_sync.core_status_q[208]*", "u_cfg_sync.core_status_q[209]*", "u_cfg_sync.core_status_q[210]*", "u_cfg_sync.core_status_q[211]*",
          "u_cfg_sync.core_status_q[212]*", "u_cfg_sync.core_status_q[213]*", "u_cfg_sync.core_status_q[214]*", "u_cfg_sync.core_status_q[215]*",
          "u_cfg_sync.core_status_q[216]*", "u_cfg_sync.core_status_q[217]*", "u_cfg_sync.core_status_q[218]*", "u_cfg_sync.core_status_q[219]*",
          "u_cfg_sync.core_status_q[220]*", "u_cfg_sync.core_status_q[221]*", "u_cfg_sync.core_status_q[222]*", "u_cfg_sync.core_status_q[223]*",
          "u_axi_mgr.b_error_seen*", "u_axi_mgr.r_error_seen*", "st_write_error*", "st_read_error*"]
reason = "the ECO adds the error counters' registers on existing clock leaves, removes the old read multiplexer's cells where nothing else reads them, and refills the rows"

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
