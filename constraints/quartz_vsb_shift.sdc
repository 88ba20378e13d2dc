set constraints [file dirname [info script]]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes pass scan_clk to all four trees and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every load of scan_en through its buffers but the clock gates: the scan flops' SE pins and the
# scan muxes' selects.
set shift_selects {}
set frontier [get_ports scan_en]
while {[llength $frontier]} {
  set next {}
  foreach pin [get_fanout -from $frontier -pin_levels 1 -flat] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {![string match ICG* [get_property $cell ref_name]]} {
      lappend shift_selects $pin
    }
  }
  set frontier $next
}
# The synthesized netlist has no scan flop yet, so this follows the swap.
if {[llength $shift_selects]} {
  # Every scan flop and scan mux shifts. scan_en itself stays free, because a clock gate whose SE is
  # held at 1 passes no edge in OpenSTA and would leave every gated register untimed.
  set_case_analysis 1 $shift_selects
}

source $constraints/quartz_vsb_common.sdc
source $constraints/quartz_vsb_scan.sdc

# RESETS
# In shift the tester holds the resets inactive, and test_mode takes them past the synchronizers
# straight into the synchronous resets, so they are timed as tester inputs.
set resets [get_ports {sys_rst_n vid_rst_n emu_rst_n}]
set_input_delay {*}$tester -max 2000 $resets
set_input_delay {*}$tester -min 0 $resets

# CROSSINGS
# The reset synchronizers' first stages shift through their scan muxes, so they keep their hold check.
set first_stages [get_pins -of_objects [get_cells -filter "ref_name !~ DFFASR*" *_sync.stage1*] \
  -filter "direction == input && name == D"]
set word_gates [get_pins u_cfg_sync.*.u_data_gate.u_icg/GCLK]
if {![llength $word_gates]} {
  error "no held-word clock gate under u_cfg_sync"
}
set held_words [get_pins -of_objects [get_cells -of_objects [get_fanout -from $word_gates -endpoints_only -flat]] \
  -filter "direction == input && name == D"]
# The tree stage clones a gate with more registers than its leaves take, so the header's 213
# registers also sit behind copies of the gate.
set header_gate [get_pins u_stage_writer.u_header_gate.u_icg/GCLK]
if {![llength $header_gate]} {
  error "no header clock gate under u_stage_writer"
}
set header_gate [concat $header_gate [get_pins -quiet u_stage_writer_u_header_gate_u_icg_clone_*/GCLK]]
set header_words [get_pins -of_objects [get_cells -of_objects [get_fanout -from $header_gate -endpoints_only -flat]] \
  -filter "direction == input && name == D"]
# Synchronizer first stages are asynchronous captures in func. In shift their D pins take nothing,
# so a hold check on them would only draw buffers. This false path and the next rest on every scan
# flop's SE being scan_en through buffers, which tests/scan_enable.tcl shows on the final layout.
set_false_path -hold -to $first_stages
# Held words and the stage writer's header registers take nothing through D in shift either.
set_false_path -hold -to $held_words
set_false_path -hold -to $header_words
