name,figure,value
mso_segment,bench_line_start_latency,7
mso_segment,bench_pairs_per_kilocycle,960
mso_segment,cell_area_um2,531082
mso_segment,core_area_um2,699952
mso_segment,die_area_um2,723096
mso_segment,excepted_endpoints,774
mso_segment,exceptions,13
mso_segment,hold_slack_ns,0.056946
mso_segment,max_delays_ns,10.5
mso_segment,period_ns,7.692
mso_segment,power_mw,32.7537
mso_segment,setup_slack_ns,1.6329
mso_segment,synth_cells,16503
mso_segment,timed_endpoints,27084
mso_segment,wire_length_um,1.1057e+06
mso_top,bench_line_start_latency,7
mso_top,bench_pairs_per_kilocycle,960
mso_top,cell_area_um2,477878
mso_top,core_area_um2,6.25257e+06
mso_top,die_area_um2,6.3702e+06
mso_top,excepted_endpoints,186
mso_top,exceptions,13
mso_top,hold_slack_ns,0.068769
mso_top,max_delays_ns,6
mso_top,multicycles,7
mso_top,period_ns,7.692
mso_top,power_mw,179.335
mso_top,setup_slack_ns,0.389922
mso_top,synth_cells,13174
mso_top,timed_endpoints,24700
mso_top,wire_length_um,3.83024e+06
