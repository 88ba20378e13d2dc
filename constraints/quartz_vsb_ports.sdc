source /opt/signoff/sdc.tcl

# AXI4 MANAGER
set fabric [at_mean_arrival fab_clk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$fabric -max 800 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 1000 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# LIVE VIDEO
set link [at_mean_arrival vid_clk]
set video_inputs [get_ports {vid_valid vid_sof vid_sol vid_eol vid_data[*]}]
set_input_delay {*}$link -max 1500 $video_inputs
set_input_delay {*}$link -min 0 $video_inputs

# EMULATOR
set cable [at_mean_arrival emu_clk]
set command_inputs [get_ports {emu_cmd_valid emu_cmd_data[*]}]
set pixel_outputs [get_ports {emu_pix_* emu_rb_valid}]
set_input_delay {*}$cable -max 11000 $command_inputs
set_input_delay {*}$cable -min 0 $command_inputs
set_output_delay {*}$cable -max 11000 $pixel_outputs
set_output_delay {*}$cable -min 0 $pixel_outputs
