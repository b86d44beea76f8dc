run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
01_placement,2026-12-24,siu_lane,place,-5.7,-11.9,-8.7,,,6060,31782,6a1481a,SS ideal clocks; hold before the tree
01_placement,2026-12-24,siu_top,place,9.3,0,-4.2,,,54764,26507,6a1481a,SS ideal clocks on the placed partition views; after the setup pass at legalization
03_lane_routed,2026-12-24,siu_lane,route,-14.2,-58.4,5.7,0,0,6597,37797,5ed23b3,flow figures after detailed route; hold worst of SS +26.5 and FF +5.7; shift mode met; sign-off run not finished
02_lane_route,2026-12-24,siu_lane,detailed route (stopped),0.4,0,10.0,0,DRT-0255,6607,36253,569d18f,figures at global route; detailed route stopped in iteration 0 on 4 register file pins
02_lane_route,2026-12-24,siu_lane,detailed route (stopped),0.0,0,10.0,0,DRT-0255,,,569d18f,M5 straps moved off the pin edges; same stop on 4 register file pins
02_lane_route,2026-12-24,siu_lane,detailed route (stopped),0.1,0,10.0,0,7417,,,569d18f,register files on M4 tracks; stopped after 5 iterations with 7415 markers on the RAM pin edge
04_lane_signoff,2026-12-24,siu_lane,sign-off,-14.2,-58.4,5.7,0,0,6597,36168,5ed23b3,sign-off of 03_lane_routed: FAIL slack electrical ir structure gatesim record; drop 2.26%
04_lane_signoff,2026-12-24,siu_lane,route,11.0,0,5.9,0,0,6629,36587,8f374d2,run 5 with repair margins and file straps; flow figures (setup at SS, hold at FF)
04_lane_signoff,2026-12-24,siu_lane,sign-off,11.0,0,5.9,0,0,6629,36587,8f374d2,sign-off of run 5: FAIL grid ir electrical clocks gatesim; slew 26 pins on scan enable; port skew 54 ps
04_lane_signoff,2026-12-24,siu_lane,sign-off,23.0,0,3.8,0,0,6629,,(this commit),run 6: SIGNOFF PASS; drop 0.95%; port skew 26.6 ps
06_top_leaf_balance,2026-12-24,siu_top,cts (stopped),,,-126,,,,,(this commit),hold repair stopped at about 6000 failing endpoints; registers spread 250 ps at SS
07_lane_kept_adder,2026-12-24,siu_lane,sign-off,16.5,0,5.2,0,0,4802,36256,b2571fc,run 7: SIGNOFF PASS (28 checks); kept low adder, multiply stage 2 at 189.6 ps; flow constraints with scan_en free; drop 0.95%; port skew 13.8 ps
08_top_route,2026-12-24,siu_top,grt (stopped),,,,5318,,,,be5c241,run 9: 375.84 x 187.92 um outline; global route iterations stopped after 40 min; overflow from a 3-iteration probe beside the register file row
08_top_route,2026-12-24,siu_top,sign-off,1.1,0,-16.1,0,0,5095,31424,e5608a2,run 10: 410.4 x 205.2 um; routed, DRC and LVS pass; FAIL ir 2.86% slack (FF hold 6 endpoints) electrical (2 slew pins) clocks (12 clock pins over 60 ps at TT); ECO 1 pick 58.2 ps
09_top_closure,2026-12-24,siu_top,grt (stopped),,,,0,,,,45006df,run 11: pick restructured; compaction pick 80.1 ps at global route (placement parasitics); M7 on the partitions; pin registers moved
09_top_closure,2026-12-25,siu_top,sign-off,-8.2,-21.8,-16.1,0,0,5010,31004,760555c,run 12: pick 158.6 ps routed; drop 1.28%; FAIL gatesim (checker arming; passes after e481efa); open ir slack clocks (3 pins 130.5 ps); identical in make signoff from a clean checkout
09_top_closure,2026-12-25,siu_top,routed ECO (failed),-4.2,,-14.6,,0,,,e481efa,run 13: ECO stage on run 12 (2076 cells changed; flow extraction); fill stopped on DPL-0033; stage taken out
10_top_closure,2026-12-25,siu_top,cts (stopped),-87.7,-8943.8,-109.8,,,,,a827793,run 14a: register files and far registers joined clock gate leaves; repair after the tree could not close setup at the register files; stopped
10_top_closure,2026-12-25,siu_top,routed ECO trial,-11.3,-41.3,5.0,,0,,,a827793,variant eco12 on run 12 with a draft of the stage of 9a2a4ef: 347 HB4xp67 delay cells; fillers out first so legalization passed (no DPL-0033); 0 router markers after 54 min on 3 threads; flow extraction
10_top_closure,2026-12-25,siu_top,route,7.0,0,-21.1,0,0,,,9a2a4ef,run 14 base: M7 5.328 um; 1731 port and 320 memory delay cells; flow extraction; hold misses at register files 2 and 0 and q_ready; drop VDD 1.32% VSS 0.90% (sign-off ir only)
10_top_closure,2026-12-25,siu_top,routed ECO (failed),7.0,0,1.3,,,,,9a2a4ef,closure variant of run 14: 236 flavour swaps and 51 delay cells (estimate before routing); detailed route stopped on DRT-1231 in its second pass
10_top_closure,2026-12-25,siu_top,sign-off,7.0,0,-11.6,0,0,5113,32081,d5f0763,run 14 closure variant (178 flavour swaps): SIGNOFF OPEN 26 pass; open slack (FF hold 31 endpoints) clocks (port skew 63.7 ps on 17 registers; slew 85.6 ps on 1 pin) ir (VDD 1.32%); pick 154.7 ps
11_eco_revision,2026-12-25,siu_lane_eco,sign-off,-513.5,-13540.2,6.2,,2432,4849,,d5f0763,revised partition from partition run 7 (474-cell netlist edit; 496 cells changed): SIGNOFF FAIL 23 pass; failed routing drc lvs slack clocks goals; database written after extraction (router patches dropped)
12_top_run15,2026-12-25,siu_top,global route,10.1,0,8.9,0,,,,0261040,run 15 from run 14's placement: memory feed buffer beside its leaf; memory clock buffers on M5 VDD straps; 4 repeaters; 380 memory delay cells to 30 ps
12_top_run15,2026-12-25,siu_top,sign-off,9.5,0,6.0,0,0,5106,,0261040,closure variant (flavour swaps): every check passes; port skew 29.6 ps; slew 52.2 ps; drop VDD 0.83% VSS 0.92%; verdict FAIL only on three stale pending rows
13_eco_revision2,2026-12-25,siu_lane_eco,sign-off,4.4,0,5.2,,0,4839,,62baaab,ECO 2 on partition run 7: 339-cell edit (sticky from trailing zeros; increment in cells); 348 added with 9 hold delay cells; second pass 43 flavour swaps (the stage's log line counts swaps separately and the sign-off command counts them as resized); 15_release sign-off 348 added 0 moved 0 removed 18 resized; SIGNOFF PASS 29 checks
13_eco_revision2,2026-12-25,siu_top_eco,routed ECO (failed),,,,,,,,a768162,ECO 1 on top run 15 (340 added 288 removed): detailed routing stopped on DRT-1231 at g_port[1].u_transport.iss_origin_w[2]/SI in two tries (wires to 9 um; then a site kept clear)
13_eco_revision2,2026-12-25,siu_top_eco,routed ECO,-552.4,-71637.1,-1.0,,0,,,62baaab,ECO 1 on top run 15 (340 added 288 removed): every signal net routed again; 0 markers; swaps 944 then 762; reused pick gates drive 71 and 80 loads unbuffered
14_eco_top_buffers,2026-12-25,siu_top_eco,global route (probe),9.5,0,24.8,,,,,e04903c,ECO 1 edit (340 added 288 removed) with one BUFx16f on each of 10 nets of 64-80 loads and repair_design on the edit's nets: 363 added; pick at the clock's bound; no slew or cap pin over
14_eco_top_buffers,2026-12-25,siu_top_eco,routed ECO,3.7,0,2.7,,0,,,e04903c,every signal net routed again; first pass -382.2 ps; second pass 169 faster and 8 slower swaps; sign-off (stopped): slack pass; electrical 27 slew pins over on 5 nets (worst 394.9 ps)
14_eco_top_buffers,2026-12-25,siu_top_eco,sign-off,10.0,0,5.7,,0,5120,,5e65b91,second pass with slew repair (5 buffers at drivers) on the first routed build: 15_release sign-off 368 added 0 moved 288 removed 113 resized (flavour swaps); setup +11.0 func / +10.0 shift at SS; SIGNOFF PASS 30 checks
15_release,2026-12-25,siu_lane,make signoff,16.5,0,5.2,,0,4802,,012f21c,clean checkout (57db8cf fast-forwarded before reading stages); layout equal to partition run 7; SIGNOFF PASS 29 checks; --release PASS
15_release,2026-12-25,siu_top,make signoff,9.5,0,6.0,,0,5106,,012f21c,layout equal to top run 15; SIGNOFF PASS 30 checks; --release PASS; flat timing, scan shift, targets, reserves pass
15_release,2026-12-25,siu_lane_eco,make signoff,4.4,0,5.2,,0,4839,,012f21c,layout equal to the revised partition's second build; sign-off 348 added 0 moved 0 removed 18 resized (flavour swaps); SIGNOFF PASS 30 checks; --release PASS
15_release,2026-12-25,siu_top_eco,make signoff,10.0,0,5.7,,0,5120,,012f21c,layout equal to run 14's second routed build; sign-off 368 added 0 moved 288 removed 113 resized (flavour swaps); SIGNOFF PASS 31 checks; --release PASS; flat timing and scan shift of the revision pass
16_top_outline,2026-12-26,siu_top,detailed place (failed),,,,,,,,1f82b4c,380.16 x 190.08 um; files north R90 5.4 um below the partitions; DPL-0033 from the placement optimizer taking turned files as upright (15 overlaps 562 misaligned); also at 8.64 um
16_top_outline,2026-12-26,siu_top,global route (candidate),-12.4,-46.6,,0,,,,1f82b4c,files north R90 8.64 um below the partitions without the placement optimizer; 3 slew pins; pick 151.0 ps; drop estimate VDD 75.4 mV (rail on the straps' halo edge) VSS 6.6 mV; ECO 1 probe 361 cells -307.6 ps
16_top_outline,2026-12-26,siu_top,global route (candidate),10.3,0,,0,,,,1f82b4c,files south R270 0.54 um above the core edge; pick 152.8 ps; drop estimate 6.6/6.8 mV; ECO 1 probe 367 cells -537.7 ps hold -81.2 ps (resized gate locked: DPL-0033 until fixed)
16_top_outline,2026-12-26,siu_top,global route,10.3,0,,0,,,,1f82b4c,run 16: files north R90 and rows 1.35 um from macros; wire 431374 um; pick 154.8 ps; drop estimate 7.3/7.1 mV (release 1.0 by the same estimate 11.3/35.6 mV); ECO 1 probe 357 cells -368.4 ps (release 1.0 363 cells -350.4 ps)
16_top_outline,2026-12-26,siu_top,detailed route (stopped),,,,0,4137,,,1f82b4c,run 16: 18218 markers after iteration 0 and 4137 after 5; every one on the turned files' M4 pin edges (min-area patches of neighbouring pins 96 nm apart); stopped
17_top_split_files,2026-12-26,siu_top,global route,0.4,0,,0,,,,669e63a,upright files split: 4 and 3 at the west end and 0 1 2 against the east edge; wire 477882 um; pick 149.5 ps; drop estimate 7.4/7.4 mV; ECO 1 probe 368 cells -298.5 ps hold -6.6 ps
17_top_split_files,2026-12-26,siu_top,route,19.8,0,-7.0,0,0,,32586,669e63a,corner timing after flavour swaps only; FF hold -7.0 ps on register file 3's write inputs
17_top_split_files,2026-12-26,siu_top,routed ECO,19.1,0,1.9,,0,,32610,5868cae,closure with 24 hold delay cells; corner timing func SS +19.1 FF hold +1.9 shift SS +39.5
17_top_split_files,2026-12-26,siu_top,sign-off,19.1,0,1.9,,0,5229,32610,5868cae,SIGNOFF FAIL 27 pass; clocks: slew at TT 105.4 ps on 16 ingress register clock pins (limit 60); goals failed only on the stale outline pending row; die 72261 um2; IR 0.79/0.75%; port skew 31.9 ps; 232.2 mW
18_top_reload,2026-12-26,siu_top,global route,10.2,0,,0,,,,e18158f,first build with the reload mend and clock gate repeaters; drop estimate 17.0/13.7 mV (2.43/1.96%) on rails beside file 3 fed from one end; routed 0 markers; its finish restarted from the floorplan when the grid changed and was stopped
18_top_reload,2026-12-26,siu_top,global route,11.6,0,,0,,,,677818a,extra M5 pairs at the rail ends beside files 3 and 4; drop estimate 6.1/6.1 mV (0.87%); wire 451626 um
18_top_reload,2026-12-26,siu_top,route,11.8,0,-2.8,,0,,,677818a,0 markers; 393537 um of wire
18_top_reload,2026-12-26,siu_top,routed ECO,28.8,0,0.9,,0,,,4d7bab4,flavour swaps only (12 cells); the hold delay cells stopped detailed routing twice on DRT-1231; corner timing func SS +28.8 FF hold +0.9 shift FF hold +5.3
18_top_reload,2026-12-26,siu_top,sign-off,28.8,0,0.9,,0,5192,32497,4d7bab4,SIGNOFF PASS 29 checks; shift SS setup +11.8; clock-pin slew 49.6 ps at TT; port skew 39.0 ps; IR 0.79/0.75%; die 72261 um2; 231.8 mW
19_top_eco_reload,2026-12-26,siu_top_eco,routed ECO,-593.7,-26688.9,2.2,,0,,,d093d6c,ECO 1 on top run 18 (261 added 249 removed; 12 BUFx16f on edited nets of 62-76 loads; 5 hold delay cells): every signal net routed again; 0 markers in 8 iterations; worst path from a drive-1 register with 9 loads into the credit counters
19_top_eco_reload,2026-12-26,siu_top_eco,routed ECO,-211.3,-1337.6,2.1,,0,,,d093d6c,second pass: 666 faster and 6 slower flavour swaps; one slew buffer
19_top_eco_reload,2026-12-26,siu_top_eco,routed ECO,2.0,0,0.8,,0,,,5a43a9e,third pass (gate sizing): 69 resized then 3 buffers and 5 resized; 28 cells legalized (max 1.1 um); sign-off of this layout failed hold FF by 1.9 ps on 2 scan paths (capture clock 7.7 ps later than in the base)
19_top_eco_reload,2026-12-26,siu_top_eco,routed ECO,1.7,0,3.9,,0,,,db9d011,fourth pass: 2 hold delay cells; 0 markers
19_top_eco_reload,2026-12-26,siu_top_eco,sign-off,1.7,0,3.1,,0,5200,32545,db9d011,SIGNOFF PASS 30 checks; 297 added 10 moved 249 removed 511 resized; shift SS +12.8; port skew 37.3 ps; slew 51.1 ps; IR 0.79/0.75%; 232.3 mW; flat-timing-eco func SS -32.4 ps on cfg_round into lane 3
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,routed ECO,5.0,0,1.8,,0,,,686fc80,trial: fifth pass on run 19 (6 threads): 11 BUFx6f at the partition inputs of 4 shared nets (cfg_round to 4 partitions; grd_valid 3; reset 2; test_mode 2); 1437 violations after iteration 0 then 0 after 6 (39.7 min)
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,sign-off,5.0,0,1.9,,0,5201,32556,686fc80,trial layout: 30 checks pass and record fails (eco_cells 318 against run 19's 307); flat timing passes (func SS +4.4 ps; cfg_round into lane 3 +188.4 ps from -32.4)
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,routed ECO,-601.6,-27612.5,-0.2,,0,,,686fc80,first pass on 12 threads: ECO 1 edit and 11 partition input buffers (302 added 249 removed); every signal net routed again; 0 violations (52.8 min of detailed routing)
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,routed ECO,-218.9,-1357.4,-0.6,,0,,,686fc80,second pass: 644 faster and 4 slower flavour swaps; 2 slew buffers
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,routed ECO,0.7,0,-2.3,,0,,,686fc80,third pass (gate sizing): 63 resized (-9.6 ps) then 3 buffers and 4 resized (+4.7 ps on the start's extraction)
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,routed ECO,0.5,0,3.6,,0,,,686fc80,fourth pass: 2 hold delay cells; 0 violations
20_top_eco_partition_inputs,2026-12-27,siu_top_eco,sign-off,0.5,0,2.9,,0,5201,32557,686fc80,SIGNOFF PASS 30 checks (--record); 309 added 10 moved 249 removed 485 resized; shift SS +5.5; port skew 36.2 ps; slew 49.9 ps; IR 0.79/0.75%; 232.3 mW; flat timing passes (func SS +0.5 / FF hold +2.9 ps)
21_release,2026-12-27,siu_lane,make signoff,16.5,0,5.2,,0,4802,36256,4830f49,clean checkout; layout equal to partition run 7; SIGNOFF PASS 29 checks; --release PASS
21_release,2026-12-27,siu_top,make signoff,11.8,0,0.9,,0,5192,32497,4830f49,layout equal to top run 18; SIGNOFF PASS 30 checks; --release PASS; func SS +28.8; flat timing, scan shift, targets, reserves pass
21_release,2026-12-27,siu_lane_eco,make signoff,4.4,0,5.2,,0,4839,36604,4830f49,layout equal to the revised partition's second build; 348 added 0 moved 0 removed 18 resized; SIGNOFF PASS 30 checks; --release PASS
21_release,2026-12-27,siu_top_eco,make signoff,0.5,0,2.9,,0,5201,32557,4830f49,layout equal to run 20; 309 added 10 moved 249 removed 485 resized; SIGNOFF PASS 31 checks; --release PASS; flat timing and scan shift of the revision pass
