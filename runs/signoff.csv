name,figure,value
markhor_hpe,bench_cycles,44130
markhor_hpe,bench_recirc_latency_cycles,8
markhor_hpe,bench_visits_per_cycle,1
markhor_hpe,cell_area_um2,6317.85
markhor_hpe,core_area_um2,29021.2
markhor_hpe,die_area_um2,30523.5
markhor_hpe,excepted_endpoints,284
markhor_hpe,exceptions,21
markhor_hpe,hold_slack_ns,0.005067
markhor_hpe,max_delays_ns,22.132
markhor_hpe,period_ns,1.06666
markhor_hpe,power_mw,40.3692
markhor_hpe,setup_slack_ns,0.008546
markhor_hpe,standard_cell_power_mw,8.691
markhor_hpe,synth_cells,40830
markhor_hpe,timed_endpoints,30352
markhor_hpe,wire_length_um,387669
markhor_hpe_eco1,bench_cycles,44130
markhor_hpe_eco1,bench_recirc_latency_cycles,8
markhor_hpe_eco1,bench_visits_per_cycle,1
markhor_hpe_eco1,cell_area_um2,6383.44
markhor_hpe_eco1,core_area_um2,29021.2
markhor_hpe_eco1,die_area_um2,30523.5
markhor_hpe_eco1,excepted_endpoints,284
markhor_hpe_eco1,exceptions,21
markhor_hpe_eco1,hold_slack_ns,0.003316
markhor_hpe_eco1,max_delays_ns,22.132
markhor_hpe_eco1,period_ns,1.06666
markhor_hpe_eco1,power_mw,41.6256
markhor_hpe_eco1,setup_slack_ns,0.002044
markhor_hpe_eco1,synth_cells,38592
markhor_hpe_eco1,timed_endpoints,30160
markhor_hpe_eco1,wire_length_um,387660
