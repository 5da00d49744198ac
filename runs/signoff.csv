name,figure,value
mso_segment,bench_line_start_latency,7
mso_segment,bench_pairs_per_kilocycle,960
mso_segment,cell_area_um2,523240
mso_segment,core_area_um2,694465
mso_segment,die_area_um2,717552
mso_segment,excepted_endpoints,770
mso_segment,exceptions,13
mso_segment,hold_slack_ns,0.067798
mso_segment,max_delays_ns,10.5
mso_segment,period_ns,7.692
mso_segment,power_mw,32.4322
mso_segment,setup_slack_ns,1.58691
mso_segment,synth_cells,16300
mso_segment,timed_endpoints,26882
mso_segment,wire_length_um,1.10785e+06
mso_top,bench_line_start_latency,7
mso_top,bench_pairs_per_kilocycle,960
mso_top,cell_area_um2,460959
mso_top,core_area_um2,6.23101e+06
mso_top,die_area_um2,6.34835e+06
mso_top,excepted_endpoints,120
mso_top,exceptions,11
mso_top,hold_slack_ns,0.062204
mso_top,max_delays_ns,6
mso_top,period_ns,7.692
mso_top,power_mw,177.174
mso_top,setup_slack_ns,0.630754
mso_top,synth_cells,12418
mso_top,timed_endpoints,24380
mso_top,wire_length_um,3.62692e+06
