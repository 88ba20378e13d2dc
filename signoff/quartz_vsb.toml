include = ["signoff/quartz_vsb.limits.toml", "signoff/quartz_vsb_common.toml"]
design = "design.json"
# The flat design holds about 50,000 cells, so each tool gets three times the usual time.
patience = 3

# core_clk and fab_clk leave one PLL with their rising edges aligned.
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/quartz_vsb/1_synth.v"
odb = "build/quartz_vsb/7_final.odb"
gds = "build/quartz_vsb/7_final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp", "axi_rid", "axi_rresp"]
reason = "release 1.1 takes every response as OKAY, and with one ID the fabric returns responses in request order"
