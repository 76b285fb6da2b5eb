name,figure,value
prutah_sync,aspect_ratio,1.49966
prutah_sync,bench_coarse_loop_cycles,25
prutah_sync,bench_latency_cycles,1536
prutah_sync,bench_samples_per_cycle,2
prutah_sync,cell_area_um2,4525.65
prutah_sync,core_area_um2,102435
prutah_sync,die_area_um2,102441
prutah_sync,excepted_endpoints,276
prutah_sync,exceptions,10
prutah_sync,hold_slack_ns,0.006877
prutah_sync,max_delays_ns,1.04
prutah_sync,period_ns,1.04
prutah_sync,power_mw,24.9016
prutah_sync,setup_slack_ns,0.033499
prutah_sync,synth_cells,19613
prutah_sync,timed_endpoints,19316
prutah_sync,wire_length_um,345074
sync_chain,bench_coarse_loop_cycles,25
sync_chain,bench_latency_cycles,1536
sync_chain,bench_samples_per_cycle,2
sync_chain,cell_area_um2,8044.73
sync_chain,core_area_um2,21290.5
sync_chain,die_area_um2,21290.5
sync_chain,excepted_endpoints,0
sync_chain,exceptions,2
sync_chain,hold_slack_ns,0.014918
sync_chain,period_ns,1.04
sync_chain,power_mw,38.9895
sync_chain,setup_slack_ns,0.040494
sync_chain,synth_cells,38472
sync_chain,timed_endpoints,48814
sync_chain,wire_length_um,211395
