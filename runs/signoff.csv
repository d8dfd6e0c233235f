name,figure,value
soldotna,bench_empty_issue_cycles,5
soldotna,bench_intake_per_cycle,2
soldotna,bench_park_intake_per_cycle,1.015
soldotna,bench_random_intake_per_cycle,1.99
soldotna,bench_release_loop_cycles,7
soldotna,bench_steady_park_intake_per_cycle,0.502
soldotna,cell_area_um2,10490
soldotna,core_area_um2,28324.5
soldotna,die_area_um2,29077
soldotna,excepted_endpoints,1770
soldotna,exceptions,7
soldotna,hold_slack_ns,0.01263
soldotna,max_delays_ns,1.25
soldotna,period_ns,1.25
soldotna,power_mw,73.2979
soldotna,setup_slack_ns,0.087033
soldotna,synth_cells,55976
soldotna,timed_endpoints,55734
soldotna,wire_length_um,783875
