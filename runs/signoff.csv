name,figure,value
mso_segment,bench_line_start_latency,7
mso_segment,bench_pairs_per_kilocycle,960
mso_segment,cell_area_um2,557052
mso_segment,core_area_um2,725818
mso_segment,die_area_um2,749232
mso_segment,excepted_endpoints,776
mso_segment,exceptions,13
mso_segment,hold_slack_ns,0.057732
mso_segment,max_delays_ns,10.5
mso_segment,period_ns,7.692
mso_segment,power_mw,35.1351
mso_segment,setup_slack_ns,1.53574
mso_segment,synth_cells,17199
mso_segment,timed_endpoints,25925
mso_segment,wire_length_um,1.12333e+06
mso_top,bench_line_start_latency,7
mso_top,bench_pairs_per_kilocycle,960
mso_top,cell_area_um2,497556
mso_top,core_area_um2,6.35795e+06
mso_top,die_area_um2,6.47702e+06
mso_top,excepted_endpoints,198
mso_top,exceptions,13
mso_top,hold_slack_ns,0.094153
mso_top,max_delays_ns,6
mso_top,multicycles,7
mso_top,period_ns,7.692
mso_top,power_mw,188.895
mso_top,setup_slack_ns,0.649477
mso_top,synth_cells,13201
mso_top,timed_endpoints,24855
mso_top,wire_length_um,3.96959e+06
