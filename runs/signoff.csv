name,figure,value
markhor_hpe,cell_area_um2,5871.91
markhor_hpe,core_area_um2,28284
markhor_hpe,die_area_um2,29767.7
markhor_hpe,excepted_endpoints,286
markhor_hpe,exceptions,21
markhor_hpe,hold_slack_ns,-0.102278
markhor_hpe,max_delays_ns,22.132
markhor_hpe,period_ns,1.06666
markhor_hpe,setup_slack_ns,-0.024626
markhor_hpe,synth_cells,36397
markhor_hpe,timed_endpoints,27622
markhor_hpe,wire_length_um,377059
