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
