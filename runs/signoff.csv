name,figure,value
prutah_sync,aspect_ratio,1.4999
prutah_sync,bench_coarse_loop_cycles,28
prutah_sync,bench_latency_cycles,1536
prutah_sync,bench_samples_per_cycle,2
prutah_sync,cell_area_um2,3874.45
prutah_sync,core_area_um2,101822
prutah_sync,die_area_um2,101822
prutah_sync,excepted_endpoints,284
prutah_sync,exceptions,10
prutah_sync,hold_slack_ns,0.002125
prutah_sync,max_delays_ns,1.04
prutah_sync,period_ns,1.04
prutah_sync,power_mw,177.844
prutah_sync,setup_slack_ns,0.047298
prutah_sync,synth_cells,19534
prutah_sync,timed_endpoints,19564
prutah_sync,wire_length_um,360559
prutah_sync_eco,aspect_ratio,1.4999
prutah_sync_eco,bench_coarse_loop_cycles,28
prutah_sync_eco,bench_latency_cycles,1536
prutah_sync_eco,bench_samples_per_cycle,2
prutah_sync_eco,cell_area_um2,3886.88
prutah_sync_eco,core_area_um2,101822
prutah_sync_eco,die_area_um2,101822
prutah_sync_eco,excepted_endpoints,284
prutah_sync_eco,exceptions,10
prutah_sync_eco,hold_slack_ns,0.002217
prutah_sync_eco,max_delays_ns,1
prutah_sync_eco,period_ns,1
prutah_sync_eco,power_mw,182.078
prutah_sync_eco,setup_slack_ns,0.013943
prutah_sync_eco,synth_cells,19534
prutah_sync_eco,timed_endpoints,19564
prutah_sync_eco,wire_length_um,359383
sync_chain,bench_coarse_loop_cycles,28
sync_chain,bench_latency_cycles,1536
sync_chain,bench_samples_per_cycle,2
sync_chain,cell_area_um2,7688.87
sync_chain,core_area_um2,20543.1
sync_chain,die_area_um2,20543.1
sync_chain,excepted_endpoints,0
sync_chain,exceptions,2
sync_chain,hold_slack_ns,0.005053
sync_chain,period_ns,1.04
sync_chain,power_mw,38.3235
sync_chain,setup_slack_ns,0.020785
sync_chain,synth_cells,38472
sync_chain,timed_endpoints,48930
sync_chain,wire_length_um,213101
sync_chain_eco,bench_coarse_loop_cycles,28
sync_chain_eco,bench_latency_cycles,1536
sync_chain_eco,bench_samples_per_cycle,2
sync_chain_eco,cell_area_um2,7689.08
sync_chain_eco,core_area_um2,20543.1
sync_chain_eco,die_area_um2,20543.1
sync_chain_eco,excepted_endpoints,0
sync_chain_eco,exceptions,2
sync_chain_eco,hold_slack_ns,0.005047
sync_chain_eco,period_ns,1
sync_chain_eco,power_mw,39.2073
sync_chain_eco,setup_slack_ns,0.009215
sync_chain_eco,synth_cells,38472
sync_chain_eco,timed_endpoints,48930
sync_chain_eco,wire_length_um,213105
