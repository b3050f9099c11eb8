run,level,stage,wns_ps,tns_ps,hold_ps,place_overflow,route_overflow_edges,drc,area_um2,util_pct,cells,note
top_place_01,dei_top,place,-939.0,-268078.7,,1.36,,,,64,,tile views; no timing repair at placement
top_place_02,dei_top,place,-234.6,-21666.8,,,,,,64,,setup repair with 10 ps margin at placement
top_place_03,dei_top,place,-19.6,-196.6,,7.25,,,,68,142182,output link; copies; bank-end F0 registers; west region
top_place_04,dei_top,place,-148.9,-75196.7,,5.08,,,,64,178867,die 561.168 x 280.530; west region overfills routes
top_place_05,dei_top,place,4.4,0.0,,1.30,,,,60,105866,west region dropped
top_place_06,dei_top,place,-24.8,-24.8,,1.34,,,,62,,die 551.664 x 275.940; vin ready takes the tile end in one cycle
top_place_07,dei_top,place,37.2,0.0,,1.31,,,,62,,receiver takes the tile end from its own register
top_place_08,dei_top,place,-77.6,-240.9,,1.31,,,,62,,chain ports back on the north edge
top_place_09,dei_top,place,-67.4,-233.2,,1.32,,,,62,,chain port nets held to M7
top_place_10,dei_top,place,42.5,0.0,23.7,1.40,,,,62,104926,chain port nets on M7 without buffers
tile_route_01,dei_tile,route,15.1,0.0,3.6,,,0,,75.0,27125,first full tile pass; sign-off timing at SS and FF; scan_out[0] lacked a port buffer in the first routed sign-off
top_route_01,dei_top,route,-111.6,-10392.3,-7.1,,,0,,63,,first tree and route; reports on global-route estimates
top_route_02,dei_top,route,-31.4,-229.9,5.2,,,0,,63,104505,extraction read as SPEF; SRAMs clocked early; trees balanced; broadcast held west
top_route_03,dei_top,cts,-73.8,-1657.4,,,,,,,,receiver inputs held west; stopped
top_route_04,dei_top,route,,,,,46959,,,,,test ports freed at placement; ready register held west; detailed route stopped
top_route_05,dei_top,route,,,,,46746,,,,,as 04 without BUFx24 and BUFx16f; stopped
top_route_06,dei_top,route,-15.5,-76.8,5.3,,3804,0,,63,,test ports freed at the clock tree and routing only
top_route_07,dei_top,route,-48.5,-160.7,5.7,,5887,0,,63,,M8 and M9 straps 2 um at 6.48 um; drop 1.89% VDD and 2.17% VSS
top_route_08,dei_top,route,-32.7,-507.2,1.0,,5280,0,,63,,tiles buffered to the gated registers' mean; handed to sign-off
tile_route_02,dei_tile,route,20.4,0.0,4.8,,,0,,73.7,26503,SLVT clock tree; views on the extraction; sign-off setup +28.4 and hold +2.2 ps; SIGNOFF PASS
signoff_top_02,dei_top,signoff,-33.4,-395.7,-17.7,,,0,,62.7,104001,whole sign-off of top_route_08: 26 passed; slack
top_place_11,dei_top,place,-143.2,,,,,,,,,"band write registers held west by a region, then fixed west of the array; neither kept"
top_route_09,dei_top,route,-8.5,-11.4,5.3,,2815,0,,63,,buffered chain ports; ready copy; cut resistances; ECO stage; sign-off slack +3.8 and hold +5.3 ps
top_route_10,dei_top,route,0.7,0.0,5.3,,351,0,,63,,tiles on their own clock branches; less routing reserve along x; after the ECO
top_route_11,dei_top,route,3.6,0.0,4.9,,403,0,,63,,SLVT delay buffers; after the ECO; sign-off failed slew and hold
top_route_12,dei_top,route,7.8,0.0,5.3,,321,0,94774,63,,test-mode nets buffered; input hold margin; lower-row chain inputs from the row channel; after the ECO
signoff_top_03,dei_top,signoff,,,-1.5,,,,,,,"whole sign-off of top_route_12, stopped after ir; slack failed (hold at FF, 4 vin_tdata inputs); 23 checks passed"
top_route_13,dei_top,route,6.9,0.0,5.2,,306,0,94682,63,,"input hold margin 25 ps; after the ECO; sign-off slack +16.8 and hold +5.1 ps, electrical pass"
signoff_tile_03,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,whole sign-off with the die-area goal; SIGNOFF PASS
signoff_top_04,dei_top,signoff,16.8,0.0,5.1,,,0,94682,62.9,106646,"whole sign-off of top_route_13: 28 passed; levels failed on the tile run of the last session, passes alone with the new one"
flat_timing_01,dei_top,flat,11.7,0.0,4.8,,,,,,,"flat timing of top_route_13 in OpenSTA against the top's own reference register; both modes, SS and FF"
signoff_tile_04,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"release sign-off in a clean clone of 4a3db8e, release 1.0; SIGNOFF PASS"
signoff_top_05,dei_top,signoff,16.8,0.0,5.1,,,0,94682,62.9,106646,"release sign-off in a clean clone of 4a3db8e, release 1.0, own checks beside it all passed; SIGNOFF PASS"
top_place_12,dei_top,route,,,,,71,,,,,"sixteen trials on the stripes' overflow to global routing: strip height, regions for the broadcast, feeders and output link, pick grouping; best 71 edges (row channel 6.48 um, banks at the core edge, output link in the row channel); none kept"
signoff_tile_05,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"whole sign-off (make signoff) of commit 9a30ec5 built from an empty build folder on a replaced machine; SIGNOFF PASS, figures equal to the release's"
signoff_top_06,dei_top,signoff,16.8,0.0,5.1,,306,0,94682,62.9,106646,"whole sign-off (make signoff) of commit 9a30ec5 built from an empty build folder on a replaced machine; SIGNOFF PASS with the record check, and the project's own checks passed"
top_route_14,dei_top,route,-5.0,,-14.2,,57,0,94784,63,,trial of the neighbour read path selected at the banks (RTL not committed): overflow 60 first and 57 after repair; ECO short on the receiver's input window; not kept
top_route_15,dei_top,route,4.4,,3.1,,15,0,,,,"read words selected at the banks (RTL), SLVT buffers on the input chains in the ECO; overflow 21 first and 15 after repair; sign-off slack passed alone, electrical failed on nine SRAM leaf buffers' slew (0.343 ns); not kept"
top_route_16,dei_top,route,8.9,,5.5,,360,0,,,,"as 15 with the broadcast region at 1.2 tile widths and the SRAM clock climb bounded for slew; overflow moved beside band 1's A macro (363 first); not kept"
top_route_17,dei_top,route,-3.3,,3.6,,36,0,,,,"as 15 with the SRAM clock climb bounded for slew; overflow 41 first and 36 after repair; receiver setup -1.4 ps at SS in a one-corner session"
top_route_18,dei_top,route,4.9,,5.3,,36,0,93728,62,,"as 17 with the input chains' hold buffers taken out and repaired with SLVT buffers in the ECO; sign-off slack +11.6 ps setup and +5.2 ps hold, electrical passed, alone"
signoff_tile_06,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"whole sign-off (make signoff SIGNOFF_FLAGS=--record) of commit 0ed75b7; SIGNOFF PASS, figures equal to the release's, mutants 30 of 30 and 20 of 20 with the tile's bench"
signoff_top_07,dei_top,signoff,11.6,0.0,5.2,,36,0,93728,62.3,96743,"whole sign-off (make signoff SIGNOFF_FLAGS=--record) of commit 0ed75b7, layout of top_route_18; SIGNOFF PASS, own checks passed (flat timing +8.4 / +4.8 ps, insertion clk 454.5, aclk 423.0, gated branch 372.4 ps, idle power 7.3%, SLVT 17.7%)"
signoff_tile_07,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"whole sign-off (make signoff) in a clean clone of commit c5c370d built from an empty build folder; SIGNOFF PASS with the record check; tile DEF equal to tile_route_02's"
signoff_top_08,dei_top,signoff,11.6,0.0,5.2,,36,0,93728,62.3,96743,"whole sign-off (make signoff) in a clean clone of commit c5c370d built from an empty build folder; SIGNOFF PASS with the record check (20 of 20), own checks passed; DEF equal to top_route_18's"
top_route_19,dei_top,route,18.2,,5.5,,37,0,94003,62,,"as 18 with the root gate swapped at the clock-tree stage to the SLVT ICGx1 that clocks its tree earliest at SS; branch offsets from the port reference move 0.3 ps between SS and FF (8 ps before); receiver setup +18.2 ps at SS and hold +35.1 ps at FF in one-corner sessions"
top_route_20,dei_top,route,1.1,,3.0,,37,0,93987,62,,"ECO stage of 19 without the input chains' repair; receiver setup +1.1 ps at SS; not kept"
top_route_21,dei_top,route,7.6,,5.8,,35,0,94119,63,,"as 19 with the inputs' hold margin cut from 25 to 10 ps; receiver hold at FF +31.0 ps, setup +7.6 ps; not kept"
top_route_22,dei_top,route,18.2,,5.5,,37,0,94003,62,,"as 19 with the constraints' comment on the input hold margin reworded; figures equal to 19's; layout of release 1.1"
signoff_tile_08,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"whole sign-off (make signoff SIGNOFF_FLAGS=--record) beside the top of top_route_22; SIGNOFF PASS, figures equal to the release's"
signoff_top_09,dei_top,signoff,33.3,0.0,5.4,,37,0,94003,62.3,,"whole sign-off (make signoff SIGNOFF_FLAGS=--record) of the layout of top_route_22; SIGNOFF PASS, own checks passed (flat timing +22.7 / +4.8 ps, insertion clk 434.5, aclk 391.8, gated branch 374.5 ps, idle power 7.4%, SLVT 18.8%)"
signoff_tile_09,dei_tile,signoff,28.4,0.0,2.2,,,0,4904,73.7,26503,"release sign-off (make signoff SIGNOFF_FLAGS=--release) in a clean clone of commit ee00d5d built from an empty build folder; SIGNOFF PASS with the record check, mutants 28 of 30 and 18 of 20 with the top's bench alone; tile DEF equal to tile_route_02's; release 1.1"
signoff_top_10,dei_top,signoff,33.3,0.0,5.4,,37,0,94003,62.5,,"release sign-off (make signoff SIGNOFF_FLAGS=--release) in a clean clone of commit ee00d5d built from an empty build folder; SIGNOFF PASS with the record check (20 of 20), every own check passed; DEF equal to top_route_22's; make handoff and make handoff-check passed (port timing within 1.57 ps of the flat design); release 1.1"
tile_route_03,dei_tile,route,9.5,0.0,5.8,,,0,4966,74.7,27079,"as tile_route_02 with 15 fixed spare clusters (345 cells, 44.4 um2) placed after the timing-driven placement, two free sites beside each spare; sign-off setup +15.3 and hold +5.6 ps (signoff_tile_10); layout of release 1.2"
top_route_23,dei_top,route,17.0,,3.7,,96,0,94160,62.6,100737,"as top_route_22 with 64 fixed spare clusters (1,426 cells, 169.0 um2), spare flops spliced into their chains before repair, port nets held with their buffers, and the port registers of clk balanced at the clock-tree stage (75 delay buffers); receiver setup +17.0 and hold +3.7 ps after the ECO stage; sign-off setup +35.3 and hold +5.2 ps, port skew 35.3 ps (signoff_top_11); layout of release 1.2"
bypass_eco_01,dei_top_bypass,eco,17.0,,3.7,,,0,94160,62.6,100737,"CTRL.BYPASS made on the routed top of top_route_23 from 40 spares (five of them repeaters), 96 nets routed with every other net held, no violation, 1,570 um of wire added; the change's own paths setup +66.4 and hold +6.7 ps in the stage; a first layout (72 nets) passed a chain through a forced weight gate, and a second (86 nets) broke the slew limit on its die crossings; revision of release 1.2"
signoff_tile_10,dei_tile,signoff,15.3,0.0,5.6,,,0,4966,74.7,27079,"record sign-off (signoff run --record) of tile_route_03 in a clone of 2382dbc built from an empty build folder; SIGNOFF PASS, mutants 30 of 30 and 20 of 20 with the tile's bench (28 of 30 and 18 of 20 by the top's bench alone)"
signoff_top_11,dei_top,signoff,35.3,0.0,5.2,,96,0,94160,62.6,100737,"record sign-off (signoff run --record) of top_route_23 in the same clone; SIGNOFF PASS; own checks passed (flat timing +9.7 / +5.3 ps, insertion clk 431.1, aclk 408.1, gated branch 368.9 ps, idle power 7.6%, SLVT 11.6%, chains 8,996, 9,020 and 496)"
signoff_top_bypass_01,dei_top_bypass,signoff,34.9,0.0,5.2,,,0,94160,62.6,100737,"record sign-off (signoff run --record) of bypass_eco_01 in the clone of signoff_top_11, after two failed layouts of the change (a chain through a forced gate, found by the scan shift check; 0.47 ns of slew on the die crossings, found by the electrical check); SIGNOFF PASS, frozen items and goals met (0 cells added, removed, moved or resized), port skew 36.8 ps; own checks on the revision passed"
signoff_tile_11,dei_tile,signoff,15.3,0.0,5.6,,,0,4966,74.7,27079,"release sign-off (make signoff SIGNOFF_FLAGS=--release) in a clean clone of commit 405619f built from an empty build folder; SIGNOFF PASS with the lock and record checks, mutants 28 of 30 and 18 of 20 with the top's bench alone; tile DEF matched the committed digest; release 1.2"
signoff_top_12,dei_top,signoff,35.3,0.0,5.2,,96,0,94160,62.6,100737,"release sign-off in the same call and clone; SIGNOFF PASS with the lock and record checks, mutants 29 of 30 and 20 of 20; every own check passed (flat timing +9.7 / +5.3 ps, insertion clk 431.1, aclk 408.1, gated branch 368.9 ps, idle power 7.6%, SLVT 11.6%); DEF matched the committed digest; make handoff and make handoff-check passed (port timing within 1.35 ps of the flat design); release 1.2"
signoff_top_bypass_02,dei_top_bypass,signoff,34.9,0.0,5.2,,,0,94160,62.6,100737,"release sign-off of the CTRL.BYPASS revision in the same call and clone; SIGNOFF PASS with the lock and record checks, frozen items and goals met, 96 nets rerouted, mutants 27 of 30 and 19 of 20 with its twelve own runs; own checks on the revision passed; its hand-off check passed (port timing within 1.36 ps); revision of release 1.2"
tile_trial_a,dei_tile,route,19.0,0.0,5.1,,,0,5012,75,27166,"closure_trace_01 trial A: setup repair's finishing step left out at placement, clock tree and routing; sign-off slack check +28.1 / +5.1 ps, SLVT 20.4%; not kept"
tile_trial_b,dei_tile,route,16.7,0.0,5.1,,,0,5007,75,27111,"closure_trace_01 trial B: finishing step left out at placement and routing only; SLVT 13.0%; not signed off; not kept"
tile_trial_c,dei_tile,route,20.3,0.0,5.8,,,0,5002,75,27076,"closure_trace_01 trial C: finishing step left out at routing only; sign-off slack check +25.2 / +5.7 ps, SLVT 10.1%; not kept"
tile_trial_e,dei_tile,route,25.9,0.0,5.9,,,0,5009,75,27118,"closure_trace_01 trial E: as A with a 15 ps clock-tree repair margin; sign-off slack check +32.9 / +5.7 ps, SLVT 21.1%; not kept"
tile_route_04,dei_tile,recover,20.0,0.0,5.4,,,0,5006,75,27136,"trial D kept: finishing step left out at every stage, routing repair aimed at 20 ps (route +36.1 ps, sign-off slack check +40.8 / +5.2 ps, SLVT 16.5%); recovery to a 20 ps guard moved 3,999 cells up; sign-off slack check +23.6 / +5.2 ps; tile of release 1.3"
top_route_24,dei_top,recover,-1.2,0.0,5.3,,,0,,63,,"first top on the traced tile: scan chain ends in the port delay rounds, port cones not kept from recovery; 13,684 cells moved up; sign-off slack check failed setup -3.7 ps at SS from vout_tready behind hold buffers that recovery had moved up; not kept"
top_route_25,dei_top,recover,8.6,0.0,5.7,,54,0,94444,63,,"delay rounds on the video ports, chain ends checked alone (3 early ones delayed), port cones kept; sign-off slack +12.4 / +5.7 ps, port skew 22.2 ps; insertion check failed, gated branch 402.5 ps against 400; not kept"
top_route_26,dei_top,recover,6.8,0.0,5.1,,62,0,94436,63,101514,"as 25 with the tiles aimed 10 ps ahead of the gated mean; gated branch 394.8 ps; recovery moved 4,065 cells up; top of release 1.3"
bypass_eco_02,dei_top_bypass,eco,7.4,,4.8,,,0,94436,63,101514,"CTRL.BYPASS made again on top_route_26 from 42 spares, 100 nets; first routing left 7 violations at spare_c47_ao22_1, second attempt routed 100 held nets in 6 regions again with no violation"
signoff_tile_12,dei_tile,signoff,23.6,0.0,5.2,,,0,4977,74.8,27136,"record sign-off (make signoff SIGNOFF_FLAGS=--record) of tile_route_04 in this project's build; SIGNOFF PASS, mutants 30 of 30 and 20 of 20"
signoff_top_13,dei_top,signoff,9.8,0.0,5.0,,62,0,15109,62.8,101476,"record sign-off of top_route_26 in the same call; SIGNOFF PASS, port skew 19.7 ps, IR 1.91% and 2.17%, 362.5 mW; own checks of the same call failed the floorplan check on the spare counts of release 1.2, since corrected"
signoff_top_bypass_03,dei_top_bypass,signoff,9.7,0.0,5.0,,,0,15109,62.8,101476,"record sign-off of bypass_eco_02 in the same call; SIGNOFF PASS, frozen items and goals held, port skew 20.6 ps"
signoff_tile_13,dei_tile,signoff,23.6,0.0,5.2,,,0,4977,74.8,27136,"release sign-off in a clean clone of 607540c built from an empty build folder (layouts equal to this build's); SIGNOFF PASS with the lock and record checks, mutants 28 of 30 and 18 of 20 (top bench alone)"
signoff_top_14,dei_top,signoff,,,,,,,,,,"release sign-off in the same clean clone at 9159d20; stopped unfinished at the session's landing time, lock through power had passed"
signoff_top_bypass_04,dei_top_bypass,signoff,,,,,,,,,,"release sign-off of the revision in the same clone at 9159d20; stopped unfinished at the session's landing time, lock through power had passed"
signoff_tile_14,dei_tile,signoff,23.6,0.0,5.2,,,0,4977,74.8,27136,"release sign-off (make signoff SIGNOFF_FLAGS=--release) in a clean clone of commit 374cabe built from an empty build folder; SIGNOFF PASS with the lock and record checks, mutants 28 of 30 and 18 of 20 with the top's bench alone; tile DEF matched the committed digest; release 1.3"
signoff_top_15,dei_top,signoff,9.8,0.0,5.0,,62,0,15109,62.8,101476,"release sign-off in the same call and clone; SIGNOFF PASS with the lock and record checks, mutants 29 of 30 and 20 of 20; every own check passed (flat timing +9.5 / +5.1 ps, insertion clk 457.4, aclk 446.2, gated branch 394.8 ps, idle power 7.8%, SLVT 11.4%); DEF matched the committed digest; make handoff and make handoff-check passed (port timing within 1.69 ps of the flat design); release 1.3"
signoff_top_bypass_05,dei_top_bypass,signoff,9.7,0.0,5.0,,,0,15109,62.8,101476,"release sign-off of the CTRL.BYPASS revision in the same call and clone; SIGNOFF PASS with the lock and record checks, frozen items and goals met (sign-off counts 175 nets rerouted), mutants 29 of 30 and 20 of 20 with its twelve own runs; own checks on the revision passed; its hand-off check passed (port timing within 1.69 ps); revision of release 1.3"
