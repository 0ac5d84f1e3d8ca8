name,figure,value
stowe_scr,bench_tx_cycles_per_sample,12
stowe_scr,bench_window_end_ns,354502
stowe_scr,bench_window_start_ns,319942
stowe_scr,cell_area_um2,885839
stowe_scr,core_area_um2,2.21176e+06
stowe_scr,die_area_um2,2.29778e+06
stowe_scr,excepted_endpoints,4254
stowe_scr,exceptions,16
stowe_scr,hold_slack_ns,0.06685
stowe_scr,max_delays_ns,17.5
stowe_scr,period_ns,7.5
stowe_scr,power_mw,58.8217
stowe_scr,setup_slack_ns,0.358498
stowe_scr,synth_cells,53200
stowe_scr,timed_endpoints,31812
stowe_scr,wire_length_um,2.64675e+06
stowe_scr_revision,bench_tx_cycles_per_sample,12
stowe_scr_revision,bench_window_end_ns,354502
stowe_scr_revision,bench_window_start_ns,319942
stowe_scr_revision,cell_area_um2,885839
stowe_scr_revision,core_area_um2,2.21176e+06
stowe_scr_revision,die_area_um2,2.29778e+06
stowe_scr_revision,excepted_endpoints,4254
stowe_scr_revision,exceptions,16
stowe_scr_revision,hold_slack_ns,0.066782
stowe_scr_revision,max_delays_ns,17.5
stowe_scr_revision,period_ns,7.5
stowe_scr_revision,power_mw,58.8417
stowe_scr_revision,setup_slack_ns,0.338233
stowe_scr_revision,synth_cells,53239
stowe_scr_revision,timed_endpoints,31812
stowe_scr_revision,wire_length_um,2.6554e+06
stowe_scr_saturation,bench_tx_cycles_per_sample,12
stowe_scr_saturation,bench_window_end_ns,354502
stowe_scr_saturation,bench_window_start_ns,319942
stowe_scr_saturation,cell_area_um2,861671
stowe_scr_saturation,core_area_um2,2.21176e+06
stowe_scr_saturation,die_area_um2,2.29778e+06
stowe_scr_saturation,excepted_endpoints,3850
stowe_scr_saturation,exceptions,16
stowe_scr_saturation,hold_slack_ns,0.072055
stowe_scr_saturation,max_delays_ns,17.5
stowe_scr_saturation,period_ns,7.5
stowe_scr_saturation,power_mw,58.5755
stowe_scr_saturation,setup_slack_ns,0.12172
stowe_scr_saturation,synth_cells,53200
stowe_scr_saturation,timed_endpoints,31108
stowe_scr_saturation,wire_length_um,2.61408e+06
