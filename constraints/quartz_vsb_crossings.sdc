# RESETS
set resets [get_ports {sys_rst_n vid_rst_n emu_rst_n}]
set clears [all_registers -async_pins]
# The resets are asynchronous to every clock. Their assertion must reach every asynchronous clear
# and set (reset synchronizers, far-reset latches, AXI handshake flops) within one core period.
set_max_delay 1000 -ignore_clock_latency -from $resets -to $clears
# Release needs no removal check, because the synchronizers and far-reset latches retime it and the
# AXI handshake flops hold D at 0 until the synchronized fab_clk reset releases.
set_false_path -hold -from $resets -to $clears

# SYNCHRONIZERS
# vid_clk, emu_clk and the core/fab pair are asynchronous to each other. Every path between them
# ends at the first stage of a two-flop synchronizer or at a held word.
set clocks [get_clocks {core_clk fab_clk vid_clk emu_clk}]
# The reset synchronizers' first stages sample a constant and take the scan chain through a mux in
# shift, so they are no crossing.
set first_stages [get_pins -of_objects [get_cells -filter "ref_name !~ DFFASR*" *_sync.stage1*] \
  -filter "direction == input && name == D"]
# Gray pointers, requests, acknowledges, busy levels and event toggles into a first stage are
# bounded by the core period, the shortest of the four, so that the bits of a Gray pointer arrive
# within one cycle of either clock.
set_max_delay 1000 -ignore_clock_latency -from $clocks -to $first_stages
# The first stage samples asynchronously, so it has no hold check.
set_false_path -hold -to $first_stages

# HELD WORDS
# The registers behind the data gate of each request and acknowledge pair.
set word_gates [get_pins u_cfg_sync.*.u_data_gate.u_icg/GCLK]
if {![llength $word_gates]} {
  error "no held-word clock gate under u_cfg_sync"
}
set held_words [get_pins -of_objects [get_cells -of_objects [get_fanout -from $word_gates -endpoints_only -flat]] \
  -filter "direction == input && name == D"]
# Configuration and status words stay stable from before their request toggles until the
# acknowledge returns, and are loaded two destination cycles after the request at the earliest.
# One core period bounds the word against its request.
set_max_delay 1000 -ignore_clock_latency -from $clocks -to $held_words
# The word is loaded only after the request has crossed, so it has no hold check.
set_false_path -hold -to $held_words

# LIVE FRAME HEADER
# The stage writer's header registers, behind its header gate, take the ingest's header register.
# The tree stage clones a gate with more registers than its leaves take, so the header's 213
# registers also sit behind copies of the gate.
set header_gate [get_pins u_stage_writer.u_header_gate.u_icg/GCLK]
if {![llength $header_gate]} {
  error "no header clock gate under u_stage_writer"
}
set header_gate [concat $header_gate [get_pins -quiet u_stage_writer_u_header_gate_u_icg_clone_*/GCLK]]
set header_words [get_pins -of_objects [get_cells -of_objects [get_fanout -from $header_gate -endpoints_only -flat]] \
  -filter "direction == input && name == D"]
# The ingest loads its header register two or more vid_clk cycles before the frame's tagged first
# word moves the line FIFO's write pointer, and holds it until the stage writer's acknowledge
# returns. The stage writer loads the header with that word at the FIFO's head, after the pointer
# has crossed. One core period bounds the header against the pointer.
set_max_delay 1000 -ignore_clock_latency -from $clocks -to $header_words
# The header is loaded only after the pointer has crossed, so it has no hold check.
set_false_path -hold -to $header_words
