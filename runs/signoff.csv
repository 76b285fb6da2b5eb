name,figure,value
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
