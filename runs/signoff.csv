name,figure,value
soldotna,bench_empty_issue_cycles,5
soldotna,bench_intake_per_cycle,2
soldotna,bench_park_intake_per_cycle,1.015
soldotna,bench_random_intake_per_cycle,1.99
soldotna,bench_release_loop_cycles,7
soldotna,bench_steady_park_intake_per_cycle,0.804
soldotna,cell_area_um2,10388.5
soldotna,core_area_um2,28324.5
soldotna,die_area_um2,29077
soldotna,excepted_endpoints,1778
soldotna,exceptions,7
soldotna,hold_slack_ns,0.00577
soldotna,max_delays_ns,1.25
soldotna,period_ns,1.25
soldotna,power_mw,73.1296
soldotna,setup_slack_ns,0.045546
soldotna,synth_cells,53273
soldotna,timed_endpoints,53618
soldotna,wire_length_um,719676
