run,date,netlist,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01_pin_channels,2026-12-25,first synthesis,global route,,,,27628,,,no pin channel regions; read buses crossed the digit column
02_lane_regions,2026-12-25,first synthesis,placement,,,,,,,lanes spread over the core; paths 190 ps long
03_reset_path,2026-12-25 19:50,trial synthesis,placement,-263,,,,,,raw reset merged into the key_ready gating
04_first_global_route,2026-12-25 19:50,19:36 synthesis,global route,,,,129,,33413,MAC combiner and sequencer in the west corridor
04_first_global_route,2026-12-25 19:55,19:36 synthesis,global route,,,,66,,33412,corridor logic held east
04_first_global_route,2026-12-25 19:58,19:36 synthesis,global route,,,,8,,33358,M6 reserve 20%
05_die_margins,2026-12-25 20:18,19:36 synthesis,global route,,,,15,,33346,die margins 1.08 um
06_power_straps,2026-12-25 20:46,19:36 synthesis,global route,,,,9,,33245,M7 straps at 10.8 um; flow drop 5.8%
07_east_region,2026-12-25 20:57,19:36 synthesis,global route,,,,10,,33604,decomposer held east; 3% more wire; taken back
08_first_route,2026-12-25 21:24,19:36 synthesis,final report,8.3,0,8.8,9,0,33245,sign-off: hold -2.9 ps; clock slew 0.45 ns; port buffers; 472 reset crossings
09_clock_and_ports,2026-12-25 21:50,21:38 synthesis (reset bypass),final report,11.8,0,,4,0,33385,sign-off crossings electrical slack clocks pass
10_setup_margin,2026-12-25 22:13,22:08 synthesis (carry-save accumulator),final report,-2.4,-23.9,,10,0,33549,global-route repair reached +5.4 ps; extraction lost 8 ps
10_setup_margin,2026-12-25 22:26,22:08 synthesis (carry-save accumulator),final report,15.7,0,,6,0,33662,repair keeps 10 ps of setup in hand
11_final,2026-12-25 22:31,22:08 synthesis (carry-save accumulator),final report,7.8,0,,9,0,33600,chain ends by moving a flop; core chains differed by two flops; not signed off
11_final,2026-12-25 22:37,22:08 synthesis (carry-save accumulator),final report,9.4,0,2.5,21,0,33602,chain ends by swapping; SIGNOFF PASS (setup +5.7 ps and hold +2.5 ps at sign-off)
12_zero_overflow,2026-12-26 00:30,22:08 synthesis (carry-save accumulator),global route,10.3,0,6.0,8,,33598,repeat of run 11's global route
12_zero_overflow,2026-12-26 00:30,22:08 synthesis (carry-save accumulator),global route,15.9,0,15.0,1,,33634,placer aims at 90% of routing capacity
12_zero_overflow,2026-12-26 00:35,22:08 synthesis (carry-save accumulator),global route,25.8,0,15.0,4,,33591,placer aims at 85%
12_zero_overflow,2026-12-26 00:35,22:08 synthesis (carry-save accumulator),global route,19.5,0,15.0,8,,33564,placer at 90%; second draw
12_zero_overflow,2026-12-26 00:40,22:08 synthesis (carry-save accumulator),global route,10.2,0,9.9,12,,33734,every macro flipped in y; not kept
12_zero_overflow,2026-12-26 00:40,22:08 synthesis (carry-save accumulator),global route,14.1,0,15.0,15,,33675,every macro flipped in y; placer at 90%; not kept
12_zero_overflow,2026-12-26 00:46,22:08 synthesis (carry-save accumulator),global route,16.9,0,15.0,1,,33591,scratch twist and twiddle tables flipped in y; not kept
12_zero_overflow,2026-12-26 00:46,22:08 synthesis (carry-save accumulator),global route,12.7,0,15.0,1,,33583,tables flipped; placer at 90%; not kept
12_zero_overflow,2026-12-26 00:54,00:49 synthesis (result merge),global route,-5.9,-10.3,15.0,15,,33592,result banks merged in the result channel; placer at 90%; multiplier gates still in the scratch channel
12_zero_overflow,2026-12-26 00:54,00:49 synthesis (result merge),global route,10.4,0,7.0,7,,33691,result merge; tables flipped; placer at 90%
12_zero_overflow,2026-12-26 00:54,00:49 synthesis (result merge),global route,0.2,0,15.0,27,,33685,result merge; tables flipped; placer at 90%; second draw
12_zero_overflow,2026-12-26 00:59,00:49 synthesis (result merge),global route,-52.3,-5750.9,3.7,1,,33458,result merge; bank read multiplexers alone in the channels; placer at 100%
12_zero_overflow,2026-12-26 00:59,00:49 synthesis (result merge),global route,-63.1,-389.1,6.0,0,,33508,result merge; channel rule; placer at 90%; reset synchronizer to ct_tready missed
12_zero_overflow,2026-12-26 01:06,00:49 synthesis (result merge),final report,21.6,0,6.1,0,0,33545,result merge; channel rule; placer at 90%; second draw; SIGNOFF PASS (setup +24.4 ps and hold +8.4 ps at sign-off)
13_reset_release,2026-12-26 02:12,00:49 synthesis (result merge),global route,10.3,0,12.3,0,,33538,multicycle path from the reset synchronizer to the stream ports; first draw
13_reset_release,2026-12-26 02:12,00:49 synthesis (result merge),global route,25.1,0,15.0,0,,33571,multicycle path; second draw
13_reset_release,2026-12-26 02:18,00:49 synthesis (result merge),final report,0.9,0,9.1,0,0,33579,multicycle path; second draw; key_ready from its ready register
13_reset_release,2026-12-26 02:20,00:49 synthesis (result merge),final report,5.1,0,5.5,0,0,33545,multicycle path; first draw; key_ready from its ready register
13_reset_release,2026-12-26 02:22,00:49 synthesis (result merge),final report,16.1,0,7.3,0,0,33579,second draw; BUFx6f on output ports
13_reset_release,2026-12-26 02:31,00:49 synthesis (result merge),final report,16.2,0,7.4,0,0,33546,first draw; BUFx6f on output ports; sign-off failed electrical (three scan enable pins at 327 ps of slew)
13_reset_release,2026-12-26 02:56,00:49 synthesis (result merge),final report,14.3,0,7.6,1,0,33550,scan enable buffers of drive 2 and 3 raised to 4 at global route; one edge over capacity; not kept
13_reset_release,2026-12-26 03:07,00:49 synthesis (result merge),final report,16.2,0,7.4,0,0,33546,first draw; BUFx6f on output ports; scan enable buffers of drive 2 and 3 swapped to SLVT after routing; SIGNOFF PASS (setup +12.8 ps and hold +8.1 ps at sign-off); own four-state check fails on scan_out[8]
14_scan_output_gates,2026-12-26 03:58,00:49 synthesis (result merge),final report,25.2,0,9.5,3,0,33549,scan outputs gated by scan_en; first draw; 3 gcell edges over capacity at the end of global route
14_scan_output_gates,2026-12-26 03:59,00:49 synthesis (result merge),final report,23.1,0,8.5,1,0,33556,scan output gates; first draw; M6 reserve 15%; not kept
14_scan_output_gates,2026-12-26 04:06,00:49 synthesis (result merge),final report,26.1,0,6.7,0,0,33559,scan output gates; second draw; SIGNOFF PASS (setup +29.6 ps and hold +7.4 ps at sign-off); every own check passes
15_hold_buffers,2026-12-26 05:24,00:49 synthesis (result merge),global route,20.5,0,15.0,1,,33416,scan chains in nearest-neighbour order with a penalty between clock gates; default draw; hold buffers 5961
15_hold_buffers,2026-12-26 05:30,00:49 synthesis (result merge),global route,22.4,0,15.0,0,,33296,chain order and SRAMs clocked one level above the leaves; default draw; hold buffers 4454; kept
15_hold_buffers,2026-12-26 05:30,00:49 synthesis (result merge),global route,11.3,0,7.0,1,,33252,chain order and SRAM clock; second draw; hold buffers 4087
15_hold_buffers,2026-12-26 05:30,00:49 synthesis (result merge),global route,19.7,0,15.0,1,,33229,placer density 0.60; default draw; not kept
15_hold_buffers,2026-12-26 05:35,00:49 synthesis (result merge),global route,17.5,0,15.0,5,,33264,placer density 0.60; second draw; not kept
15_hold_buffers,2026-12-26 05:45,00:49 synthesis (result merge),global route,24.0,0,1.2,8,,33439,lane regions take the rows below the twiddle tables; default draw; not kept
15_hold_buffers,2026-12-26 05:45,00:49 synthesis (result merge),global route,21.4,0,15.0,3,,33276,lane regions below the twiddle tables; second draw; not kept
15_hold_buffers,2026-12-26 05:55,00:49 synthesis (result merge),global route,18.4,0,15.0,1,,33279,strips and pin channels 12 um wide; default draw; not kept
15_hold_buffers,2026-12-26 05:55,00:49 synthesis (result merge),global route,15.4,0,10.7,2,,33370,strips and pin channels 12 um wide; second draw; not kept
15_hold_buffers,2026-12-26 05:41,00:49 synthesis (result merge),final report,20.9,0,6.6,0,0,33296,chain order and SRAM clock; default draw; sign-off passed all but record (setup +28.9 ps and hold +6.7 ps at sign-off)
15_hold_buffers,2026-12-26 06:25,00:49 synthesis (result merge),global route,10.1,0,,4,,,placer density 0.70; default draw; not kept
15_hold_buffers,2026-12-26 06:25,00:49 synthesis (result merge),global route,15.3,0,,3,,,placer density 0.70; second draw; not kept
15_hold_buffers,2026-12-26 06:25,00:49 synthesis (result merge),global route,26.1,0,,2,,,placer density 0.72; default draw; not kept
15_hold_buffers,2026-12-26 06:25,00:49 synthesis (result merge),global route,18.5,0,,6,,,placer density 0.72; second draw; not kept
16_clean_signoff,2026-12-26 06:24,06:24 synthesis (clean checkout of 1e71e7a),sign-off,28.9,0,6.7,0,0,33296,make signoff from an empty build folder; SIGNOFF PASS with the outline and throughput goals; record written; every own check passes
17_release,2026-12-26 07:36,07:36 synthesis (clean checkout of 9c32d1e),sign-off with the release bars,28.9,0,6.7,0,0,33296,make signoff with --release from an empty build folder: SIGNOFF PASS with record compared; make handoff built and checked every view
18_release,2026-12-26 08:57,08:57 synthesis (clean checkout of f36a69d),sign-off with the release bars,28.9,0,6.7,0,0,33296,release repeated with the clock stop check: SIGNOFF PASS with record compared; mutant 95 caught (18 of 20 control); every own check and hand-off check passes
19_grade_first_layout,2026-12-26 11:05,11:02 synthesis at 625 ps (a9be035),sign-off slack,12.0,,-5.2,0,0,,the 1.6 GHz grade on 1.0's flow: register paths closed; 15 key stream inputs miss hold at FF after routing
20_grade_clock_tree,2026-12-26 11:25,11:02 synthesis at 625 ps (a9be035),sign-off slack,10.5,,-6.0,0,0,,SLVT clock buffers: mean insertion at SS 259.3 -> 220.8 ps; a 15 ps skew limit raised insertion 30 to 40 ps and SRAM hold buffers fourfold
21_grade_hold_eco,2026-12-26 12:05,11:02 synthesis at 625 ps (a9be035),sign-off slack,7.6,,2.4,0,0,,hold ECO on the routed wires and 5 ps hold margin before routing: both placer draws close at 625 ps; second draw ends global routing with 5 edges over
22_grade_clean_signoff,2026-12-26 12:10,12:11 synthesis at 625 ps (clean checkout of 8269713),sign-off,7.6,0,2.4,0,0,33144,make signoff GRADE=1600 from an empty build folder: SIGNOFF PASS at 625 ps; record written under ilex_epu_1600; every own check passes
23_grade_output_buffers,2026-12-26 12:54,12:11 synthesis at 625 ps (0c130f8),sign-off slack and hand-off checks,6.9,,3.4,0,0,,SLVT output port buffers for the grade: hand-off model key_ready setup at SS -1.9 -> +2.4 ps; every hand-off check passes
24_grade_record,2026-12-26 13:01,13:02 synthesis at 625 ps (clean checkout of 1474d49),sign-off,6.9,0,3.4,0,0,33145,make signoff GRADE=1600 from an empty build folder with SLVT output buffers: SIGNOFF PASS at 625 ps; record renewed under ilex_epu_1600; every own check passes
25_release,2026-12-26 13:45,13:46 synthesis (clean checkout of f7e33f3),sign-off with the release bars of both grades,6.9,0,3.4,0,0,33145,release 1.1: the grade and 1.0 each SIGNOFF PASS with the release bars and record compared; every own and hand-off check passes for both; the grade's pins differ in position from 1.0's
26_grade_fixed_pins,2026-12-26 15:07,11:02 synthesis at 625 ps (8120927),sign-off slack,-5.1,,2.1,2,0,,the grade on 1.0's pin placement: 38 key stream inputs miss setup by up to 5.1 ps, SLVT 26.2% over the cap; not taken
27_grade_footprint,2026-12-26 17:41,11:02 synthesis at 625 ps (working tree of 5cc49df),sign-off slack,13.6,,1.2,0,0,,the grade on 1.0's pins with its key stream port registers held beside their pins and clocked 19 ps ahead of the mean: closes; SLVT 24.36% by repairs at the 10 ps margin
28_grade_setup_margin,2026-12-26 18:00,11:02 synthesis at 625 ps (working tree of 5cc49df),sign-off slack,8.9,,1.3,0,0,,setup margin 5 ps for the grade's repairs: SLVT 21.9 to 22.8%; advance aim 16 ps; ECO hold read up to 2.8 ps better than sign-off
29_grade_setup_recovery,2026-12-26 18:38,11:02 synthesis at 625 ps (working tree of 5cc49df),sign-off slack,9.2,,2.6,0,0,,ECO hold margin 6 ps; the committed settings from synthesis keep 1.5 ps of setup until port input buffers take SLVT twins after the ECO: +9.2 ps; second draw 9 edges over
30_grade_footprint_record,2026-12-26 18:49,18:51 synthesis at 625 ps (clean checkout of ca926d1),sign-off,9.2,0,2.6,0,0,33253,make signoff GRADE=1600 from an empty build folder on 1.0's footprint: SIGNOFF PASS at 625 ps with the frozen check of pins and outline; record renewed under ilex_epu_1600; every own check passes
31_release,2026-12-26 19:33,19:37 synthesis (clean checkout of 49f427e),sign-off with the release bars of both grades,9.2,0,2.6,0,0,33253,release 1.2: the grade on 1.0's footprint and 1.0 each SIGNOFF PASS with the release bars and record compared; frozen check clean; every own check passes for both
32_eco1_plan,2026-12-26 23:45,released netlists of runs 25 and 31 with ECO 1 (working tree of 766e10c),sign-off --only on both ECO levels,26.8 (1.0) / 10.9 (grade),0,6.6 (1.0) / 2.5 (grade),0,0,33307 (1.0) / 33255 (grade),16 gates and 51 nets routed again on each released layout; frozen check clean; equivalent to the patched RTL; key stream slack moved by the reference register
33_eco1_record,2026-12-27 01:46,released netlists with ECO 1 (clean checkout of 7836622),sign-off --record of both ECO levels,26.8 (1.0) / 10.9 (grade),0,6.6 (1.0) / 2.5 (grade),0,0,33307 (1.0) / 33255 (grade),ilex_epu_eco1 SIGNOFF PASS recorded; ilex_epu_1600_eco1 every check but its goal of 51 nets routed again (52: the router moved a neighbouring net); every own check and both hand-offs pass
34_eco1_release,2026-12-27 03:18,released netlists with ECO 1 (clean checkout of bdaef33),sign-off --release of ilex_epu_eco1 and ilex_epu,26.8 (ECO) / 28.9 (1.0),0,6.6 (ECO) / 6.7 (1.0),0,0,33307,ilex_epu_eco1 SIGNOFF PASS with the release bars and its record compared; release 1.0 SIGNOFF PASS with the release bars; every own check passes; the grade was not run
35_grade_release,2026-12-27 07:24,released grade netlist (clean checkout of 7fd45be),sign-off --release of ilex_epu_1600,9.2,0,2.6,0,0,33253,the grade's released level SIGNOFF PASS with the release bars and its record compared; every own check passes
36_eco1_held_wires,2026-12-27 07:30,released netlists with ECO 1 (working tree of 7fd45be),sign-off --only slack of both ECO levels,28.2 (1.0) / 10.2 (grade),0,6.3 (1.0) / 2.65 (grade),0,0,,untouched nets held as fixed shapes while the router runs: 51 nets routed again on both; clock wires kept clear: no clock net gains 0.1 fF; the grade keeps +9.2 / +2.56 ps
37_eco1_record,2026-12-27 08:25,released netlists with ECO 1 (clean checkout of 7dafdb6),sign-off --record of both ECO levels,28.2 (1.0) / 10.2 (grade),0,6.3 (1.0) / 2.65 (grade),0,0,33307 (1.0) / 33255 (grade),ilex_epu_eco1 and ilex_epu_1600_eco1 each SIGNOFF PASS recorded: 16 cells added and 51 nets routed again on each; every own check and both hand-offs pass
38_eco1_release,2026-12-27 10:20,released netlists with ECO 1 (clean checkout of b36fcb4),sign-off --release of both ECO levels,28.2 (1.0) / 10.2 (grade),0,6.3 (1.0) / 2.65 (grade),0,0,33307 (1.0) / 33255 (grade),ilex_epu_eco1 and ilex_epu_1600_eco1 each SIGNOFF PASS with the release bars and run 37's record compared; every own check passes on both
39_3lane_bench,2026-12-27 14:40,three-lane synthesis with and without lane 2's MAC logic (working tree),sign-off lock design bench coverage mutants of ilex_epu_3lane,,,,,,,106637 then 106639 synthesized cells; bench_cycles_per_product 10568; coverage 98.66% lines; mutants 29 of 30 and 19 of 20 caught; probe: key words 6 cycles
40_3lane_first_layout,2026-12-27 15:16,three-lane synthesis (working tree of 38f6b92),detailed route and final report (F2),22.5,0,10.1,42,0,42228,first floorplan 517 gcell edges over; read multiplexers in a digit corridor and a free band in lane 2's zone brought it to 42; sign-off slack +22.8 / +9.7 ps
41_3lane_closing,2026-12-27 16:05,three-lane synthesis (working tree of 9ff2713),final report and sign-off --only slack electrical,13.9,0,10.1,12,0,42323,corrected outline 317.52 x 211.68 um die; ciphertext port buffers beside the decomposer: 48 to 12 gcell edges one track over; 125428 cells 14.0% SLVT
42_3lane_first_signoff,2026-12-27 17:44,three-lane synthesis (clean checkout of 9ff2713),make signoff LANES=3 (every check of ilex_epu_3lane),13.9,0,10.1,12,0,42323,first full pass: 27 checks passed and only the record check failed (no recorded row yet); own checks pass but the clock tree report (skew 50.2 ps at SS against the aim of 40); IR 1.19/1.47% at 203.4 mW
43_3lane_record,2026-12-27 19:05,three-lane synthesis (clean checkout of 9ff2713; run 42's layout),sign-off --record of ilex_epu_3lane,13.9,0,10.1,12,0,42323,SIGNOFF PASS recorded: 27 checks passed and 18 figures written to runs/signoff.csv; own checks as run 42 (clock tree skew 50.2 ps at SS over the plan's aim)
44_eco2_done_edge,2026-12-28 03:35,released netlists with ECO 1 and ECO 2 (working tree of 9e30411 to 4c69f8e),ECO 2 and sign-off --only frozen slack electrical of both revision 1 levels,29.1 (1.0) / 10.2 (grade),0,6.3 (1.0) / 2.65 (grade),0,0,,released DEFs and netlists byte for byte from constraints/released; ECO 2 moves one load and routes 2 nets on each grade: 16 cells added and 53 nets routed again against the released layout; done_edge fails without the RTL change (6 errors at 680 and 625 ps)
45_3lane_eco2_layout,2026-12-28 03:20,three-lane synthesis with ECO 2 and the current constraints (working tree of 4c69f8e),final report and sign-off --only slack electrical clocks,27.6,0,8.6,78,0,42218,flow's final report -1.87 ps at key_ready from a reference chosen before the routed parasitics; 78 gcell edges one track over (run 41: 12); clock skew 42.6 ps at SS; 106846 synthesized cells
48_3lane_eco2_record,2026-12-28 05:45,three-lane synthesis with ECO 2 (working tree of 931919c; run 45's layout),sign-off --record of ilex_epu_3lane and make checks LANES=3,27.6,0,8.6,78,0,42218,SIGNOFF PASS recorded: 28 checks passed; own checks pass but the clock tree report (skew 42.7 ps at SS) and the clock gating report (165 AHB slave flops ungated; 96.65% gated); IR 1.19/1.28% at 204.0 mW
46_eco2_1470_release,2026-12-28 06:30,released netlist with ECO 1 and ECO 2 (working tree of 931919c),sign-off --release of ilex_epu_eco1; make eco-checks; make handoff,29.1,0,6.3,0,0,33307,SIGNOFF PASS with the release bars: 30 checks passed and the record compared; 16 cells added and 53 nets routed again; every own check passes (15 of 15); hand-off LEF equal to 1.0's
47_eco2_1600_release,2026-12-28 07:05,the grade's released netlist with ECO 1 and ECO 2 (working tree of 931919c),sign-off --release of ilex_epu_1600_eco1; make eco-checks GRADE=1600; make handoff GRADE=1600,10.2,0,2.65,0,0,33255,SIGNOFF PASS with the release bars: 30 checks passed and the record compared; 16 cells added and 53 nets routed again; every own check passes (15 of 15); hand-off LEF equal to 1.0's
49_rev0_narrow_bound,2026-12-28 07:20,released netlists of both grades (working tree of c4d3393),sign-off --only slack of ilex_epu and ilex_epu_1600 under the current constraints,28.9 (1.0) / 9.2 (grade),0,6.7 (1.0) / 2.56 (grade),0,0,,revision 0 timed under the narrower fabric-to-core bound: 42 of 42 slack items on each grade; no whole sign-off run
