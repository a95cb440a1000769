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
mrc-1g1,bench_pass_cycles,18094
mrc-1g1,cell_area_um2,7745.74
mrc-1g1,core_area_um2,73522.5
mrc-1g1,die_area_um2,75948.8
mrc-1g1,excepted_endpoints,3736
mrc-1g1,exceptions,16
mrc-1g1,hold_slack_ns,0.014051
mrc-1g1,max_delays_ns,0.909
mrc-1g1,period_ns,0.909
mrc-1g1,power_mw,145.012
mrc-1g1,setup_slack_ns,0.017449
mrc-1g1,synth_cells,44443
mrc-1g1,timed_endpoints,37763
mrc-1g1,wire_length_um,669654
mrc-1g1b,bench_pass_cycles,18094
mrc-1g1b,cell_area_um2,7503.15
mrc-1g1b,core_area_um2,73522.5
mrc-1g1b,die_area_um2,75948.8
mrc-1g1b,excepted_endpoints,3738
mrc-1g1b,exceptions,16
mrc-1g1b,hold_slack_ns,0.011591
mrc-1g1b,max_delays_ns,0.909
mrc-1g1b,period_ns,0.909
mrc-1g1b,power_mw,144.925
mrc-1g1b,setup_slack_ns,0.015093
mrc-1g1b,synth_cells,44443
mrc-1g1b,timed_endpoints,37763
mrc-1g1b,wire_length_um,674948
mrc-eco1,bench_pass_cycles,18094
mrc-eco1,cell_area_um2,7385.43
mrc-eco1,core_area_um2,73522.5
mrc-eco1,die_area_um2,75948.8
mrc-eco1,excepted_endpoints,3730
mrc-eco1,exceptions,16
mrc-eco1,hold_slack_ns,0.013447
mrc-eco1,max_delays_ns,1
mrc-eco1,period_ns,1
mrc-eco1,power_mw,137.261
mrc-eco1,setup_slack_ns,0.018209
mrc-eco1,synth_cells,42536
mrc-eco1,timed_endpoints,37757
mrc-eco1,wire_length_um,649253
mrc-eco2,bench_pass_cycles,18094
mrc-eco2,cell_area_um2,7503.15
mrc-eco2,core_area_um2,73522.5
mrc-eco2,die_area_um2,75948.8
mrc-eco2,excepted_endpoints,3738
mrc-eco2,exceptions,16
mrc-eco2,hold_slack_ns,0.011591
mrc-eco2,max_delays_ns,0.909
mrc-eco2,period_ns,0.909
mrc-eco2,power_mw,144.925
mrc-eco2,setup_slack_ns,0.015093
mrc-eco2,synth_cells,45366
mrc-eco2,timed_endpoints,37763
mrc-eco2,wire_length_um,675269
mrc-tall,bench_pass_cycles,18094
mrc-tall,cell_area_um2,7272.08
mrc-tall,core_area_um2,73540.1
mrc-tall,die_area_um2,75968.7
mrc-tall,excepted_endpoints,3736
mrc-tall,exceptions,16
mrc-tall,height_over_width,1.59936
mrc-tall,hold_slack_ns,0.011555
mrc-tall,max_delays_ns,1
mrc-tall,period_ns,1
mrc-tall,power_mw,137.633
mrc-tall,setup_slack_ns,0.015873
mrc-tall,synth_cells,41843
mrc-tall,timed_endpoints,37773
mrc-tall,wire_length_um,843129
