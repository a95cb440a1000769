name,figure,value
mrc,bench_pass_cycles,18094
mrc,cell_area_um2,7320.34
mrc,core_area_um2,73522.5
mrc,die_area_um2,75948.8
mrc,excepted_endpoints,3698
mrc,exceptions,16
mrc,hold_slack_ns,0.012792
mrc,max_delays_ns,1
mrc,period_ns,1
mrc,power_mw,137.197
mrc,setup_slack_ns,0.018185
mrc,synth_cells,42019
mrc,timed_endpoints,37293
mrc,wire_length_um,644318
