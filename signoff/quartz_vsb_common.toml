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
from = ["u_line_fifo.*", "u_replay_fifo.*"]
to = ["u_line_fifo.u_*_ptr_sync.stage1", "u_replay_fifo.u_*_ptr_sync.stage1"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.*", "u_line_fifo.*", "u_replay_fifo.*", "live_line", "emu_boundary_toggle", "emu_line_toggle"]
to = ["*.u_req_sync.stage1", "*.u_ack_sync.stage1", "*.u_peer_sync.stage1", "u_*_sync.u_sync.stage1"]
reason = "request and acknowledge toggles, crossing-gate busy levels and event toggles, each one bit held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from = ["held_cfg", "u_cfg_sync.*"]
to = ["u_cfg_sync.*"]
reason = "configuration and status words held stable by the source until acknowledged, loaded through a clock gate enabled by the synchronized request"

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
