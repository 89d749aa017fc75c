run,record,stage,sq_entries,cells,wns_ps,tns_ps,hold,overflow,drc,cell_area_um2
stub 2,flow-bringup.rst,detailed placement,-,20497,-70.1,-70.1,not run,not run,not run,3296
first,place-first.rst,global placement,12,45682,-299.4,-35128,not run,5.3% of tiles (placer estimate),not run,6511
first,place-first.rst,detailed placement,12,45724,-252.3,-32134,not run,not run,not run,6525
second,place-first.rst,global placement,12,45682,-275.5,-32959,not run,5.3% of tiles (placer estimate),not run,6511
second,place-first.rst,detailed placement,12,45724,-231.3,-32071,not run,not run,not run,6522
sq14 trial,sq-entries.rst,detailed placement,14,49495,-166.5,-56647,not run,not run,not run,7072
place-timing,place-timing.rst,global placement,12,38224,-281.1,-506.4,not run,not run,not run,5881
place-timing,place-timing.rst,detailed placement,12,38297,-18.4,-43.9,not run,not run,not run,5898
place-outline,place-timing.rst,global placement,12,38374,-296.2,-510.4,not run,not run,not run,5894
place-outline,place-timing.rst,detailed placement,12,38446,-31.3,-31.3,not run,not run,not run,5912
sq16 trial,sq-entries.rst,detailed placement,16,44268,0.0,0.0,not run,not run,not run,6824
second global route,place-channels.rst,global route (scratch),12,45724,-,-,not run,"23,783 (5 iterations); 80,730 (full)",not run,6522
grid trial,place-channels.rst,detailed placement,12,45809,-162.3,-22921,not run,stopped (GRT-0229),not run,6537
partial channels,place-channels.rst,global placement,12,44895,-234.2,-8320,not run,"15,893 (5 iterations)",not run,6419
place-final,place-channels.rst,global placement,12,38657,-71.6,-83.1,not run,4.9% of tiles (placer estimate),not run,5896
place-final,place-channels.rst,detailed placement,12,38687,0.0,0.0,not run,"14,895 (5 iterations)",not run,5903
place-sq16,place-sq16.rst,detailed placement,16,44282,0.0,0.0,-2.5 (ideal clocks),"7,597 (5 iterations, platform adjustment 0.25); 1,641 (5 iterations, 0.1 on M4 to M7)",not run,6870
first-pass,cts-first.rst,clock tree and repair,16,51341,0.0,0.0,"+4.4 (estimated parasitics; 5,581 hold buffers)",not run,not run,7848
first-pass,route-first.rst,global route (10 passes),16,51479,not run,not run,not run,"1,894 (M4 1,160, M6 640, M2 91)",not run,not measured
pins-centre,route-second.rst,detailed placement and 5-pass global route probe,16,43749,0.0,0.0,-11.2 (ideal clocks),"333 (5 iterations; M6 205, M4 81, M2 45)",not run,6807
second-pass,route-second.rst,clock tree and repair,16,50919,0.0,0.0,"+3.8 (estimated parasitics; 5,155 hold buffers)",not run,not run,7855
second-pass,route-second.rst,global route (10 passes),16,50919,not run,not run,not run,"348 (M6 253, M4 66, M2 23)",not run,7855
second-pass,route-second.rst,detailed route (stopped in pass 12),16,50919,not run,not run,not run,"348 (global route)","708 router violations after pass 11",7855
baseline,place-regions.rst,detailed placement and 5-pass global route probe,16,43749,0.0,0.0,-11.2 (ideal clocks),"333 (5 iterations; M6 205, M4 81, M2 45)",not run,6807
merge-region,place-regions.rst,detailed placement and 5-pass global route probe,16,44690,0.0,0.0,-10.9 (ideal clocks),"14,606 (5 iterations; M4 7,233, M2 5,099, M6 1,803)",not run,6915
strip-buffers,place-regions.rst,global placement (stopped: diverged after the first timing-driven step),16,-,-,-,not run,not run,not run,-
strip-registers,place-regions.rst,global placement (stopped: stalled at overflow 0.103),16,-,-,-,not run,not run,not run,-
strip-fences,place-regions.rst,detailed placement and 5-pass global route probe,16,45781,-41.7,-1778.5,-11.8 (ideal clocks),"30,962 (5 iterations; M4 13,811, M2 12,403, M6 4,139)",not run,7056
odd-fence,place-regions.rst,detailed placement and 5-pass global route probe,16,44596,-16.6,-77.3,-9.1 (ideal clocks),"2,351 (5 iterations; M4 1,299, M6 759, M2 279)",not run,6914
baseline-6,place-regions.rst,detailed placement and 5-pass global route probe (control: main line's flow on six threads),16,43749,0.0,0.0,-11.2 (ideal clocks),"333 (5 iterations; M6 205, M4 81, M2 45)",not run,6807
grt-first,place-regions.rst,global placement (stopped: SIGFPE in the detailed placer in the second timing-driven pass),16,-,-,-,not run,not run,not run,-
grt-routability,place-regions.rst,detailed placement and 5-pass global route probe,16,43993,-80.8,-1584.4,-10.6 (ideal clocks),"322 (5 iterations; M6 148, M4 116, M2 53)",not run,6977
fill-words,place-regions.rst,detailed placement and 5-pass global route probe,16,43723,0.0,0.0,-11.4 (ideal clocks),"566 (5 iterations; M4 270, M6 221, M2 72)",not run,6814
fill-odd-words,place-regions.rst,detailed placement and 5-pass global route probe,16,43683,-90.8,-4337.5,-10.3 (ideal clocks),"559 (5 iterations; M6 269, M4 239, M2 46)",not run,6820
third-pass,route-third.rst,detailed placement,16,43749,0.0,0.0,-11.2 (ideal clocks),not run,not run,6807
third-pass,route-third.rst,clock tree and repair,16,50919,0.0,0.0,"+3.8 (estimated parasitics; 5,155 hold buffers)",not run,not run,7855
third-pass,route-third.rst,global route (10 passes),16,50919,not run,not run,not run,"348 (M6 253, M4 66, M2 23)",not run,7855
third-pass,route-third.rst,"detailed route (7 passes), fill, GDS and whole signoff run",16,50919,-385.6 (func SS extracted),-135700 (func SS),"-65.4 (FF, 204 endpoints)","348 (global route)","1,745 router violations; 50 DRC markers; 163 LVS shorts",7855
skew-balance,cts-skew.rst,clock tree and repair (skew 43.6 ps SS / 57.9 ps FF estimated),16,53530,0.0,0.0,"-1.8 (estimated parasitics; 6,610 hold buffers)",not run,not run,8000
skew-macro,cts-skew.rst,clock tree and repair (skew 39.5 ps SS / 64.2 ps FF estimated),16,53348,0.0,0.0,"+1.7 (estimated parasitics; 6,346 hold buffers)",not run,not run,7987
skew-corners,cts-skew.rst,clock tree and repair (skew 53.2 ps SS / 38.8 ps FF estimated),16,52985,0.0,0.0,"+2.5 (estimated parasitics; 6,279 hold buffers)",not run,not run,7960
synth-rtl,route-third.rst,sign-off rtl check alone on the synthesized database,16,43944,not run,not run,not run,not run,"rtl: 1,170 of 7,936 registers and 1,220 of 1,380 macro inputs unmatched or differing",6120
rc-probe,estimate-rc.rst,detailed placement,16,44951,0.0,0.0,-11.5 (ideal clocks),not run,not run,6953
rc-probe,estimate-rc.rst,clock tree and repair (skew 78.8 ps SS / 94.5 ps FF estimated),16,52032,0.0,0.0,"+4.1 (estimated parasitics; 4,953 hold buffers)",not run,not run,8019
rc-probe,estimate-rc.rst,global route (10 passes),16,52032,not run,not run,not run,"369 (M6 240, M4 91, M2 33)",not run,8019
rcskew-probe,estimate-rc.rst,clock tree and repair (skew 55.5 ps SS / 30.9 ps FF estimated),16,53690,0.0,0.0,"-1.1 (estimated parasitics; 5,747 hold buffers)",not run,not run,8087
rcskew-probe,estimate-rc.rst,global route (10 passes),16,53690,not run,not run,not run,"370 (M6 243, M4 100, M2 25)",not run,8087
rcskew-dr3,estimate-rc.rst,"detailed route (3 passes), fill and extraction",16,53690,-151.3 (SS extracted),-25535.5 (SS),"-70.2 (SS, 169 endpoints); -28.9 (FF, 349 endpoints)","370 (global route)","11,524 router violations after pass 2",8087
rtl-clusters-synth,-,synthesis,16,43645,not run,not run,not run,not run,not run,6109
rtl-nocg,rtl-compare.rst,sign-off rtl check alone on a synthesized database without clock-gate inference,16,55566,not run,not run,not run,not run,"rtl: 912 of 7,907 registers and 1,220 of 1,380 macro inputs differing",7153
rtl-fixed,rtl-compare.rst,synthesis with the entry arrays mapped first; sign-off rtl equiv and gatesim on the synthesized database,16,44242,not run,not run,not run,not run,"rtl: 291 of 291 outputs, 8,534 of 8,540 registers, 1,380 of 1,380 macro inputs proved",6096
el-cts1,electrical-fixes.rst,clock tree and repair (skew 61.4 ps SS / 30.5 ps FF estimated),16,53367,0.0,0.0,"-3.3 (estimated parasitics; 5,622 hold buffers)",not run,not run,8050
el-cts2,electrical-fixes.rst,clock tree and repair (skew 37.4 ps SS / 36.7 ps FF estimated),16,53520,0.0,0.0,"+0.7 (estimated parasitics; 5,664 hold buffers)",not run,not run,8054
fp-clusters,floorplan-clusters.rst,detailed placement,16,43999,0.0,0.0,-3.3 (ideal clocks),not run,not run,6817
fp-clusters,floorplan-clusters.rst,clock tree and repair (skew 49.1 ps SS / 29.5 ps FF estimated),16,52316,0.0,0.0,"+0.3 (estimated parasitics; 5,784 hold buffers)",not run,not run,7851
fp-clusters,floorplan-clusters.rst,global route (10 passes),16,52316,not run,not run,not run,"1,616 (M4 1,047, M6 459, M2 109, M7 1)",not run,7851
tag-pair,floorplan-clusters.rst,clock tree and global route (10 passes),16,52201,0.0,0.0,+1.1 (estimated parasitics),0,not run,7871
views-third,views-third.rst,"hand-off views on the third pass's final database (make views; models checked against the database)",16,50919,not run,not run,not run,not run,not run,7855
ir-third,grid-macro-straps.rst,"sign-off power and IR on the third pass's final database, then the same solver on copies with other grids","16",50919,not run,not run,not run,not run,not run,7855
rtl-synth4,route-fourth.rst,"sign-off rtl check alone on the synthesized database of the cluster RTL (the synthesis of fourth-pass)",16,43849,not run,not run,not run,not run,"rtl: 7 of 8 items; outputs, registers and macro inputs proved, only the stale pending row failing",8492 (macros included)
fourth-pass,route-fourth.rst,detailed placement,16,44024,0.0,0.0,-4.3 (ideal clocks),not run,not run,6843
fourth-pass,route-fourth.rst,clock tree and repair (tree balance 57.0 ps SS / 29.3 ps FF estimated),16,53312,0.0,0.0,"-3.5 (estimated parasitics; 6,936 hold buffers)",not run,not run,7945
fourth-pass,route-fourth.rst,global route (10 passes),16,53312,+5.1 (SS; global-route estimate),0.0,-38.0 (SS; global-route estimate),0,not run,7945
bench-stagger,-,"signoff run --only lock,design,bench,coverage,mutants with the shift-stagger checks",16,not counted,not run,not run,not run,not run,"mutants 29 of 30 and 19 of 20 control",not counted
function-merged,-,"signoff run --only lock,design,bench,coverage,mutants on the cluster RTL and the cluster bench checks",16,not counted,not run,not run,not run,not run,"bench 16 of 16, coverage 100% and 100%, mutants 28 of 30 and 18 of 20",not counted
fourth-pass,route-fourth.rst,"detailed route (12 passes), finish without the ECO stage, sign-off layout and netlist checks",16,53312,+7.3 (func SS extracted),0.0,"-36.4 (func SS, 12 endpoints); -25.5 (func FF, 94 endpoints)",0 (global route),"0 router violations; DRC passes on 40 of 196 windows; LVS clean",7945
eco-fourth,eco-stage.rst,"ECO with buffers and reroute on the fourth pass's routed database (stopped in the router's first pass)",16,57100,+7.3 (SS; before the reroute),0.0,"-0.8 (FF; 165 hold buffers, before the reroute)",not run,"1,495,063 router violations at 60% of pass 0",not counted
eco-swap-flops,eco-stage.rst,"threshold-swap ECO on the fourth pass's routed database (241 swaps)",16,53312,+7.3 (SS; extracted),0.0,"-34.9 (SS) / -26.0 (FF), 35 endpoints, scan inputs",0,not run,7945
fifth-pass,route-fifth.rst,"clock tree and repair (restart with a 5 ps hold margin)",16,53171,0.0,0.0,"+0.1 (estimated parasitics; 6,765 hold buffers)",not run,not run,7934
fifth-pass,route-fifth.rst,"detailed route (14 passes), threshold-swap ECO without setup phase, finish, whole signoff run",16,53171,-45.3 (func SS extracted),-156.2,"-3.4 (func FF, 12 endpoints)",0 (global route),"0 router violations; sign-off routing and DRC fail on dropped patches; LVS misses 9 M2 pieces",7934
eco-setup-fifth,route-fifth.rst,"ECO with setup phase on the fifth pass's routed database",16,53171,+7.8 (SS; ECO's extracted figure),0.0,"-3.4 (FF; ECO's figure)",0,not run,7934
fifth-eco,route-fifth.rst,"second make signoff on the fifth pass's routed database: ECO with separate extraction and setup phase, finish, whole signoff run",16,53171,+7.7 (func SS extracted),0.0,"-3.4 (func FF, 12 endpoints); -2.5 (shift FF, 5 endpoints)",0 (global route),"0 router violations; sign-off routing, DRC (40 of 196 windows) and LVS pass",7934
eco-route-try,eco-route.rst,"ECO second run on the fifth-eco swaps: slew and hold buffers, partial reroute",16,53265,+7.8 (SS; ECO's estimate),0.0,"+4.0 (FF; estimate on new nets)",0 (incremental),"router stopped with DRT-1231 in pass 0",7934
eco-route-try2,eco-route.rst,"ECO with clock phase, then second run: 269 new cells, partial reroute",16,53440,+4.0 (SS; ECO's estimate),0.0,"+4.0 (FF; estimate on new nets)",0 (incremental),"two DRT-1231 restarts; 752 violations after pass 0 of the third start; stopped in pass 1",-
fifth-eco-route,eco-route.rst,"make signoff at c957ab5: ECO with clock phase and second run on the fifth pass's routed database",16,53440,+4.0 (SS; ECO's estimate),0.0,"+4.0 (FF; estimate on new nets)",0 (incremental),"three DRT-1231 restarts, then 321 violations held from pass 5 to pass 15; signoff run stopped",-
eco-pin-access,eco-route.rst,"pin_access probe on the legalized database of the second run",16,53440,-,-,-,-,"every standard-cell pin has a preferred access point after pin_access (538 without before, all on new cells)",-
fifth-clock-eco,route-fifth.rst,"third make signoff on the fifth pass's routed database at 1256ccf: ECO with clock phase and swaps only, finish, whole signoff run",16,53171,+4.0 (func SS extracted),0.0,"+2.0 (met in every mode and corner)",0 (global route),"0 router violations; sign-off routing, DRC and LVS pass",7934
sixth-pass,route-sixth.rst,"make signoff at c563d41 in a clean clone: fanout bound 32 in the clock-tree repair, whole flow, ECO swaps, whole signoff run",16,53624,+9.1 (func SS extracted),0.0,"-3.1 (FF, 6 SI links)",0 (global route),"0 router violations; sign-off routing, DRC and LVS pass",7973
sixth-eco-route,route-sixth.rst,"ECO second run on the sixth pass's routed database: 306 hold buffers, partial reroute",16,53930,+9.1 (SS; ECO's estimate),0.0,"+4.0 (FF; estimate on new nets)",0 (incremental),"two DRT-1231 restarts, then 77 violations held for six passes; stopped before finish",-
sixth-hold-eco,route-sixth.rst,"make signoff at 0f14451 (sign-off again at 3b1216f) on the repeat of sixth-pass's stages: ECO second run with one hold buffer in front of each of the 26 endpoints under 2 ps, partial reroute, finish, whole signoff run",16,53650,+9.1 (func SS extracted),0.0,"+2.0 (met in every mode and corner)",0 (global route),"router's last pass 9 violations (3 M2 shorts) at three new hold buffers; sign-off routing (0 violations), DRC and LVS pass; SIGNOFF PASS",7975
ripup-probe,route-sixth.rst,"probe on sixth-hold-eco's ECO database: wires of the 8 signal nets in the router's report removed and routed again",16,53650,-,-,-,-,"19, 1, 1, then 0 violations in 14 min",-
release-pass,route-sixth.rst,"make signoff at 3b1216f in a clean clone (release 1.0): whole flow, ECO swaps and hold buffers for the 26 endpoints under 2 ps, finish, whole signoff run; repeats sixth-hold-eco to the figure",16,53650,+9.1 (func SS extracted),0.0,"+2.0 (met in every mode and corner)",0 (global route),"router's last pass 9 violations (3 M2 shorts) at three new hold buffers; sign-off routing (0 violations), DRC and LVS pass; SIGNOFF PASS",7975
r11-halo,release-1.1.rst,"make signoff at 93f0d05 in a clean clone (first release 1.1 run): stopped in global placement, where flow/spare_cells.tcl read MACRO_ROWS_HALO_X, which that stage does not see",16,-,-,-,not run,not run,not run,-
r11-spare-tree,release-1.1.rst,"make signoff at 3ad9b41 in a clean clone: spares placed and checked after global placement; clock-tree balancing ended at 87.5 ps of skew at SS on the estimate, one spare flop on an upper tree net 42 ps early; stopped in detailed routing",16,-,-,-,-,0 (global route),not run,-
r11-gate,release-1.1.rst,"make signoff at f297651 in a clean clone: spare flops on leaf nets (skew 43.3 ps at SS at the tree); routed hold at SS -90.7 ps on the ECO's view, 40 of 50 misses under one gate whose root buffer stood 12 um away; ECO 260 hold buffers; stopped after finish, sign-off slack alone",16,-,+4.1 (func SS extracted),0.0,"-8.7 (FF, 15 endpoints)",0 (global route),"detailed route 0; ECO route: DRT-1231 in the first start, 0 violations in the second (a new process)",-
release-1.1,release-1.1.rst,"make signoff at 9fee852 in a clean clone (release 1.1): 57 spare clusters, gate root buffers and spare flops moved at the tree, ECO swaps and 149 hold buffers for the 152 endpoints under 2 ps, each route start in its own process, finish, whole signoff run",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",0 (global route),"detailed route 0; ECO route: DRT-1231 in the first start, 0 in the second (a new process), router's report empty; sign-off routing, DRC and LVS pass; SIGNOFF PASS",8074
metal-trial,release-1.1.rst,"make metal-eco and make signoff-eco on a copy of release-1.1's final database: spare inverter pair of cluster 27 spliced into copy_issue_fill, 4 nets rerouted in one start (9.7 min), finish, whole signoff run with [frozen]",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",-,"router 0; sign-off routing, DRC and LVS pass; frozen: 0 cells changed; SIGNOFF PASS",8074
release-1.1-repeat,release-1.1.rst,"make signoff at 19808be in a clean clone on another machine: every stage and sign-off figure as release-1.1; 264.5 min",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",0 (global route),"detailed route 0; ECO route: DRT-1231 in the first start, 0 in the second; sign-off routing, DRC and LVS pass; SIGNOFF PASS",8074
cross-forward-first,release-1.2.rst,"make cross-forward and signoff run signoff/lsu_cross_forward.toml on release-1.1-repeat's final database: first change file (cluster 0 emptied), 68 pins, 19 new nets, detailed route 33.8 min, finish, whole signoff run with [frozen]; the spare check with the change file then read 29.3 um of reach",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",-,"router 0; sign-off routing, DRC and LVS pass; frozen: 0 cells changed, 48 nets rerouted; SIGNOFF PASS",8074
cross-forward,release-1.2.rst,"make cross-forward and make signoff-1-2 on release-1.1-repeat's final database: second change file (one gate a pair from clusters 0, 4, 1, 5, 2, 6), 64 pins, 19 new nets, detailed route 43.2 min, finish, whole signoff run with [frozen], shift peak, scan and reset simulations, measure, capture and spare checks",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",-,"router 0; sign-off routing, DRC and LVS pass; frozen: 0 cells changed, 56 nets rerouted; SIGNOFF PASS; --release SIGNOFF PASS (30, record 22/22)",8074
release-1.2,release-1.2.rst,"one clean build with make signoff (started at 8fa35ee, restarted after the flow at 669b428 with the flow inputs unchanged): release 1.1 rebuilt to the figure and signed off, the change with the drain hold (73 pins, 22 new nets, detailed route 35.4 min), whole signoff run with [frozen], shift peak, scan and reset simulations, measure, capture, chain and spare checks",16,54727,+2.4 (func SS extracted),0.0,"+1.9 (met in every mode and corner)",0 (global route),"router 0; sign-off routing, DRC and LVS pass; frozen: 0 cells changed, 60 nets rerouted; SIGNOFF PASS; --release SIGNOFF PASS (30, record 22/22)",8074
r13-mux,release-1.3.rst,"make final at af1c430: the sources with release 1.2's function, the first register-port mend and the flow SDC fix; the clock tree's balancing ended at 84.4 ps of skew at SS on the estimate (the mux on group 0's gate output); stopped at the start of detailed routing",16,53538,-,-,-,0 (global route),not run,-
r13-review,release-1.3.rst,"make final at a29b683 with the clock-tree fix; stopped in the tree stage when review row G5 required an RTL change",16,-,-,-,-,not run,not run,-
r13-sdc,release-1.3.rst,"make final at 262fe1f with the revised register port; the floorplan's macro step stopped on STA-0562 (the clear's bound by cell name lost in the written SDC)",16,-,-,-,-,not run,not run,-
release-1.3,release-1.3.rst,"make final (every stage from synthesis for ef8d4b2's sources) and make signoff at 6b11dca: tree skew 46.2/30.2 ps on the estimate, 13 ECO hold buffers, sign-off 27 passed and slack failed on hold at FF; the project's seven steps and make views passed",16,53551,+7.3 (func SS extracted),0.0,"-2.8 (FF capture and shift, 6 endpoints; -2.5 func, 2)",0 (global route),"detailed route 0; ECO route: DRT-1231 in the first start, 0 in the second; sign-off routing, DRC and LVS pass; SIGNOFF FAIL (slack)",7987
r13-hold-est,release-1.3.rst,"make final at 61589e9 on release-1.3's build: the hold ECO's round 1 listed 10 endpoints under 2 ps (7 under 0) and stopped on EST-0104 at its first insert_buffer, since the fillers were removed after the SPEF was read",16,-,-,-,-,not run,not run,-
release-1.3-hold,release-1.3.rst,"the hold ECO stage (two rounds, 10 and 3 hold buffers, each route ending at 0 violations) and finish on release-1.3's routed database in its clone, make signoff at 61b4cf9: SIGNOFF PASS, 28 passed; the eight steps of make signoff passed",16,53564,+7.3 (func SS extracted),0.0,"+0.9 (FF func), +1.6 (FF capture and shift), +11.6 (SS)",0 (global route of release-1.3),"ECO and hold-ECO routes 0; sign-off routing, DRC and LVS pass; SIGNOFF PASS",7988
hold-eco-limit,release-1.3.rst,"flow/hold_eco.tcl as round 3 (past the two-round limit) on the ECO database of release-1.3, extracted in a run of its own: the stage stopped with 7 endpoints under 0 ps, as it must",16,53551,+7.3 (SS flow extraction),0.0,-3.1 (FF flow extraction),not run,not run,-
r14-scan-check,release-1.4.rst,"make final at 97f27b6 on release-1.3-hold's build: the scan ECO chained both acknowledge synchronizer stages and routed 6 nets to 0 violations in 36.7 min; its check read no miss and then stopped on a wrong call in its link report, so no 5_route.odb",16,-,+7.3 (SS flow extraction),0.0,+1.4 (FF flow extraction),not run,0 (scan ECO route),-
scan-eco-check-limit,release-1.4.rst,"flow/scan_eco_check.tcl at 57c7901 given the ECO database of release-1.3 as its result: it stopped with hold -3.1 ps at fast, as it must",16,53551,+7.3 (SS flow extraction),0.0,-3.1 (FF flow extraction),not run,not run,-
release-1.4-scan,release-1.4.rst,"the scan ECO (two AO22x1 and one INVx1, 6 nets rerouted to 0 violations) and finish on release-1.3-hold's routed database in its clone at 57c7901, make signoff at 5d5be0c: SIGNOFF PASS, 28 passed; the eight steps of make signoff passed; --release SIGNOFF PASS, 29 passed",16,53567,+7.3 (func SS extracted),0.0,"+1.1 (FF func), +1.4 (FF capture and shift), +11.6 (SS)",0 (global route of release-1.3),"scan ECO route 0; sign-off routing, DRC and LVS pass; SIGNOFF PASS",7988.5
