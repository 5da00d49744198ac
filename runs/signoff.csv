name,figure,value
mso_segment,bench_line_start_latency,7
mso_segment,bench_pairs_per_kilocycle,960
mso_segment,cell_area_um2,524625
mso_segment,core_area_um2,696033
mso_segment,die_area_um2,719136
mso_segment,excepted_endpoints,770
mso_segment,exceptions,13
mso_segment,hold_slack_ns,0.054153
mso_segment,max_delays_ns,10.5
mso_segment,period_ns,7.692
mso_segment,power_mw,32.997
mso_segment,setup_slack_ns,1.45979
mso_segment,synth_cells,16371
mso_segment,timed_endpoints,26907
mso_segment,wire_length_um,1.09989e+06
mso_top,bench_line_start_latency,7
mso_top,bench_pairs_per_kilocycle,960
mso_top,cell_area_um2,469169
mso_top,core_area_um2,6.2366e+06
mso_top,die_area_um2,6.35401e+06
mso_top,excepted_endpoints,122
mso_top,exceptions,11
mso_top,hold_slack_ns,0.065915
mso_top,max_delays_ns,6
mso_top,period_ns,7.692
mso_top,power_mw,178.303
mso_top,setup_slack_ns,0.323849
mso_top,synth_cells,12418
mso_top,timed_endpoints,24381
mso_top,wire_length_um,3.5782e+06
