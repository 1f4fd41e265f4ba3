name,figure,value
icp_port,bench_cycles,10000
icp_port,bench_link_beats_per_kcycle,999
icp_port,cell_area_um2,5232.72
icp_port,core_area_um2,14783.3
icp_port,die_area_um2,15323.1
icp_port,excepted_endpoints,836
icp_port,exceptions,8
icp_port,hold_slack_ns,0.001222
icp_port,max_delays_ns,0.9
icp_port,period_ns,0.9033
icp_port,power_mw,67.4726
icp_port,setup_slack_ns,0.003492
icp_port,synth_cells,26309
icp_port,timed_endpoints,29620
icp_port,wire_length_um,238801
taormina_icp,bench_gated_from_ns,1716
taormina_icp,bench_gated_to_ns,4424
taormina_icp,bench_link_beats_per_kcycle,997.5
taormina_icp,bench_sleep_from_ns,4480
taormina_icp,bench_sleep_to_ns,7188
taormina_icp,bench_workload_from_ns,817
taormina_icp,bench_workload_to_ns,4431
taormina_icp,cell_area_um2,9915.99
taormina_icp,core_area_um2,316327
taormina_icp,die_area_um2,320034
taormina_icp,excepted_endpoints,644
taormina_icp,exceptions,8
taormina_icp,hold_slack_ns,0.001308
taormina_icp,max_delays_ns,0.9
taormina_icp,period_ns,0.9033
taormina_icp,power_mw,665.536
taormina_icp,setup_slack_ns,0.078161
taormina_icp,synth_cells,30341
taormina_icp,timed_endpoints,42504
taormina_icp,wire_length_um,2.52515e+06
taormina_icp_eco1,bench_link_beats_per_kcycle,997.5
taormina_icp_eco1,bench_sleep_from_ns,1776
taormina_icp_eco1,bench_sleep_to_ns,4485
taormina_icp_eco1,bench_workload_from_ns,817
taormina_icp_eco1,bench_workload_to_ns,4431
taormina_icp_eco1,cell_area_um2,8998.53
taormina_icp_eco1,core_area_um2,316327
taormina_icp_eco1,die_area_um2,320034
taormina_icp_eco1,excepted_endpoints,640
taormina_icp_eco1,exceptions,8
taormina_icp_eco1,hold_slack_ns,0.00535
taormina_icp_eco1,max_delays_ns,0.9
taormina_icp_eco1,period_ns,0.9033
taormina_icp_eco1,power_mw,659.7
taormina_icp_eco1,setup_slack_ns,0.076575
taormina_icp_eco1,synth_cells,30255
taormina_icp_eco1,timed_endpoints,41876
taormina_icp_eco1,wire_length_um,2.36922e+06
