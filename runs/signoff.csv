name,figure,value
icp_port,bench_cycles,10000
icp_port,bench_link_beats_per_kcycle,999
icp_port,cell_area_um2,5222.1
icp_port,core_area_um2,14750.8
icp_port,die_area_um2,15289.9
icp_port,excepted_endpoints,836
icp_port,exceptions,8
icp_port,hold_slack_ns,0.000611
icp_port,max_delays_ns,0.9
icp_port,period_ns,0.9033
icp_port,power_mw,72.0095
icp_port,setup_slack_ns,0.006335
icp_port,synth_cells,26229
icp_port,timed_endpoints,29584
icp_port,wire_length_um,242985
