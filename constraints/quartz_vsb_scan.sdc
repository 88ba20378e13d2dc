source /opt/signoff/sdc.tcl

# SCAN PORTS
set tester [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester -max 2000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 2000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs

# FUNCTIONAL PINS DURING SHIFT
# The tester holds or strobes every functional pin on scan_clk while it shifts. The functional
# delays stay in place where this file follows them, hence -add_delay.
set held_inputs [get_ports {axi_* vid_valid vid_sof vid_sol vid_eol vid_data[*] emu_cmd_*} -filter "direction == input"]
set strobed_outputs [get_ports {axi_* emu_pix_* emu_rb_valid} -filter "direction == output"]
set_input_delay {*}$tester -max 2000 -add_delay $held_inputs
set_input_delay {*}$tester -min 0 -add_delay $held_inputs
set_output_delay {*}$tester -max 2000 -add_delay $strobed_outputs
set_output_delay {*}$tester -min 0 -add_delay $strobed_outputs
