run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,utilization %,cells
synth-01,2026-12-20,uncommitted,synthesis (ANTENNAS=4),-29 (estimate),,,,,5408.8,,35606
synth-01-a3,2026-12-20,uncommitted,synthesis (ANTENNAS=3),-27 (estimate),,,,,5369.5,,35111
place-01,2026-12-20,uncommitted,detailed placement,37.5,0.0,-7.4 (ideal clocks),not reported,not routed,6516.0,54.9,36796
place-02,2026-12-20,uncommitted,detailed placement,17.2,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6537.7,54.9,not counted
place-03,2026-12-20,uncommitted,detailed placement,39.8,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6533.8,54.9,37320
place-04,2026-12-20,uncommitted,detailed placement,39.9,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6534.4,54.9,37326
place-05,2026-12-20,a980923 + uncommitted flow,detailed placement,39.9,0.0,-7.3 (ideal clocks),not read,not routed,6534.4,54.9,37553
cts-01,2026-12-20,a980923 + uncommitted flow,clock tree and repair,21.2,0.0,9.6 (FF),not routed,not routed,6895.4,55.7,41754
route-01,2026-12-20,a980923 + uncommitted flow,detailed route and extraction,26.8,0.0,7.7 (FF),0,0,7004.4,55.9,43647
signoff-01,2026-12-20,a980923 + uncommitted flow,whole sign-off (FAIL),31.8,0.0,7.9 (FF),0,0,7005.0,55.9,43647
place-06,2026-12-20,a980923 + uncommitted flow,detailed placement,39.8,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6533.4,54.9,37546
cts-02,2026-12-20,a980923 + uncommitted flow,clock tree and repair,10.1,0.0,9.5 (FF),not routed,not routed,6889.4,55.7,41766
route-02,2026-12-20,a980923 + uncommitted flow,detailed route and extraction,24.1,0.0,6.8 (FF),0,0,7008.4,55.9,43845
signoff-02,2026-12-20,a980923 + uncommitted flow,"sign-off, logic, timing, layout and decks (FAIL)",27.5,0.0,7.3 (FF),0,0,7009.1,55.9,43845
place-07,2026-12-20,888b7d1 + uncommitted flow,detailed placement,30.6,0.0,-7.5 (ideal clocks),1 track on 1 edge,not routed,6549.4,55.0,37524
cts-03,2026-12-20,888b7d1 + uncommitted flow,clock tree and repair,0.6,0.0,9.5 (FF),not routed,not routed,6951.4,55.8,42257
route-03,2026-12-20,888b7d1 + uncommitted flow,detailed route and extraction,28.0,0.0,7.3 (FF),0,0,7085.4,56.1,44361
signoff-03,2026-12-20,888b7d1 + uncommitted flow,"sign-off, logic, timing, layout and decks (PARTIAL, all passed)",35.4,0.0,7.4 (FF),0,0,7085.3,56.1,44361
netlist-01,2026-12-20,a980923,"scan shift, reset from X and idle power on the routed netlist",,,,,,,,
ir-01,2026-12-20,68bbbc4 + uncommitted RTL and flow,"sign-off, power, ir, grid, routing and drc (PARTIAL, all passed)",28.8,0.0,8.9 (FF),0,0,7084.2,56.1,44760
route-04,2026-12-20,ced2cd4 + uncommitted flow,"detailed route (FAIL, 188 violations on M4 at u_dl256, stopped at extraction)",not read,not read,not read,0,188,not counted,not counted,not counted
ir-02,2026-12-20,d9d69e8 + uncommitted flow,"sign-off, power, ir, grid, routing and drc (PARTIAL, all passed)",33.9,0.0,8.3 (FF),0,0,7054.7,56.0,44182
signoff-04,2026-12-20,d9d69e8 + uncommitted flow,"sign-off, logic, timing, layout and decks (FAIL: rtl)",42.2,0.0,8.0 (FF),0,0,7054.7,56.0,44182
signoff-05,2026-12-20,0a992a5,"whole sign-off (FAIL: crossings entry, record open)",35.3,0.0,7.9 (FF),0,0,7251.8,56.0,44831
signoff-06,2026-12-20,1c02cea,"whole sign-off with --record (FAIL: stale record row only)",35.3,0.0,7.9 (FF),0,0,7251.8,56.0,44831
signoff-07,2026-12-20,f781c1a,"whole sign-off (PASS)",35.3,0.0,7.9 (FF),0,0,7251.8,56.0,44831
signoff-08,2026-12-20,9a2599c,"make signoff from a fresh clone (PASS)",35.3,0.0,7.9 (FF),0,0,7251.8,56.0,44831
signoff-09,2026-12-20,3bc4ea6,"make signoff after the schedule and reset fixes (FAIL: record only)",33.9,0.0,5.2 (FF),0,0,7991.6,56.2,49599
signoff-10,2026-12-20,fbedcdf,"whole sign-off with --record on the signoff-09 layout (PASS)",33.9,0.0,5.2 (FF),0,0,7991.6,56.2,49599
signoff-11,2026-12-20,7f95a92,"make signoff from a fresh clone (PASS)",33.9,0.0,5.2 (FF),0,0,7991.6,56.2,49599
place-08,2026-12-21,dc42d81,detailed placement,42.3,0.0,-10.2 (ideal clocks),1 track on 1 edge,not routed,7090.0,55.0,38831
route-05,2026-12-21,dc42d81,detailed route and sign-off timing group,37.1,0.0,8.5 (FF),0,0,7753.0,56.3,47225
route-06,2026-12-21,243334a,detailed route and sign-off timing group,27.8,0.0,6.5 (FF),0,0,7634.0,56.0,45718
route-07,2026-12-21,18c3473 + uncommitted flow,"detailed route and sign-off timing group, routed hold margin 8 ps",38.5,0.0,6.2 (FF),0,0,7687.0,56.1,46212
route-08,2026-12-21,18c3473,detailed route and sign-off timing group,37.7,0.0,6.9 (FF),0,0,7686.0,56.1,46199
signoff-12,2026-12-21,4efbcf5,whole sign-off with --record (FAIL: faults only; fixed at 5cebc2a),37.7,0.0,6.9 (FF),0,0,7440.8,56.07,46417
synth-02-a3,2026-12-21,8dc4a09,synthesis (ANTENNAS=3),-24 (estimate),,,,,6461.0,,41015
synth-02,2026-12-21,8dc4a09,synthesis (ANTENNAS=4),-25 (estimate),,,,,5968.0,,37775
synth-02-a5,2026-12-21,8dc4a09,synthesis (ANTENNAS=5),-27 (estimate),,,,,6048.3,,38178
signoff-13,2026-12-21,ab236f9,make signoff from a fresh clone: SIGNOFF PASS and every own check,37.7,0.0,6.9 (FF),0,0,7440.8,56.07,46417
release-1.0,2026-12-21,ab236f9,signoff run --release on the build of signoff-13: SIGNOFF PASS,37.7,0.0,6.9 (FF),0,0,7440.8,56.07,46417
eco-01-1,2026-12-21,uncommitted,ECO of release 1.1 with gates of the layout reused by name: equiv failed on all 7 changed registers,,,,0,0 (router),,,
eco-01-2,2026-12-21,uncommitted,ECO of release 1.1 with whole cones: electrical failed on the port buffer of core_rst_n,37.7,0.0,6.9 (FF),0,0 (router),7455.2,56.10,46576
eco-01,2026-12-21,9c6931e,ECO of release 1.1 to the final stage: signoff so-eco-3 passed every check it ran,37.7,0.0,6.9 (FF),0,0 (router; deck not run),7455.2,56.10,46576
eco-02,2026-12-21,4d92ec0,ECO of release 1.1 with the final patch (reserve armed after 7 waits): 204 cells added and 49 swept; judged by signoff-14,37.7,0.0,6.9 (FF),0,0 (router),7454.5,56.10,46572
signoff-14,2026-12-21,02d3dab,signoff run --record on the ECO layout of release 1.1: SIGNOFF PASS and every own check,37.7,0.0,6.9 (FF),0,0,7454.5,56.10,46572
release-1.1,2026-12-21,b3d17f6,signoff run --release with the ECO configuration on the build of signoff-14: SIGNOFF PASS,37.7,0.0,6.9 (FF),0,0,7454.5,56.10,46572
signoff-16,2026-12-21,35808b8,make signoff from a fresh clone: SIGNOFF PASS for dssm and dssm_nr_trickle and every own check,37.7,0.0,6.9 (FF),0,0,7454.5,56.10,46572
synth-03-a5,2026-12-21,9b7222d,"synthesis of dssm_a5 (release 1.1 RTL with the egress change, ANTENNAS=5; 51,000 placed cells planned)",-24 (estimate),,,,,6044.1,,38157
a5-place-01-band20,2026-12-21,3d46f3f,"floorplan of dssm_a5, stopped: channel 16.29 um with the 20 um band",,,,,,,,
a5-place-01,2026-12-21,1517770,detailed placement of dssm_a5 (2048x39 bands 4.05 um),59.3,0.0,-7.4 (ideal clocks),0 (1 track before the last extra iteration),not routed,7234.0,54.7,39283
a5-route-01,2026-12-21,1517770,"detailed route of dssm_a5, views, sign-off timing and layout groups (14 passed)",45.7,0.0,5.4 (FF),0,0,7781.0,55.7,46626
signoff-17,2026-12-21,c5fde99,signoff run --record on the layout of dssm_a5: SIGNOFF PASS and every own check,17.8,0.0,6.4 (FF),0,0,7483.3,55.64,46528
release-1.2,2026-12-21,eada0a6,signoff run --release with dssm_a5.toml on the build of signoff-17: SIGNOFF PASS,17.8,0.0,6.4 (FF),0,0,7483.3,55.64,46528
signoff-18,2026-12-21,ea468de,make signoff from a fresh clone: SIGNOFF PASS for dssm and dssm_nr_trickle; dssm_a5 failed only its planted faults (make variables leaked into the fault runs); after 7b94650 make a5-signoff in the same clone: SIGNOFF PASS and every own check,17.8,0.0,6.4 (FF),0,0,7483.3,55.64,46528
signoff-19,2026-12-21,63533b5,make signoff from a fresh clone in one run: SIGNOFF PASS for dssm, dssm_nr_trickle and dssm_a5 with every own check (117 min),17.8,0.0,6.4 (FF),0,0,7483.3,55.64,46528
ci-01,2026-12-21,5515284,".ci/run on clean clones, alone: 26 min 6 s serially at 8 threads (63533b5), 12 min 54 s three parts at a time at 5 threads",,,,,,,,
power-01,2026-12-21,b3d17f6,"power check of release-1.1 grouped by unit and kind: 48.664 mW (23.013 mW in cells), project estimate with the check's SPEF 48.536 mW",,,,,,,,
lp-rtl-01,2026-12-21,c8aff5d,"release 1.3 RTL: bench, coverage 99.2/98.7%, mutants 30/30 and 18/20, register changes with reasons, advance count as the table",,,,,,,,37414
lp-route-01,2026-12-22,c8aff5d,"five layouts of release 1.3; layout 5: 45.477 mW, drop-in misses 263 of 878 arcs at SS and 191 at FF",53.1,0.0,12.2 (FF),0,0,7555.4,56.0,44768
signoff-20,2026-12-22,c8aff5d,"signoff run --record on release 1.3: SIGNOFF FAIL (equiv, constrained, faults), own checks: SDC check and drop-in comparison fail",53.1,0.0,12.2 (FF),0,0,7555.4,56.0,44768
ci-02,2026-12-22,e1e546b,".ci/run on a clean clone with an empty HOME, alone, three parts at a time at 5 threads: passed in 10 min 41 s, release 1.3's CI checks included",,,,,,,,
signoff-21,2026-12-22,ab8b79d,"signoff run on release 1.3 rebuilt: SIGNOFF OPEN (equiv, constrained and one fault on signoff/pending), 29 checks passed",53.1,0.0,12.2 (FF),0,0,7555.4,56.0,44768
ci-03,2026-12-22,e6c4457,".ci/run on a clean clone with an empty HOME, alone, three parts at a time at 5 threads: passed in 10 min 40 s, the owner-flag check of release 1.3 included",,,,,,,,
lp-route-02,2026-12-22,649bb83,"layouts 6 to 12 of release 1.3; layout 12: 45.463 mW, drop-in misses 159 of 878 arcs at SS and 99 at FF",53.1,0.0,12.2 (FF),0,0,,56,
ci-04,2026-12-22,5e37888,".ci/run on a clean clone with an empty HOME, three parts at a time at 5 threads, beside make signoff at 8 threads: passed in 11 min 55 s",,,,,,,,
signoff-23,2026-12-22,5e37888,"make signoff from a clean clone (119 min): SIGNOFF PASS for dssm, dssm_nr_trickle and dssm_a5 with every own check, releases 1.0 to 1.2 rebuilt byte for byte; dssm_lp at layout 9 SIGNOFF OPEN, its drop-in comparison (208/111) and SDC check fail",53.1,0.0,12.2 (FF),0,0,7562.3,56,44898
signoff-24,2026-12-22,80bac9b,"make lp-signoff on layout 12: SIGNOFF OPEN (equiv, constrained and one fault on signoff/pending), 29 checks passed; drop-in comparison (159/99) and SDC check at SS setup fail",53.1,0.0,12.2 (FF),0,0,7563.8,56,44899
ci-05,2026-12-22,5436cf1,".ci/run on a clean clone with an empty HOME, alone, three parts at a time at 5 threads: passed in 10 min 18 s",,,,,,,,
r14-01,2026-12-22,6c72017,"release 1.4 RTL repairs and bench runs nr_pause and section_order: pass at three to five antennas and on dssm_a5, fail on release 1.1 (make r14-v1.1); nr_late expectations follow the repaired deadline",,,,,,,,
r14-route-01,2026-12-22,77e4746,"release 1.4 layouts of dssm and dssm_a5, second of each in its predecessor's core and pins (LEF equal); release 1.1's ECO rebuilt with the register sweep; SDC check moved to the router's timer",47.6,0.0,7.5 (FF),0,0,7421.6,56,45991
signoff-25,2026-12-22,ac2fc9d,"signoff run signoff/dssm_r14.toml --record: SIGNOFF FAIL, only rebuilt (its patterns matched the derivative's views in views/1.4)",51.8,0.0,7.1 (FF),0,0,7421.6,56,45991
signoff-26,2026-12-22,4f765eb,"signoff run signoff/dssm_r14.toml: SIGNOFF PASS dssm_r14, 32 passed, every own check passing (65 min)",51.8,0.0,7.1 (FF),0,0,7421.6,56,45991
signoff-27,2026-12-22,30ca2c6,"signoff run signoff/dssm_a5.toml --record on release 1.4's layout: SIGNOFF PASS dssm_a5, 30 passed, every own check passing (78 min beside ci-06)",40.9,0.0,9.8 (FF),0,0,7594.8,56,47996
ci-06,2026-12-22,30ca2c6,".ci/run on a clean clone with an empty HOME, two parts at a time at 3 threads, beside signoff-27 at 8 threads: passed in 77 min 57 s",,,,,,,,
lp-retry-01,2026-12-23,21b0f89,"release 1.3 rebuilt (views equal to views/1.3); --only equiv,constrained: both tool rows still fail with sign-off command 1.6d; SDC check passes; --only faults: 7 of 7 faults caught, stale pending row removed; register comparison passes",,,,,,,,
release-1.4 (first),2026-12-23,edd3d96,"signoff run signoff/dssm_r14.toml --release on the build of signoff-26: SIGNOFF FAIL, only faults (two clean runs rebuilt the abstract in copies without the databases; fixed in a187b85)",51.8,0.0,7.1 (FF),0,0,7421.6,56,45991
release-1.4,2026-12-23,aa1a073,"signoff run signoff/dssm_r14.toml --release on the build of signoff-26: SIGNOFF PASS dssm_r14, 32 passed (56 min)",51.8,0.0,7.1 (FF),0,0,7421.6,56,45991
release-1.4 (dssm_a5),2026-12-23,6c5e0ca,"signoff run signoff/dssm_a5.toml --release on the build of signoff-27: SIGNOFF PASS dssm_a5, 31 passed (71 min beside ci-07)",40.9,0.0,9.8 (FF),0,0,7594.8,56,47996
ci-07,2026-12-23,6c5e0ca,".ci/run on a clean clone with an empty HOME, two parts at a time at 3 threads, beside the release runs at 8 threads: passed in 73 min 0 s",,,,,,,,
signoff-28,2026-12-23,db2d6d3,"signoff run signoff/dssm_lp.toml (release 1.3, layout 12 rebuilt): SIGNOFF FAIL, faults (views built before the digest rule; rerun --only faults at 2b86b6a after make lp-views: 7 of 7 pass), equiv and constrained open under their tool rows, 29 passed (59 min)",53.1,0.0,12.2 (FF),0,0,7563.8,56,44899
