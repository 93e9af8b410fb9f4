run,inputs,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,utilization_pct,cell_area_um2,note
synth-1,RTL of 3befce9 at LOG_DEPTH 1024/896/768,synthesis,func,92,0,-0.2,,,,,"69,993/69,389/69,208 cells; ideal clocks, no wires"
synth-2,9bd9426,synthesis,,,,,,,,8545,"67,541 cells at LOG_DEPTH 768"
place-1,netlist of 9bd9426,placement,func,-80.0,-4173.0,40.5,3971,,54.34,9855.5,"hs_ready into the status pool and 128 output enables"
synth-3,359cdda,synthesis,,,,,,,,9964,"79,393 cells, 12,624 flops, four-command ingress"
place-2,359cdda,placement,func,-64.8,-1347.3,,,,56.59,11381.9,"allocation queue head into the bank pipeline, allocator candidate into its search"
place-3,473fa17,placement,func,-13.1,-28.9,,2031,,52.04,11341.1,"core 344.736 x 213.84 um, repair_timing in the stage; bist WNS +7.2 ps"
scan-1,on place-3,scan stitching,func,-19.4,-61.7,,,,,,"16 chains of 788/789 flops, one lockup latch"
cts-1,scan-1 with the stages of 2b2af31,clock tree,flow,-3609.9,,,,,52.91,,"scan_en chained by repair_design (336 buffers in series); stopped"
cts-2,scan-1,clock tree,flow,,,,,,,,"macro gates hung on tree nets: ICGx1 took 235 ps into a macro clock pin; stopped"
cts-3,scan-1,clock tree,flow,-38.6,-27411.6,-30.7,,,52.91,,"macro clocks 49-59 ps ahead at FF, reg_clk within 15 ps; 1,618 hold buffers; worst setup at the ICG enables"
grt-0,cts-3,global route,,,,,,,,,"a quarter of every layer held back, clock nets with double spacing: stopped after about 10 of 50 rounds, some 40 minutes in; then M5-M7 at 0.15/0.05/0.1: stopped after 20 rounds in 34 minutes"
grt-1,cts-3 with the stage of 2f7a529 at M2/M4 0.15/0.1,global route,,,,,21,,,,"M6 at 0, no clock NDR: 21 edges over by one, all on M6 at x = 155 um over bank 0 lane 3; 77 minutes"
grt-2,cts-3 with the stage of 2f7a529,global route,,,,,11,,,,"M2/M4 at 0.1/0.05: 11 edges over by one, all on M6 in the same column at x = 155 um over bank 0 lane 3; 65 minutes"
place-4,9315881 (four-row via stacks),placement,func,0.0,0.0,,519,,52.04,11340.8,"CI run in a clean clone; the placement stage's five-round global-route estimate fell from 2,031 (place-3) to 519 edges"
cts-4,place-4 on commit 90643c0,clock tree,flow,-39.1,-58899.5,8.1,,,,,"macro clocks 49.4-59.0 ps ahead at FF, reg_clk within 13 ps at SS; 1,668 hold buffers; placement parasitics, scan_en free"
grt-3,cts-4 with the stage of this commit,global route,flow,-19.2,-115.8,-1.6,0,,,,"five rounds, 75 s of routing, 0 overflow (0 in the data mover band); the worst setup paths all start at scan_en, which the sign-off modes hold constant"
route-1,grt-3 with the stage of 5f544c0,detailed route,,,,,,997,,,"ten rounds on 14 threads in 89 minutes; 880 of the markers in one 20 um box of the south data mover station at x = 144 um, y = 88 um"
eco-1,route-1,ECO,flow,137.2,0.0,-70.3,,,,,"extracted parasitics; hold repair to -14.3 ps with 203 cells; the touched-net route counted 1.8 million markers and was stopped, so the pass was finished without the ECO"
signoff-1,route-1 finished without the ECO; sources of c81a9ac,whole sign-off,func/bist/shift,-155.9,,-14.5,,,53.06,39118.2,"SIGNOFF FAIL: drc, lvs, electrical, slack, ir, clocks and gatesim (a bench fault, fixed after the run); IR 6.21%; scan shift and reset checks pass"
place-5,f030aac,placement,func,0.0,0.0,,996,,52.10,11380.3,"data mover stations over 60 spine rows; same figures on the replaced machine and its successor"
cts-5,place-5 with the stages of f030aac,clock tree,flow,-19.6,-128.3,8.9,,,,,"clk skew 31.9 ps SS, 22.1 FF; reg_clk 53 ps behind clk at SS; macro advance 31.9 to 45.7 ps at FF; 1,693 hold buffers"
grt-4,cts-5 with the stage of f030aac,global route,flow,-25.9,-175.7,10.0,0,,,,"0 in the data mover band; worst paths at clock-gate SE pins and scan enables, constant at sign-off"
route-2,grt-4 with the stage of f030aac,detailed route,,,,,,3,,,"ten rounds on 14 threads in 80 minutes; three M4 spacing markers at macro read-data pins beside the next macro"
eco-2,route-2 with the stage of aaf0d07,ECO,flow,0.3,,10.0,,,,,"repair worked (431 hold buffers, 296 slew buffers); detailed routing of 1,436 touched nets took the block as new (1.7 million markers at 30% of pass 0) and was stopped"
eco-3,route-2 with the stage of 4be4537,ECO,func,0.2,0.0,-5.7,,,,,"threshold-voltage swaps only (323), no routing; bist setup +9.6 ps; 24 hold misses at the north data mover inputs with no cell to slow"
signoff-2,eco-3 finished; sources of 4be4537,whole sign-off (stopped),func/bist/shift,0.7,,-5.2,,,53.17,12169.0,"stopped after about two hours before routing and the last checks reported; clock checks pass, so no verdict; setup met everywhere; hold at dm_in, shift removal, 1,834 slew pins, DRC, one LVS item and mutants open; VDD drop 5.30%, VSS 4.79%"
repair-1,route-2 with the stage of 2f5e215,ECO repair,func,0.1,,10.0,0,,,,"296 slew and 436 hold buffers on route-2's extracted parasitics; shift removal -21.9 to +16.8 ps; every signal wire removed for a second detailed route"
route-3,repair-1 with the stage of 2f5e215,detailed route,func,-81.8,,-7.9,,3,,,"49 minutes on 14 threads, peak 35.2 GB; the same three M4 markers as route-2; the rerouted clock nets moved the flops' arrivals"
eco-4,route-3 with the stage of 2f5e215,ECO,func,-26.7,-173.2,-7.9,,,,,"690 threshold-voltage swaps; bist setup +3.9 ps; dm_in hold and the ingress paths left"
signoff-3,eco-4 finished; sources of 2f5e215,whole sign-off,func/bist/shift,-26.7,-173.2,-7.5,,0,53.25,12233.2,"SIGNOFF FAIL (drc only on its stale pending row; --only drc then passed); open: slack, electrical (293 slew pins at SS), ir 5.15%/4.71%, routing (3 router markers), mutants; lvs passes; no removal miss"
ir-estimate-1,signoff-2 layout with the grid of the next floorplan,IR estimate,func,,,,,,,,"own OpenROAD estimate: 5.26%/4.78% as drawn (sign-off 5.30%/4.79%), 1.57%/1.73% with the M5 pairs at 10.8 um across the data mover band"
place-6,stages of aaff432,placement,func,-20.3,-26.1,,689,,50.97,11385.4,"52% outline, M5 pairs at the grid pitch across the band, station runs clear of the pairs; the CI checks pass on it"
cts-6,place-6 with the stages of e3406c2,clock tree,flow,-27.0,-78.3,8.7,,,,,"clk skew 25.1 ps SS, 19.0 FF; 2,090 hold buffers with 15 ps more at dm_in; a first try at 20 ps on every path took 11,099 and was stopped"
grt-5,cts-6 with the stage of e3406c2,global route,flow,-47.5,-43782.2,4.1,0,,,,"0 overflow (0 in the band); all 805 failing endpoints start at scan_en, which sign-off holds at 0 in func and times at 10 ns in shift (+7.4 ps with scan_en at 0, placement estimates); the BIST repair spent 20 minutes on them"
route-4,grt-5 with the stage of e3406c2,detailed route (stopped),,,,,,84,,,"stopped in its ninth round after 83 minutes on 14 threads to end the work period; markers by round 42,792 9,272 7,547 1,104 420 244 151 101 84, against 3 left by route-3"
place-7,"stages of 085e492, synthesis on a replaced machine",placement,func,-20.3,-26.1,,,,50.97,11385.4,"synthesis gave 79,393 cells again; the same placement figures as place-6"
cts-7,place-7 with the stages of 085e492,clock tree,flow,-12.6,-662.6,8.7,,,,,"clk skew 25.9 ps SS, 18.9 FF; 1,861 slew and 2,090 hold buffers; macro advance 29.3 to 39.4 ps at FF on placement estimates; the BIST repair with scan_en at 0 (cts-6: -27.0 ps)"
grt-6,cts-7 with the stage of 085e492,global route,flow,-53.0,-81870.0,6.0,0,,,,"0 overflow (0 in the band); 73 minutes, 25 of them in a setup repair of 9,030 endpoints, mostly from scan_en; func alone -32.4 ps at data bank 3 write data, bist +13.5 ps (own session, global-route estimates)"
route-5,grt-6 with the stage of 085e492 (FIRST_ROUTE=single),detailed route,,,,,,84,,,"-droute_end_iter 10 gave eleven passes (0 to 10) on 14 threads in 130 minutes, passes 9 and 10 taking 28 and 23; markers by pass 42,389 9,889 7,638 817 392 201 154 141 96 96 84; 75 of 84 at x 280-300 um, y 100-140 um in the slot allocator's free-bit nets; 29 shorts"
eco-5,route-5 with the stage of 085e492,ECO,func,-9.8,-9.8,-2.5,,,,,"718 threshold-voltage swaps (func -60.8 ps before); bist +4.7 ps; hold -2.5 ps on 8 paths from dm_in to the north data mover flops, no cell to slow; SLVT 7.08%"
signoff-4,eco-5 finished; sources of 4c0879d,whole sign-off,func/bist/shift,-9.8,,-1.5,,75,52.73,12714.1,"SIGNOFF OPEN: every miss on the pending list; ir passes (VDD 1.87%, VSS 1.86%); open: slack (and shift removal -26.0 ps), electrical (35 slew pins at SS), routing (75 markers), drc (10 M4), lvs (19 shorts), mutants; 125 minutes"
place-8,"stages of 502d01d, synthesis of the frozen RTL",placement,func,0.0,0.0,,,,50.25,11373.4,"core 6,488 sites x 808 rows; routability mode on the global router's congestion (inflation 3.08%); 5 pin-dense tiles, 2,181 cells padded two sites; estimate 602 overflowing edges after five rounds (place-7: 689)"
cts-8,place-8 with the stages of 502d01d,clock tree,flow,15.2,,10.0,,,,,"clk skew 22.9 ps SS, 16.9 FF; reg_clk 42.5 SS, 9.2 FF; macro advance 43.6 to 53.2 ps at FF (aim 42 to 54); 2,344 slew and 3,095 hold buffers; setup repaired with scan_en at 0 from -99.1 ps at the metadata clock-gate enables"
grt-7,cts-8 with the stage of 502d01d,global route,flow,15.0,,10.0,0,,,,"failed: 0 overflow, setup -147.9 to +15.0 ps, then the new shift-mode removal repair over every shift endpoint at 30 ps inserted 1,046 buffers on scan paths and stopped at RSZ-0060"
grt-8,cts-8 with the stages of 7859daf,global route,func,14.6,0.0,10.0,0,,,,"49 minutes; 1,673 slew buffers (wires over 120 um get repeaters), setup -147.9 to +15.0 ps with scan_en at 0, 116 hold buffers, removal in shift -13.7 to +37.0 ps with 7 buffers; figures of an own session in func (bist +16.1 ps) on global-route estimates"
route-6,grt-8 with the stage as of 7859daf (FIRST_ROUTE=single),detailed route,,,,,,41,,,"eleven passes on 14 threads in 126 minutes; markers by pass 43,424 9,997 8,212 1,005 336 259 176 149 117 81 41; 38 of 41 at x 261-307 um, y 119-129 um under data bank 1 lane 3 and the metadata stack, 3 at stacked macros' corners; 11 shorts (route-5: 29); no ECO followed"
bist-1,RTL of c462f13 and the final netlist of eco-6,March C- simulation,bist,,,,,,,,"done at edge 5,124 of 20,000 on both; fault runs flag MBIST_MAP 0x15a5a5 and 0x2a5a5a exactly as planted; a reset in mid-run ends the run; Verilator, zero delay"
scan-1,final netlist of eco-6,scan shift and capture simulation,shift,,,,,,,,"16 chains of 788 or 789 flops pass 1,594 shifts at 10 ns; one capture through each of the 22 macro bypasses, 2,512 bits as the bypass of the macro pins gives; Icarus, zero delay"
eco-6,route-6 with the stages of 7859daf (ECO_INPUT=8_route.odb),threshold-voltage ECO,func,-13.4,-25.4,2.8,,,,,"333 swaps for setup on route-6's extracted parasitics (-96.5 ps before), none for hold; bist +3.9 ps; ECO, finishing and GDS in 15 minutes"
signoff-5,eco-6 finished; sources of bea7f40,whole sign-off,func/bist/shift,-13.4,,2.0,,41,52.29,12927.6,"SIGNOFF OPEN, 23 passed; hold and shift removal pass; open: slack (3 endpoints), electrical (48 slew pins on one net, 1 cap pin), routing (41 markers, 11 shorts), drc (4), lvs (10 shorts), mutants (25 of 30); own metrics: reg_clk +33.1 ps, macro advance 40.9 to 68.5 ps fail; 9,871 s beside other runs"
mutants-2,bench with the test-mode phase of the mbist run (RTL of bea7f40),mutants,,,,,,,,,"signoff run --only mutants: 26 of 30 (86.7%, bar 85%) and 20 of 20 in control; survivor 29 caught by test=mbist; survivors 5, 6, 7, 17 (equivalent by make mutant-proofs); 580 s at -j 3"
mutants-3,sources of c462f13 with patience = 16 (a copy of the configuration under build/),mutants,,,,,,,,,"one try at four times the time-outs of the committed patience = 4: the same 25 of 30 and the same five survivors (5, 6, 7 and 17 not proven equivalent by the command, as before); 917 s at -j 2"
place-9a,place-8's floorplan with the stacks opened; region fences for the busy bitmap's halves,placement,,,,,,,,,"failed: the global placer gave each inclusive region a target density of -0.39 (GPL-0302) and diverged after 2,860 iterations (GPL-0305)"
place-9b,as place-9a with the busy flops held in the east corners instead of fences; density 0.6,placement,func,0.0,0.0,,506,,50.34,11440.4,"12 tiles over 16 signal pins per um2, worst 17.9 (x 320-330, y 160-170) around the held columns; old box 16.7; not kept"
place-9c,as place-9b at density 0.45,placement,func,0.0,0.0,,920,,50.54,,"1 tile over 16 (16.1); estimate overflow 920, 898 of it in the data mover band; not kept"
place-9,"density 0.45, stacks opened by 0.192 um, status slot registers held at the hs_data pins",placement,func,-24.5,-49.3,,537,,50.44,11517.3,"1 tile over 16 signal pins per um2 (16.0 at x 310-320, y 170-180), old allocator box at most 13.0 (place-8: 16.2); 449 cells padded; inflation 7.78%; 519 of the 537 estimate edges in the data mover band; 27 minutes from the floorplan"
cts-9,place-9 with the stages of rel,clock tree,flow,,,,,,,,"macro advance 44.0 to 52.4 ps at FF on placement estimates (aim 44 to 54); clk skew 45.8 ps SS, 35.8 FF; reg_clk mean +38.5 ps behind clk at SS; 24 minutes"
grt-9,cts-9 with the stages of rel,global route,flow,15.2,,10.0,0,,,,"0 overflow (0 in the data mover band); 1,443 slew buffers, setup +15.2 ps with scan_en at 0, 119 hold buffers, shift removal +32.1 ps with 6 buffers; allocator box x 261-307, y 119-129 um: mean usage 70.0% (grt-8: 86.4%), 12 gcells at 90% or more (366), 13.3 pins/um2 (17.7); 43 minutes; two earlier starts with a second macro clock trim stopped at EST-0104"
route-7,grt-9 with the stage of rel (FIRST_ROUTE=single),detailed route,,,,,,0,,,"zero markers after the tenth pass, 73 minutes on 14 threads (route-6: 41 after eleven, 126 minutes); markers by pass 36,695 6,717 5,022 397 81 40 26 22 22 0; wire length 1,359,066 um"
eco-7,route-7 with the stage of rel (ECO_INPUT=8_route.odb),threshold-voltage ECO,func,6.6,0.0,-1.7,,,,,"38 swaps for setup on route-7's extracted parasitics (-20.4 ps before); bist +30.4 ps; hold -1.7 ps on one path (u_regs.nexus_lo[16]) that no swap slows"
eco-8,route-7 with the ECO of 2c0802f (make gds FIRST_ROUTE=single ECO_INPUT=8_route.odb),macro clock trim and threshold-voltage ECO,func,11.9,0.0,3.0,,,,,"47 macro-tree cells one flavour slower or faster in 8 rounds: macro clock advance at FF 44.8-80.0 ps to 47.6-55.5 ps; 0 setup swaps (the trim took func setup from +6.6 to +11.9 ps); 9 hold swaps, 8 of them launch registers (u_regs.w_data), hold -1.6 to +3.0 ps in func, bist and shift on the flow's timing; bist setup +30.4 ps; SLVT 6.77%; 15 minutes at 8 threads"
signoff-6,eco-7 (sixth pass) with the sources of 0ae2aaa,whole sign-off,func,6.6,,-5.0,,0,52.58,13154.5,"SIGNOFF FAIL only on three stale pending rows (routing, DRC and LVS now pass); open: hold at FF -5.0 ps on 8 endpoints (7 from input ports), 59 slew pins on two placement repair buffers' nets; 24 checks pass; own metrics: utilization 52.58% and six macros 63.7-80.0 ps ahead fail; power 98.7 mW; 2 h 20 min"
signoff-7,eco-8 (sixth pass) with the sources of 5ca6ecc,whole sign-off,func,11.9,,-5.0,,0,52.58,13154.5,"SIGNOFF OPEN: 27 checks pass (routing, DRC, LVS, IR 2.17%/1.91%, mutants 26 of 30); open: hold at FF -5.0 ps on 7 input-port endpoints, 59 slew pins on two repair buffers' nets; bist setup +16.4 ps, shift removal +21.0 ps; own checks (run again at 205c9c5 after a missing clock gate model stopped the scan simulations): macro advance 47.6-55.5 ps and reg_clk +18.8/-17.3 ps pass, utilization 52.58% fails; views built and read back; power 98.7 mW; 1 h 53 min"
views-2,eco-8 (sixth pass) at 205c9c5,hand-off views,,,,,,,,,"make -k -j 2 own-checks views after signoff-7: every view written and read back (ODB, DEF, netlists, GDS, LEF with Liberty at SS/TT/FF, SPEF, SDC of func/bist/shift), the four pin orders equal the layout; 14 minutes with the own checks"
grt-10a,cts-9 with the global-route stage of the seventh pass at groute_slew_margin 30,global route,flow,15.2,,7.0,0,,52.68,13231.1,"input hold margin 15 ps on 682 data inputs (692 hold buffers); 1,443 + 138 slew buffers; utilization over the band; 38 minutes at 5 threads"
grt-10b,cts-9 with the global-route stage of the seventh pass at groute_slew_margin 20,global route,flow,15.0,,7.2,0,,52.47,13070.6,"input hold margin 15 ps on 682 data inputs (674 hold buffers, grt-9: 119); 589 + 97 slew buffers (grt-9: 1,443) and no violator after the second electrical repair; taken on; 31 minutes at 5 threads"
grt-10c,cts-9 with the global-route stage of the seventh pass at groute_slew_margin 12,global route,,,,,,,,,"382 slew buffers, then DPL-0036 on one buffer (wire19918) in the legalisation; stopped"
route-8,grt-10b with the stages of 3496131 (FIRST_ROUTE=single),detailed route,,,,,,0,,,"zero markers after the ninth pass, 41 minutes on 14 threads (route-7: ten passes, 73 minutes); markers by pass 36,102 6,797 4,840 258 48 15 13 13 0; wire length 1,359,012 um"
eco-9,route-8 with the ECO of 3496131 (make gds),macro clock trim and threshold-voltage ECO,func,1.9,0.0,3.1,,,52.47,13070.6,"42 macro-tree cells one flavour slower or faster: macro clock advance at FF 43.6-78.2 ps to 47.8-53.9 ps; 31 setup swaps (func -5.7 to +1.9 ps); 7 hold swaps, 6 of them launch registers (hold -0.7 to +3.1 ps); bist +15.7 ps setup, +4.1 ps hold on the flow's timing; SLVT 6.46%; 6 minutes"
signoff-8,eco-9 (seventh pass) with the sources of 627d030,whole sign-off,func,1.9,,3.1,,0,52.47,13070.6,"SIGNOFF PASS: 30 checks pass (slack, electrical, routing, DRC, LVS, IR 2.14%/1.98%, mutants 26 of 30); setup +1.9 ps SS func and bist, hold +3.1 ps FF, shift removal +24.2 ps, worst slew 312 ps of 320; own checks pass (scan shift and capture run again after a missing chain report in the build folder; utilization 52.47%, macro advance 47.8-53.9 ps, reg_clk +17.3/-16.3 ps); power 98.6 mW; not a clean-checkout run; 1 h 32 min"
record-8,eco-9 (seventh pass) at 4e3dc37,sign-off figures,,1.9,,3.1,,,,13070.6,"signoff run --only placement,slack,power --record: SIGNOFF PARTIAL, 3 passed; 7 figures written to runs/signoff.csv (cell area, hold and setup slack, power and the outline's); 33 minutes"
release-1.0,clean checkout of 01c552f,whole flow and sign-off (make signoff; make views),func,1.9,,3.1,,0,52.47,13070.6,"SIGNOFF PASS: 30 checks pass, signoff/pending empty; every own check passes at its first attempt; stages to GDS 2 h 15 min (detailed route 50 min, nine passes, zero markers), sign-off with own checks and views beside 1 h 53 min, 4 h 8 min in all; final DEF and netlist equal eco-9's, GDS differs only in its dates; every sign-off figure equals signoff-8's; make views found every view up to date"
release-1.0-bars,the layout of release-1.0,sign-off with the release bars (--release),func,1.9,,3.1,,0,52.47,13070.6,"SIGNOFF PASS with release true and no check left out; figures equal release-1.0's except the bench's simulation time; 1 h 58 min at -j 6 beside release-1.0's sign-off run"
spares-1,5_scan of release-1.0 with 4ebbda0,spare cells,,,,,,,,,"802 spare and tie cells in 42 clusters (west 8, spine 11, channels 14, east 9), 94.2 um2; largest distance from a standard cell to a cluster 46.2 um"
probe-spares,release-1.0 final database with one spare cluster added,signoff --only constrained structure,,,,,,,,,"both pass with tied spare flops and gates; constrained 92 minutes single-threaded"
grt-11,cts of spares-1 with recovery inside the global-route session,global route,,,,,0,,,,"stopped: EST-0104 at the first timing repair after the recovery's swaps"
recover-1,6_cts of spares-1 at 8decc45,area recovery,func,-1.0,,-3.8,,,,,"placement parasitics; 326.1 um2 recovered in three rounds of one drive step"
grt-12,recover-1 at 8decc45,global route,,,,,0,,52.24,12984.8,"zero overflow; 783 repair and 641 hold buffers; decap 39,495 cells 12,272 um2 (west 6,792, east 3,080, channels 2,400)"
route-9,grt-12,detailed route,,,,,,0,,,"zero markers after the ninth pass, 66 minutes on 14 threads (release-1.0: 50); router memory about 35 GB"
eco-10,route-9 (make gds),threshold-voltage ECO,func,2.2,0.0,3.2,,,,,"82 setup swaps; bist setup +6.5 ps; SLVT 4.99%; flow's timing, no sign-off run"
mutants-4,RTL and bench of 0f3f249 (make function),mutants,,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants (and the last CI run, on the same RTL): 25 of 30 (83.3%, bar 85%) and 19 of 20 in control; survivors 5, 6, 7, 17, 24 and control 110; mutant 0 proved equivalent by the command; on the RTL of a28d617 (before the hc_last mend) the command had proved 24 equivalent and gave 26 of 30"
mutants-5,RTL of 0f3f249 with patience = 8 and 16 (copies of the configuration under build/),mutants,,,,,,,,,"the same 25 of 30 and the same survivors at both: the command's yosys-abc dprove for mutant 24 keeps its fixed 20 s CPU limit (prlimit --cpu=20) at any patience; make mutant-proofs proves 24 equivalent in 14 s (Yosys equiv_simple -seq 2 on tks_slot_alloc at LOG_DEPTH 768)"
fix-1,first route of signoff-9 (0f3f249),route fix,,,,,,2,,,"six trials of flow/route_fix.tcl on the two markers at (177.0, 109.5) um, with and without cell moves: 2 to 17 markers left, two stopped; see runs/fix-1.rst"
route-10,grt of signoff-9 (0f3f249),detailed route,,,,,,2,,,"first route of signoff-9, stage single with eleven passes: 41,716 ... 34, 34, 2, 2, 2 markers, 66 minutes on 14 threads"
route-11,grt of signoff-9 (ff5a971),detailed route,,,,,,0,,,"the same global route with up to 21 passes: the eleven passes repeated marker for marker, zero markers after the twelfth (stubborn tiles), 68 minutes on 14 threads"
eco-11,route-11,threshold-voltage ECO,func,0.1,0.0,2.9,,,,,"137 setup and 15 hold swaps; func setup -24.1 ps before; bist setup +0.4 ps, hold +3.5 ps; SLVT 4.07%; flow's timing"
signoff-9,eco-11 with the sources of fa8fb69,whole sign-off,func/bist/shift,0.08,,2.85,0,0,52.32,12954.8,"SIGNOFF FAIL, 27 passed; failed: electrical (27 pins of net10768 over 320 ps at SS, worst 342.9 ps), record (runs/signoff.csv of release 1.0); open: mutants (25 of 30); IR 1.91%/1.71%; power 97.67 mW; own checks pass; views fail on the west pin order only; 69 minutes beside the CI check; see runs/signoff-9.rst"
ci-1,clean clone of fa8fb69,.ci/run,,,,,,,,,"passed in 32 min 27 s beside the second detailed route and sign-off-9 (function sign-off OPEN on the mutants row, fault-tests: each of the four runs passes on rtl/ and fails on 01c552f with its own error line)"
fix-2,route-11 (53e92ce),route fix,,,,,,0,,,"resize of place10768 (BUFx5 to BUFx12f, net10768 and its input net routed again with every other wire held): zero router markers after 11 passes; sign-off's routing check then found one M4 corner-spacing violation on net10768 (signoff-10)"
signoff-10,fix-2 and eco with the sources of 53e92ce,whole sign-off,func/bist/shift,0.08,,2.85,0,0,52.32,12954.9,"SIGNOFF FAIL, 27 passed; failed: routing (1 M4 corner spacing on net10768); open: mutants (25 of 30); electrical passes (worst slew 309.2 ps); IR 1.91%/1.71%; power 97.67 mW; own checks and views pass; runs/signoff.csv renewed (--record); 81 minutes; see runs/signoff-10.rst"
mutants-6,RTL and bench of 0f3f249 (sources of 95dcc6e),mutants,,,,,,,,,"signoff 1.6d, signoff run --only mutants -j 4: the same 25 of 30 (83.3%, bar 85%) and 19 of 20 in control, survivors 5, 6, 7, 17, 24 and control 110; the proof of 24 again stops at the fixed prlimit --cpu=20"
fix-3,route-11 (c87c16c),route fix,,,,,,0,,,"route fix in rounds with the router's rule check in a session of its own over the touched nets (flow/route_fix.sh): round 1 marked the M4 corner spacing of net10768 and net14518 that signoff-10 found, round 2 with net14518 routed again left no marker of the router or of the check; 2 rounds, 6.3 min at 8 threads"
signoff-11,fix-3 and eco with the sources of c87c16c,whole sign-off,func/bist/shift,0.08,,2.85,0,0,52.32,12954.9,"make signoff SIGNOFF_FLAGS=--record: SIGNOFF FAIL, 27 passed; routing clean (0 router violations, every rule item passes) and failed only on its item pending/rules, since the pending routing row had nothing left under it; open: mutants (25 of 30); every other figure as in signoff-10; own checks and views pass; 87 minutes (15:50 to 17:17 UTC)"
ci-2,clean clone of c87c16c,.ci/run,,,,,,,,,"passed in 33 min 30 s beside the route fix, ECO and sign-off-11 (function sign-off OPEN on the mutants row)"
signoff-12,fix-3 and eco of c87c16c with the sources of ca5dc33,whole sign-off,func/bist/shift,0.08,,2.85,0,0,52.32,12954.9,"make signoff SIGNOFF_FLAGS=--record: SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, tool row); routing passes (0 router violations); IR 1.91%; power 97.67 mW; own checks and views pass; 80 minutes; see runs/signoff-12.rst"
ci-3,clean clone of a9ad505,.ci/run,,,,,,,,,"passed (exit 0) in 35 min 48 s, with no other run on the machine (function sign-off OPEN on the mutants row)"
clean-1,clean checkout of 36c9c2c; then e5b6db2 and 6377f86,synthesis to detailed route,,,,,0,,,,"make groute from an empty build folder: first legalization at global route passed with a largest move of 26.9 um (default window 27.0 um), stopped for the mend; make signoff at e5b6db2: global route 0 overflow, legalization moves at most 26.9/7.4/26.4 um within the 54 um window; detailed route 13 passes to 0 markers (first two 41,777 and 9,605; signoff-9: 41,716 and 9,146); the route fix of 6377f86 stopped (resize of place10768 overlaps place10333); the flow's extraction read 13 pins of two nets over 320 ps; see runs/clean-1.rst and runs/signoff-13.rst"
signoff-13,route fix of bace0d3 and ECO to GDS of ffaab3d on the first route of clean-1,whole sign-off,func/bist/shift,10.88,,3.51,0,0,52.34,12965.4,"make signoff: SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, tool row); record passes against signoff-12 figures; worst slew 308.7 ps; IR 1.81%; power 97.72 mW; own checks pass but macro clock advance (u_meta.g_bank[1] 60.0 ps at FF, limit 60), make signoff exit 2; 143 minutes; see runs/signoff-13.rst"
ci-4,clean clone of ffaab3d,.ci/run,,,,,,,,,"passed (exit 0) in 54 min 57 s, with the ECO, GDS and sign-off of signoff-13 running beside it"
