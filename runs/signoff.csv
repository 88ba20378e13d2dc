name,figure,value
quartz_vsb,absorbed_stall_margin_ns,113.3
quartz_vsb,bench_absorbed_stall_ns,4613.3
quartz_vsb,bench_emu_pixels_per_cycle,1
quartz_vsb,bench_live_words_per_cycle,1
quartz_vsb,bench_staging_banks,10
quartz_vsb,bench_workload_from_ns,6.63875e+06
quartz_vsb,bench_workload_to_ns,6.72087e+06
quartz_vsb,cell_area_um2,7056.27
quartz_vsb,core_area_um2,42578.3
quartz_vsb,die_area_um2,44416.5
quartz_vsb,excepted_endpoints,22260
quartz_vsb,exceptions,20
quartz_vsb,hold_slack_ns,0.004744
quartz_vsb,max_delays_ns,1
quartz_vsb,period_ns,1
quartz_vsb,power_mw,41.1014
quartz_vsb,setup_slack_ns,0.01166
quartz_vsb,synth_cells,39348
quartz_vsb,timed_endpoints,46531
quartz_vsb,wire_length_um,489594
quartz_vsb_eco,absorbed_stall_margin_ns,113.3
quartz_vsb_eco,bench_absorbed_stall_ns,4613.3
quartz_vsb_eco,bench_emu_pixels_per_cycle,1
quartz_vsb_eco,bench_live_words_per_cycle,1
quartz_vsb_eco,bench_staging_banks,10
quartz_vsb_eco,bench_workload_from_ns,6.63875e+06
quartz_vsb_eco,bench_workload_to_ns,6.72087e+06
quartz_vsb_eco,cell_area_um2,7333.14
quartz_vsb_eco,core_area_um2,42578.3
quartz_vsb_eco,die_area_um2,44416.5
quartz_vsb_eco,excepted_endpoints,20786
quartz_vsb_eco,exceptions,17
quartz_vsb_eco,hold_slack_ns,0.008021
quartz_vsb_eco,max_delays_ns,1
quartz_vsb_eco,period_ns,1
quartz_vsb_eco,power_mw,41.0939
quartz_vsb_eco,setup_slack_ns,0.017683
quartz_vsb_eco,synth_cells,39813
quartz_vsb_eco,timed_endpoints,44948
quartz_vsb_eco,wire_length_um,518309
