run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
001,uncommitted,partition,synth,6.0,-,-,-,-,18727,2939.9,-,all six units as stubs kept outside the repository; flow bring-up
001,uncommitted,partition,place,-18.2,-159.3,-,-,-,21630,3515.8,46.26,stubs; out pins spread by hand beside the SRAMs; only the M6 straps made power pins; outline widened by the register-file keep-out
002,uncommitted,partition,synth,2.0,-,-,-,-,29378,4519.6,-,"delay_line, fft128 and ce_combiner real, three units stubbed"
002,uncommitted,partition,place,-4.6,-7.8,-,-,-,33344,5238.8,53.03,"growth of 4% planned, 53.03% reached"
004,d8faf5a+,partition,synth,0.0,-,-,-,-,48821,7742.6,-,"every unit real but coarse_derotator, stubbed"
004,d8faf5a+,partition,place,-41.5,-255.8,-,-,-,54265,8965.9,52.86,the correlator's 19.9k cells widen the partition to 232 um
003,762c069,partition,wire,-,-,-,-,-,-,-,-,"register to register over 10 to 200 um at SS: 87 ps at 10 um, 221 ps and 64 ps setup at 200 um; sets the port budgets"
005,762c069+,partition,synth,6.0,-,-,-,-,50229,7944.1,-,"first synthesis of the whole RTL; sizes the outline"
005,762c069+,partition,place,-21.6,-171.4,-,-,-,55979,9202.4,52.97,"outline 4596 sites from a 4% growth; 2% measured, so the outline shrinks"
006,fa3ba8c+,partition,synth,6.0,-,-,-,-,50229,7944.1,-,"the whole RTL, units from the working tree"
006,fa3ba8c+,partition,floorplan,47.4,0.0,-7.1,-,-,52338,8952.6,52.53,"outline fixed at 4532 x 352; figures before placement, timing unplaced"
006,fa3ba8c+,partition,place,-28.3,-150.2,26.9,0,-,55896,9199.7,53.98,timing-driven placement and repair_design; four chains of 3247 to 3248 flops
007,660f03f+,partition,place,-29.0,-176.4,26.9,0,-,55896,9199.7,53.98,"port buffers pulled to their pins: input pin loads from 12 fF to at most 2.4 fF, WNS 0.7 ps worse"
008,94dc770+,partition,early,-,-,-,-,-,-,-,-,"early sign-off of both modes on run 007: sdc fails for want of [[timing.port]] entries in the configuration, and passes 20 of 20 with them"
009,b10271a+,top,place,-80.3,-5282.7,-,-,-,33789,4285.7,34.85,"placeholder partition 159.03 x 95.04 um; estimator from the working tree; a fan-out limit of 24 on every net for the scan-enable tree"
010,b10271a,top,place,-27.0,-126.8,-,-,-,33435,4303.3,35.00,"as 009 with no fan-out limit, which the rest of the flow keeps"
011,4a5fa23,top,place,-17.5,-48.3,-,-,-,24376,3012.4,24.50,"placeholder partition; newer estimator, 16091 cells; 7 slew misses on chain 2 and 3 wires laid over u_chain0"
012,1df8cdf+,top,synth,4.0,-,-,-,-,15783,2324.3,-,"partition as black box with its placed abstract and slow view (244.728 x 95.04 um); estimator from the working tree; SLVT 11.5%"
012,1df8cdf+,top,floorplan,63.1,0.0,-7.1,-,-,26823,2898.6,3.80,"block 509.504 x 339.660 um, aspect 1.5000, spine 554 rows; cells include 11040 taps"
012,1df8cdf+,top,place,-134.3,-1739.7,16.0,-,-,33057,3441.0,4.52,"22017 cells without taps, SLVT 2.1%; 9 partition scan outputs to -134 ps, 43 estimator endpoints to -69 ps, all else met; ideal clocks"
013,1df8cdf+,top,place,-71.8,-643.7,16.0,-,-,33057,3471.7,4.56,"trial only: 012 with repair_timing -setup after detailed placement; u_chain0/scan_out[0] to -72 ps, estimator to -43 ps"
014,35fc5c3,partition,synth,1,-,-,-,-,49965,7898.5,-,RTL of 35fc5c3 exported from the commit; synthesis writes its stages and the words reference
014,35fc5c3,partition,floorplan,46.7,0.0,-7.1,-,-,52245,8906.2,52.51,"outline derived at run time: 440 rows x 3613 sites, 195.102 x 118.800 um, block spine 35.87 um; flow checks pass; figures before placement"
014,35fc5c3,partition,place,-48.9,-428.4,29.6,0,-,55658,9144.5,53.91,"clock, reset and scan pins at the middle of the south edge; worst path 26 cells of the correlator multiplier; both equivalence jobs pass"
015,df846ff,partition,synth,5,-,-,-,-,37353,6290.0,-,"RTL of 15a86b9 exported from the commit: correlator delay lines on gated clocks, analysis width 5"
015,df846ff,partition,floorplan,47.3,0.0,-7.9,-,-,39293,7213.5,52.40,"outline followed the netlist: 408 rows x 3359 sites, 181.386 x 110.160 um, block spine 34.86 um; figures before placement"
015,df846ff,partition,place,-29.1,-172.5,29.7,0,-,41892,7420.2,53.90,views at three corners written; both equivalence jobs pass; make ci-sync_chain 315 s from an empty build folder
018,13eb388,partition,synth,110,-,-,-,-,38472,6387.4,-,synthesis aimed at 90% of the period; analysis width 5
018,13eb388,partition,floorplan,149.6,0.0,-7.1,-,-,40412,7310.8,52.41,"outline followed the netlist: 408 rows x 3390 sites, 183.060 x 110.160 um"
018,13eb388,partition,place,5.1,0.0,29.6,0,-,42751,7494.5,53.72,"first placement with synthesis at 90% of the period: met, worst path an FFT butterfly"
019,8d06f20,top,synth,105,-,-,-,-,16690,2430.8,-,partition as black box with the placed views of run 018 (183.060 x 110.160 um); restructured estimator; 32 partition chain registers at the south ports; SLVT 13.0%
019,8d06f20,top,floorplan,139.4,0.0,-20.3,-,-,23031,2877.3,19.02,"block 386.204 x 257.580 um, aspect 1.4994, spine 138 rows (37.26 um); 3588 flops swapped, 32 kept plain; flow checks pass; cells include 6341 taps; figures before placement"
019,8d06f20,top,place,61.6,0.0,6.5,-,-,26835,3211.7,21.23,"20494 cells without taps, SLVT 10.0%; worst path 24 cells of an estimator multiplier; every partition, scan and sample path met; no slew, load or fan-out miss; ideal clocks"
021,374723d+,partition,cts,27.0,0.0,10.0,-,-,47906,7989.9,57.27,"trial with 10 ps of hold margin: first tree: SRAM and register-file clock pins hung on the nearest register leaf; SRAM 2 clocked at 570 ps against 359 to 422 ps; 4828 hold buffers; dropped"
021,374723d+,partition,cts,29.4,0.0,10.0,-,-,45987,7838.6,56.19,"trial with 10 ps of hold margin: macro clock pins fed one level above the leaf through a buffer at the pin: 2741 hold buffers; 11891 sinks, 679 clock buffers"
021,374723d+,partition,grt,25.7,0.0,10.1,0,-,46822,7914.9,56.74,"trial with 10 ps of hold margin: repair on global-route parasitics; incremental routes"
021,374723d+,partition,final,28.6,0.0,3.8,-,0,46822,7914.9,56.74,"trial with 10 ps of hold margin: extracted, one SPEF reading for both corners; sign-off hold +1.4 ps at FF on in_i[15], setup +36.6 ps; margin raised to 20 ps"
021,47858de+,partition,cts,29.4,0.0,20.0,-,-,48720,8051.8,57.72,"trial with 20 ps of hold margin and incremental routes"
021,47858de+,partition,grt,25.7,0.0,20.0,1,-,49238,8103.8,58.09,"trial with 20 ps of hold margin and incremental routes: overflow 1 in the route before repair; the incremental route after it printed no table, so the stages now judge a whole route"
021,47858de+,partition,route,29.3,0.0,11.6,-,0,49238,8103.8,58.09,"trial with 20 ps of hold margin and incremental routes: 0 router violations"
021,47858de+,partition,final,29.3,0.0,11.6,-,0,49238,8103.8,58.09,"trial with 20 ps of hold margin and incremental routes: sign-off setup +37.4 ps, hold +12.4 ps at FF"
021,cc9dfc5,partition,cts,29.4,0.0,20.0,-,-,48720,8051.8,57.72,"clock arrival 393.3 ps SS, 201.9 ps FF, spread 53.8 ps SS"
021,cc9dfc5,partition,grt,24.5,0.0,12.7,0,-,49250,8105.3,58.10,layer adjustment 0.15; 0.25 and 0.20 left one M2 gcell over capacity after repair
021,cc9dfc5,partition,route,28.6,0.0,14.3,0,0,49250,8105.3,58.10,whole global route again without overflow; 0 router violations; no antenna rules in the kit
021,cc9dfc5,partition,final,28.6,0.0,14.3,0,0,49250,8105.3,58.10,"207139 fill cells; GDS with the macros as empty cells; sign-off setup +36.5 ps, hold +12.5 ps at FF, skew 17.0 ps"
023,316b049+,top,grt,-,-,-,508,-,-,-,-,"trial: partition abstract closed to its edges, layer adjustment 0.15 as in the partition; 233 over SRAM 0 and in the rows beside it in the first route, 508 after repair; the stage stopped"
023,316b049+,top,grt,-,-,-,2,-,-,-,-,"trial: layer adjustment 0.10; the stage stopped"
023,316b049+,top,grt,-,-,-,1,-,-,-,-,"trial: layer adjustment 0.05; one M6 gcell at the north-west corner of u_chain3; the stage stopped"
023,316b049+,top,grt,-,-,-,3,-,-,-,-,"trial: layer adjustment 0.05 and 0 on M6; three M2 gcells beside SRAM 0; the stage stopped"
023,316b049+,top,grt,64.6,0.0,16.4,0,-,35385,3937.2,26.03,"trial: no layer adjustment, partition abstract closed to its edges"
023,316b049+,top,route,-,-,-,0,9331,-,-,-,"trial: partition abstract closed to its edges, which covered its M5 pins; 9331 router violations at the spine edges of the partitions; extraction stopped on the shorts"
023,316b049+,top,grt,20.4,0.0,18.6,0,-,35192,3910.1,25.85,"trial: abstract with the edge band grown to merge"
023,316b049+,top,route,33.2,0.0,17.2,0,33,35192,3910.1,25.85,"trial: abstract with the edge band grown to merge; 33 M5 spacing violations at the middle pin groups of the partitions"
023,f015898,top,place,-11.0,-11.0,6.6,-,-,26775,3203.2,21.17,placement on the views of the routed partition of run 021; ideal clocks; the partition's view now holds its clock tree
023,f015898,top,cts,52.3,0.0,20.0,-,-,28145,3325.6,21.98,"trunk and equal branches to the partition pins; 163 tree buffers, 19 leaf buffers moved into fences, 3 balance buffers; top registers 629.1 ps SS against the partitions' 626.6 ps"
023,f015898,top,grt,26.6,0.0,10.8,0,-,35707,3968.5,26.23,"no layer adjustment; repair put 4694 buffers on 4381 nets, of 4520 into or over the partitions that it took to need sharper edges, and 2966 hold buffers"
023,f015898,top,route,42.2,0.0,17.3,0,0,35707,3968.5,26.23,0 router violations after 7 passes; no antenna rules in the kit
023,f015898,top,final,42.2,0.0,17.3,0,0,35707,3968.5,26.23,386964 fill cells; GDS with the routed partition merged and the SRAMs as empty cells; top registers 27.2 ps before the partitions' at SS on extracted wires
024,c70945b,partition,floorplan,149.6,0.0,-7.1,-,-,40500,7313.4,48.51,"outline sized for 54% after routing: 424 rows x 3444 sites, 185.976 x 114.480 um; netlist of run 018; figures before placement"
024,c70945b,partition,place,-5.2,-5.2,29.8,0,-,42792,7494.1,49.71,ideal clocks; the tree stage repairs it
024,c70945b,partition,cts,27.4,0.0,19.9,-,-,48781,8035.3,53.30,
024,c70945b,partition,grt,24.8,0.0,19.7,0,-,49466,8103.9,53.76,
024,c70945b,partition,route,32.8,0.0,14.9,0,0,49466,8103.9,53.76,0 router violations
024,c70945b,partition,final,32.8,0.0,14.9,0,0,49466,8103.9,53.76,"sign-off setup +40.5 ps SS, hold +14.9 ps FF, skew 23.9 ps, IR 0.28%; 26 checks pass in build/signoff/full_sync_chain_024"
025,62275ef,top,synth,108,-,-,-,-,19112,2767.7,-,"chain alignment, capture timeout and payload hold at the top; partition views of run 024; SLVT 14.7%"
025,62275ef,top,place,14.6,0.0,6.6,-,-,30063,3641.2,26.85,block 392.000 x 261.360 um on the partition of run 024; ideal clocks
025,62275ef,top,cts,28.3,0.0,19.9,-,-,31626,3776.0,27.84,trunk and branch points now read from the placed database
025,62275ef,top,grt,45.0,0.0,15.0,0,-,38513,4353.3,32.10,
025,62275ef,top,route,-,-,-,0,54,-,-,-,"failed: 54 violations left beside SRAM 2's pins after 6 rounds, where the router's count no longer fell; extraction then stopped on 29 faults (RCX-0577)"
026,4b69108,top,synth,108,-,-,-,-,19613,2854.8,-,"chain offsets kept in full and measured after the reset's forced gaps; hold limit counted exactly; SLVT 12.7%"
026,4b69108,top,place,-166.4,-533.4,6.8,-,-,30447,3728.1,27.49,ideal clocks; worst path a sample register pair across the block with the energy tracker's load; the tree stage repairs it
026,4b69108,top,cts,42.5,0.0,20.0,-,-,31690,3833.5,28.26,"partitions less top 79.7 ps before balancing, 15.0 ps after two balance buffers"
026,4b69108,top,grt,45.8,0.0,16.6,0,-,38804,4425.7,32.63,
026,4b69108,top,route,59.8,0.0,4.3,0,0,38804,4425.7,32.63,"0 router violations on the first call; middle channel 10.008 um, over the 10 um of a plain channel, so not signed off"
027,9b2bc00,top,floorplan,161.2,0.0,-20.3,-,-,26063,3347.4,24.71,"middle channel snapped down to 9.960 um; block 391.952 x 261.360 um, aspect 1.4997; figures before placement"
027,9b2bc00,top,place,-298.7,-773.3,6.9,-,-,30548,3733.5,27.56,"ideal clocks; input_i[84] to chain_in_i[84] across the block through 10 buffers, repaired by the tree stage"
027,9b2bc00,top,cts,37.8,0.0,20.0,-,-,31782,3840.4,28.34,"partitions less top 56.1 ps before balancing, -8.6 ps after two balance buffers"
027,9b2bc00,top,grt,6.8,0.0,16.3,0,-,40206,4559.9,33.65,
027,9b2bc00,top,route,47.3,0.0,13.0,0,0,40206,4559.9,33.65,0 router violations on the first call; scan enable repaired with its case analysis freed
027,9b2bc00,top,final,47.3,0.0,13.0,0,0,40206,4559.9,33.65,GDS with the routed partition of run 024 merged
028,148b0a5,top,cts,33.4,0.0,20.0,-,-,32311,3887.8,28.69,"trunk, balance buffers and partition branches now clock nets and dont_touch; placement of run 027"
028,148b0a5,top,grt,33.3,0.0,17.0,0,-,42013,4717.0,34.81,the centre net of the trunk is left unbuffered
028,148b0a5,top,route,55.5,0.0,18.6,0,0,42013,4717.0,34.81,0 router violations on the first call
028,148b0a5,top,final,55.5,0.0,18.6,0,0,42013,4717.0,34.81,GDS with the routed partition of run 024 merged
029,666019a,top,grt,-,-,-,21,-,-,-,-,"trial: the channel straps, counted by the partition's strap shapes rather than its strap lines, ran on over the spine; 21 gcell edges over at the west edge of the response store after repair; the stage stopped"
029,fc54336,top,floorplan,161.2,0.0,-20.3,-,-,26063,3347.4,24.71,"partition abstract with each pin's own wire in its port; M6 straps across the channels on the partitions' strap lines; figures before placement"
029,fc54336,top,place,-25.1,-105.1,6.6,-,-,30393,3726.9,27.51,ideal clocks
029,fc54336,top,cts,38.9,0.0,20.0,-,-,32144,3872.3,28.58,"partitions less top 88.8 ps before balancing, -7.4 ps after three balance buffers"
029,fc54336,top,grt,0.6,0.0,6.1,0,-,42026,4713.7,34.79,
029,fc54336,top,route,35.8,0.0,10.9,0,0,42026,4713.7,34.79,0 router violations on the first call
029,fc54336,top,final,35.8,0.0,10.9,0,0,42026,4713.7,34.79,"GDS with the routed partition of run 024 merged; flat hold -0.58 ps on two input ports, flat setup +32.88 ps"
031,33dc079,partition,final,32.8,0.0,14.9,0,0,49466,8103.9,53.76,"rebuilt from an empty build on the flow of run 024, with the same figures"
031,33dc079,top,place,-19.8,-120.5,6.7,-,-,29698,3639.9,26.86,abstract with the partition's band vias as cut obstructions; no crosstalk cures; ideal clocks
031,33dc079,top,cts,42.8,0.0,20.0,-,-,31867,3842.0,28.36,"balance aimed 30 ps of top lead: partitions less top 106.4 ps before, 41.5 ps after two balance buffers, on placed wires"
031,33dc079,top,grt,28.2,0.0,17.5,0,-,33758,4018.7,29.66,"no crosstalk cures: 17 design-rule buffers where run 029 took 4,694; 1,850 hold buffers"
031,33dc079,top,route,40.0,0.0,15.9,0,0,33758,4018.7,29.66,
031,33dc079,top,final,40.0,0.0,15.9,0,0,33758,4018.7,29.66,"flat timing: setup +32.88 ps, hold +16.67 ps, partitions less top +6.5 ps on the routes"
032,b1c43ab,partition,final,32.8,0.0,14.9,0,0,49466,8103.9,53.76,"clean checkout and empty build; the same DEF and GDS as run 031; SIGNOFF PASS at 1,040 ps, and its ECO revision at 1,000 ps"
032,b1c43ab,top,final,40.0,0.0,15.9,0,0,33758,4018.7,29.66,"clean checkout and empty build; the same DEF and GDS as run 031; SIGNOFF PASS at 1,040 ps, and its ECO revision at 1,000 ps"
033,2921230,partition,final,32.8,0.0,14.9,0,0,49466,8103.9,53.76,"release 1.0: make release from a clean checkout; the same DEF and GDS as run 032; SIGNOFF PASS with the release bars at 1,040 ps and in the ECO revision at 1,000 ps"
033,2921230,top,final,40.0,0.0,15.9,0,0,33758,4018.7,29.66,"release 1.0: make release from a clean checkout; the same DEF and GDS as run 032; SIGNOFF PASS with the release bars at 1,040 ps and in the ECO revision at 1,000 ps"
034,64bc13a,partition,final,32.8,0.0,14.9,0,0,49466,8103.9,53.76,"routed netlists of both revisions proved equal to the RTL on run 032's build"
034,64bc13a,top,final,40.0,0.0,15.9,0,0,33758,4018.7,29.66,"routed netlists of both revisions proved equal to the RTL, partitions as black boxes, on run 032's build"
035,7e62db2,partition,place,-1.1,-1.1,29.7,-,-,42670,7485.4,52.25,"outline refitted to 416 rows x 3,387 sites; scan chains keep each clock gate's flops together"
035,7e62db2,partition,cts,28.0,0.0,9.3,-,-,44686,7709.3,53.81,"hold margins by class (edge 12, SRAM inputs 9, registers 10 ps); clusters of 48 sinks, slew aim 80 ps"
035,7e62db2,partition,grt,10.6,0.0,9.9,0,-,44723,7711.1,53.82,
035,7e62db2,partition,final,19.2,0.0,7.2,0,0,44725,7711.2,53.82,"757 hold buffers; crosstalk bound cured in one pass (hold -3.21 to +0.81 ps); sign-off checks other than the decks pass; clock network 3.30 mW"
035,7e62db2,top,place,-12.4,-22.1,6.6,-,-,29426,3611.4,22.66,"block 390.798 x 260.550 um with channels of 7.5 um; with 5 um the grt stage overflowed at 227 gcell edges; placed with the partition's previous views, which the stamp did not hold (fixed in 5c2af6d)"
035,7e62db2,top,cts,44.0,0.0,5.7,-,-,31046,3764.5,23.62,"hold margins by class (edge 5, SRAM inputs 5, registers 8 ps); clusters of 64 sinks, registers drawn together"
035,7e62db2,top,grt,33.3,0.0,-0.5,0,-,31513,3809.6,23.91,
035,7e62db2,top,final,23.6,0.0,6.9,0,0,31523,3810.2,23.91,"1,890 hold buffers; crosstalk bound cured in one pass (hold -7.85 to +2.19 ps); flat +19.68 and +7.11 ps; clock network 1.86 mW"
036,3aac661,partition,final,19.2,0.0,7.2,0,0,44725,7711.2,53.82,"release 1.1: make release from a clean checkout; the same DEF and GDS as run 035; SIGNOFF PASS with the release bars at 1,040 ps and in the ECO revision at 1,000 ps"
036,3aac661,top,final,74.7,0.0,5.2,0,0,31105,3784.6,23.75,"release 1.1: make release from a clean checkout; the same DEF and GDS as run 035 with the top placed again; SIGNOFF PASS with the release bars; flat +19.68 and +5.20 ps, ECO flat +5.53 and +8.16 ps"
037,c9baa48,partition,final,21.9,0.0,6.2,0,0,44721,7711.3,53.82,"clock nets above the leaves at double spacing; crosstalk bound +22.02 and +2.30 ps, ECO +2.41 and +3.01 ps; sign-off +29.0 and +6.6 ps"
037,c9baa48,top,final,48.6,0.0,5.3,0,0,30609,3750.6,23.54,"broadcast nets on M4 to M7 at double spacing with drivers at x3, the top's leaf clock nets at double spacing; crosstalk bound +23.96 and +3.15 ps, ECO +8.82 and +3.15 ps; clock network 1.858 mW"
038,df458e5,partition,final,21.9,0.0,6.2,0,0,44721,7711.3,53.82,"release 1.2: make release from a clean checkout; the same DEF and GDS as run 037; SIGNOFF PASS with the release bars at 1,040 ps and in the ECO revision at 1,000 ps"
038,df458e5,top,final,48.6,0.0,5.3,0,0,30609,3750.6,23.54,"release 1.2: make release from a clean checkout; the same DEF and GDS as run 037; SIGNOFF PASS with the release bars; flat +23.08 and +5.29 ps, ECO flat +5.26 and +7.09 ps"
039,775d62d,partition,final,15.6,0.0,6.2,0,0,44930,7746.7,54.07,"base layers of release 1.3 in development: 29 spare islands, 493 spare cells; pins from the table of release 1.2; SIGNOFF PASS"
039,775d62d,top,final,54.5,0.0,6.7,0,0,30950,3827.8,24.02,"base layers of release 1.3 in development: release 1.2's netlist, 15 spare islands, 307 spare cells, pins from the table"
039,775d62d,top,final,54.5,0.0,6.7,0,0,30950,3827.8,24.02,"detection mask in metal on the base layers, the changed base revision: 46 spares, 83 nets routed, no cell added, removed, moved or resized; crosstalk bound -11.4 ps at SS"
039,775d62d,partition,final,4.4,0.0,6.2,0,0,44930,7746.9,54.07,"1.0 GHz round on the base layers' partition; crosstalk bound +2.0 and +3.5 ps; SIGNOFF PASS of sync_chain_eco"
039,775d62d,top,final,14.4,0.0,8.2,0,0,30954,3828.2,24.02,"1.0 GHz round on the changed base revision; crosstalk bound +6.1 and +3.1 ps"
040,52a992f,partition,final,15.6,0.0,6.2,0,0,44930,7746.7,54.07,"the partition of run 039 rebuilt from the same inputs, the same DEF and GDS; SIGNOFF PASS of sync_chain, 28 checks, +20.8 and +5.1 ps"
040,52a992f,top,final,51.5,0.0,4.0,0,0,31325,3839.9,24.10,"the top laid out again from the RTL of e0555f3 with the six mends at the ports; the route stage's guides left one gcell at capacity to the router, 0 violations; SIGNOFF PASS of prutah_sync, 29 checks, +61.7 and +6.5 ps"
040,52a992f,partition,final,4.4,0.0,6.2,0,0,44930,7746.9,54.07,"1.0 GHz round as in run 039; SIGNOFF PASS of sync_chain_eco, 29 checks, +9.2 and +5.0 ps"
040,52a992f,top,final,18.9,0.0,8.2,0,0,31331,3843.5,24.12,"1.0 GHz round on run 040's top, crosstalk bound +3.2 and +3.2 ps; SIGNOFF PASS of prutah_sync_eco, 30 checks, +25.8 and +7.6 ps"
041,92638a9,partition,final,15.6,0.0,6.2,0,0,44930,7746.7,54.07,"the partition of run 040 rebuilt from the same inputs on a new machine, the flow's and sign-off's figures of run 040; SIGNOFF PASS of sync_chain, 28 checks, +20.8 and +5.1 ps"
041,92638a9,top,final,28.8,0.0,7.6,0,0,31471,3860.2,24.22,"the top laid out again from the RTL of dd718b0 with the four-cycle coarse window, the balance that takes out an overshooting buffer, clk port budgets tightened by the hierarchy's clock offset in the repairs, and chains 2 and 3's input registers fenced at the west end of the spine; flat +16.36 and +6.23 ps, crosstalk bound flat +5.82 and +2.72 ps; SIGNOFF PASS of prutah_sync, 29 checks, +38.1 and +6.8 ps"
041,92638a9,partition,final,4.4,0.0,6.2,0,0,44930,7746.9,54.07,"1.0 GHz round as in run 039; SIGNOFF PASS of sync_chain_eco, 29 checks, +9.2 and +5.0 ps"
041,92638a9,top,final,9.7,0.0,8.0,0,0,31473,3863.6,24.24,"1.0 GHz round on run 041's top with the clk ports tightened by the base revision's flat clock offsets of 14.8 and 5.3 ps; flat +4.54 and +6.21 ps, crosstalk bound flat +3.03 and +2.70 ps; SIGNOFF PASS of prutah_sync_eco, 30 checks, +16.7 and +7.2 ps"
042,218e676,partition,final,15.6,0.0,6.2,0,0,44930,7746.7,54.07,"release 1.3: make release from a clean checkout; the same DEF and GDS as the try on 83341ce and the flow's figures of run 041; SIGNOFF PASS with the release bars at 1,040 ps (+20.8 and +5.1 ps) and in the ECO revision at 1,000 ps (+9.2 and +5.0 ps)"
042,218e676,top,final,28.8,0.0,7.6,0,0,31471,3860.2,24.22,"release 1.3: SIGNOFF PASS with the release bars (+38.1 and +6.8 ps, ECO +16.7 and +7.2 ps); the base hierarchy step failed on a race in make and was made again with d892572 in the same build, flat +16.36 and +6.23 ps, ECO flat +4.54 and +6.21 ps"
043,be1d02a,partition,final,15.6,0.0,6.2,0,0,44930,7746.7,54.07,"rebuilt from release 1.3's inputs, the same final GDS; SIGNOFF PASS of sync_chain with --record, 28 checks, +20.8 and +5.1 ps"
043,be1d02a,top,final,22.3,0.0,7.4,0,0,33410,4063.4,25.50,"the top laid out again from the RTL of 6d7a54e with the two-bit pair count, with a delay buffer beside each partition branch buffer; 2,917 hold buffers; flat +16.36 and +6.23 ps, crosstalk bound flat +11.48 and +3.11 ps; SIGNOFF PASS of prutah_sync with --record, 29 checks, +47.3 and +2.1 ps"
043,be1d02a,partition,final,4.4,0.0,6.2,0,0,44930,7746.9,54.07,"1.0 GHz round as in run 041, the same GDS as release 1.3; SIGNOFF PASS of sync_chain_eco with --record, 29 checks, +9.2 and +5.0 ps"
043,be1d02a,top,final,5.3,0.0,8.6,0,0,33410,4075.8,25.58,"1.0 GHz round on run 043's top, the crosstalk bound's setup repair by steps that change a few cells at a time; 225 cells changed and 83 moved; flat +4.54 and +6.21 ps, crosstalk bound flat +3.03 and +3.09 ps; SIGNOFF PASS of prutah_sync_eco with --record, 30 checks, +13.9 and +2.2 ps"
