name,figure,value
mso_segment,bench_line_start_latency,7
mso_segment,bench_pairs_per_kilocycle,960
mso_segment,cell_area_um2,534506
mso_segment,core_area_um2,708574
mso_segment,die_area_um2,731808
mso_segment,excepted_endpoints,774
mso_segment,exceptions,13
mso_segment,hold_slack_ns,0.060904
mso_segment,max_delays_ns,10.5
mso_segment,period_ns,7.692
mso_segment,power_mw,33.357
mso_segment,setup_slack_ns,1.51931
mso_segment,synth_cells,16999
mso_segment,timed_endpoints,27174
mso_segment,wire_length_um,1.10705e+06
mso_top,bench_line_start_latency,7
mso_top,bench_pairs_per_kilocycle,960
mso_top,cell_area_um2,484503
mso_top,core_area_um2,6.28769e+06
mso_top,die_area_um2,6.4058e+06
mso_top,excepted_endpoints,194
mso_top,exceptions,13
mso_top,hold_slack_ns,0.070509
mso_top,max_delays_ns,6
mso_top,multicycles,7
mso_top,period_ns,7.692
mso_top,power_mw,182.099
mso_top,setup_slack_ns,0.545958
mso_top,synth_cells,13161
mso_top,timed_endpoints,24766
mso_top,wire_length_um,4.11456e+06
