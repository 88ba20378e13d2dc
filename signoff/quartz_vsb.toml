include = ["signoff/quartz_vsb.limits.toml"]
design = "design.json"
# The flat design holds about 50,000 cells, so each tool gets three times the usual time.
patience = 3

# core_clk and fab_clk leave one PLL with their rising edges aligned.
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/quartz_vsb/1_synth.v"
odb = "build/quartz_vsb/7_final.odb"
gds = "build/quartz_vsb/7_final.gds"

# ERROR COUNTER SATURATION
# Driving both counters to 0xFFFF takes 65,535 error responses, longer than the twelve runs' time
# allows, so it is a run of its own.
[[extra_bench]]
top = "quartz_vsb_tb"
files = ["tb/vsb_tb_pkg.sv", "tb/vsb_tb_axi.sv", "tb/vsb_tb_live.sv", "tb/vsb_tb_emu.sv", "tb/vsb_tb_cmd.sv",
         "tb/quartz_vsb_tb.sv"]
plusargs = ["+test=error_saturation"]
timescale = "1ns/1ps"

# PORT CASES
# Each run holds one rule of the interface specification at the ports, in a case that the twelve
# runs leave out: resets taken with a stopped clock, late replay lines and held boundaries, live
# ingest corner cases and readback drops. The twelve runs' 40 s leave no room for them.
[[extra_bench]]
top = "quartz_vsb_tb"
files = ["tb/vsb_tb_pkg.sv", "tb/vsb_tb_axi.sv", "tb/vsb_tb_live.sv", "tb/vsb_tb_emu.sv", "tb/vsb_tb_cmd.sv",
         "tb/quartz_vsb_tb.sv"]
plusargs = ["+test=vid_reset_stopped", "+test=emu_reset_stopped", "+test=emu_reset_boundary", "+test=emu_reset_period",
            "+test=vid_reset_period", "+test=replay_late_line", "+test=replay_slow_reads", "+test=held_boundary",
            "+test=drop_count_read", "+test=ingest_back_to_back", "+test=ingest_overflow_padding",
            "+test=ingest_filled_line", "+test=ingest_short_first_line", "+test=ingest_gapless_sets",
            "+test=emu_stop_after_reset", "+test=ingest_cut_segment"]
timescale = "1ns/1ps"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "axi_rid", "axi_rresp[0]"]
reason = "only bit 1 of BRESP and RRESP tells an error response (SLVERR or DECERR) from OKAY or EXOKAY, and with one ID the fabric returns responses in request order"

# PINS AND OUTLINE OF RELEASE 1.2
# The top's floorplan holds release 1.2's abstract, so the respin keeps its ports, pin shapes, pin
# order and outline. The start holds release 1.2's die, rows, pins and fixed macros alone.
[frozen]
start = "tests/cases/quartz_vsb_release_1_2_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout of release 1.2's function inside the abstract that the top already holds"

# RESPIN GOALS
# Release 1.2 had 7,333 um2 of standard cells without spare cells, and about 280 um2 of its shift
# hold buffers are to go while about 73 um2 of spare cells come in.
[[goal]]
figure = "cell_area_um2"
max = 7200

# Release 1.2's estimate was 41.094 mW, and the spare flops add clock power on their leaves.
[[goal]]
figure = "power_mw"
max = 41.15

# MODES
[[mode]]
name = "func"
sdc = ["constraints/quartz_vsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quartz_vsb_shift.sdc"]

# SHIFT PORTS
# The tester drives and strobes every pin on scan_clk while it shifts, within a fifth of its period.
[[timing.port]]
name = ["scan_*", "axi_*", "vid_*", "emu_*", "sys_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeram_256x128"

# The platform's regfile models have other ports than its views, so the project models them.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, and scan_out is tied low until then"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_line_fifo.*", "u_replay_fifo.*", "emu_boundary_gray", "emu_lines_gray"]
to = ["u_line_fifo.u_*_ptr_sync.stage1", "u_replay_fifo.u_*_ptr_sync.stage1", "u_emu_boundary_sync.u_sync.stage1", "u_emu_lines_sync.stage1"]
reason = "Gray-coded FIFO pointers and emulated boundary and line counts, one bit changing per push, pop or step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.*", "u_line_fifo.*", "u_replay_fifo.*", "live_line", "emu_line_toggle", "header_taken"]
to = ["*.u_req_sync.stage1", "*.u_ack_sync.stage1", "*.u_request_sync.stage1", "*.u_answer_sync.stage1", "u_*_sync.u_sync.stage1"]
reason = "request and acknowledge toggles, the stage writer's header acknowledge, crossing-gate request and answer toggles and event toggles, each one bit held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from = ["held_cfg", "u_cfg_sync.*"]
to = ["u_cfg_sync.*"]
reason = "configuration and status words held stable by the source until acknowledged, loaded through a clock gate enabled by the synchronized request. A status word is also kept through a reset of its source until the pair reopens, and a configuration word taken as the emu side enters reset is discarded before the ingest uses it"

[[crossing]]
scheme = "qualified"
from = ["header_hold"]
reason = "the ingest's frame header register, loaded two or more vid_clk cycles before the tagged first word of its frame moves the line FIFO's Gray write pointer and held until the stage writer's acknowledge toggle returns. The stage writer loads it through a clock gate enabled by that word at the FIFO's head, which the synchronized write pointer lets through only after the write"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "vid_rst_n", "emu_rst_n"]
to = ["u_*_rst_sync.stage*", "u_*_x_*.held"]
modes = ["func"]
reason = "each domain reset is asserted asynchronously and released through its own two-flop synchronizer, and each far reset is latched and then synchronized"

[[crossing]]
scheme = "other"
from = ["sys_rst_n"]
to = ["axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready"]
modes = ["func"]
reason = "the AXI valid and ready outputs clear asynchronously so that no handshake completes once sys_rst_n is asserted, and their D inputs stay 0 until the synchronized fab_clk reset releases, so the release cannot upset them"

[[crossing]]
scheme = "other"
from = ["sys_rst_n", "vid_rst_n", "emu_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers so that the tester controls every flop, and the tester holds them inactive while shifting"

# CONSTANT AXI OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arid"]
reason = "every transfer uses ID 0, so write responses and read data return in order"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize"]
reason = "every beat is a full 32-byte beat of the 256-bit bus"

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst"]
reason = "every burst is INCR"

[[allow]]
what = "constant_output"
names = ["axi_awcache", "axi_arcache"]
reason = "frame buffers are normal non-cacheable bufferable memory (AxCACHE 0011)"

[[allow]]
what = "constant_output"
names = ["axi_awprot", "axi_arprot"]
reason = "every access is unprivileged, secure and data (AxPROT 000)"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "every burst starts on a 512-byte boundary, because lines start on one and bursts cover 16 beats of 32 bytes"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most 16 beats long"

# SCAN CELLS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"
