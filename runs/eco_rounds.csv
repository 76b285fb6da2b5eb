run,level,round,setup_wns_before_ps,setup_tns_before_ps,setup_wns_after_ps,setup_tns_after_ps,hold_wns_before_ps,hold_tns_before_ps,hold_wns_after_ps,hold_tns_after_ps,cells_added,cells_resized,cells_swapped,cells_moved,placed_cells,setup_bound_wns_before_ps,setup_bound_tns_before_ps,setup_bound_wns_after_ps,setup_bound_tns_after_ps,hold_bound_wns_before_ps,hold_bound_tns_before_ps,hold_bound_wns_after_ps,hold_bound_tns_after_ps
030,sync_chain,1,-7.2,-66.2,5.1,0.0,14.9,0.0,14.9,0.0,0,10,36,5,49466,,,,,,,,
030,prutah_sync,1,0.0,0.0,13.8,0.0,15.9,0.0,15.9,0.0,0,0,4,0,33758,,,,,,,,
032,block,1,-7.1,-123.3,5.4,0.0,16.7,0.0,16.7,0.0,0,40,148,20,231622,,,,,,,,
035,sync_chain,1,-20.8,-401.2,5.2,0.0,7.2,0.0,7.2,0.0,0,19,100,11,44725,,,,,,,,
035,prutah_sync,1,-16.4,-39.1,6.5,0.0,6.9,0.0,7.7,0.0,0,5,9,5,31523,,,,,,,,
036,sync_chain,1,-20.8,-401.2,5.2,0.0,7.2,0.0,7.2,0.0,0,19,100,11,44725,,,,,,,,
036,prutah_sync,1,34.7,0.0,34.7,0.0,5.2,0.0,8.1,0.0,4,3,0,3,31105,,,,,,,,
037,sync_chain,1,-18.1,-286.0,4.9,0.0,6.2,0.0,6.2,0.0,0,19,91,8,44721,-19.1,-370.1,2.1,0.0,3.4,0.0,3.4,0.0
037,prutah_sync,1,8.6,0.0,8.6,0.0,5.3,0.0,8.3,0.0,6,8,6,2,30609,-15.7,-40.3,3.1,0.0,3.2,0.0,3.2,0.0
039,sync_chain,1,-24.4,-663.7,4.4,0.0,6.2,0.0,6.2,0.0,0,36,166,6,44930,-24.2,-776.7,2.0,0.0,3.5,0.0,3.5,0.0
039,prutah_sync,1,14.5,0.0,14.4,0.0,6.7,0.0,8.2,0.0,4,9,6,3,30950,-51.4,-817.5,6.1,0.0,2.9,0.0,3.1,0.0
040,sync_chain,1,-24.4,-663.7,4.4,0.0,6.2,0.0,6.2,0.0,0,36,166,6,44930,-24.2,-776.7,2.0,0.0,3.5,0.0,3.5,0.0
040,prutah_sync,1,11.5,0.0,18.9,0.0,4.0,0.0,8.2,0.0,6,96,17,24,31325,-33.2,-725.0,3.2,0.0,3.1,0.0,3.2,0.0
041,sync_chain,1,-24.4,-663.7,4.4,0.0,6.2,0.0,6.2,0.0,0,36,166,6,44930,-24.2,-776.7,2.0,0.0,3.5,0.0,3.5,0.0
041,prutah_sync,1,-11.2,-55.5,9.7,0.0,7.6,0.0,8.0,0.0,2,260,79,46,31471,-34.2,-1111.3,-4.0,-7.2,3.1,0.0,2.9,0.0
043,sync_chain,1,-24.4,-663.7,4.4,0.0,6.2,0.0,6.2,0.0,0,36,166,6,44930,-24.2,-776.7,2.0,0.0,3.5,0.0,3.5,0.0
043,prutah_sync,1,-17.7,-31.3,5.3,0.0,7.4,0.0,8.6,0.0,0,205,20,83,33410,-56.5,-1504.8,2.9,0.0,2.2,0.0,3.2,0.0
