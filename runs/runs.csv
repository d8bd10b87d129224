date,time,commit,build,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record,note
2026-12-23,22:16,e65d1ee,development,7_detail_place (failed),341.0,0.0,,,,23925,4892.0,53.6,,slack and area after the scan stitch; stand-in units for the RTL not yet written; a write-buffer macro reached past the die edge and check_placement stopped the stage
2026-12-23,22:53,e65d1ee,development,7_detail_place,58.6,0.0,,,,86747,15833.3,53.9,,first full-size run; flow and most RTL uncommitted
2026-12-23,23:00,e65d1ee,development,7_detail_place,62.3,0.0,,,,86756,15910.5,54.5,,flow and most RTL uncommitted
2026-12-23,23:15,e65d1ee,development,7_detail_place,-14.8,-14.8,,,,87983,16044.8,54.8,,flow and most RTL uncommitted
2026-12-23,23:16,e65d1ee,development,7_detail_place,-14.8,-14.8,,,,87983,16044.8,54.8,,layout stages again on the same netlist; same figures
2026-12-23,23:18,3efeb45,flow,7_detail_place,64.2,0.0,,,,87459,16049.3,54.3,2026-12-23_first_placement.rst,RTL of the working tree; global placement overflow 0.0985
2026-12-23,23:22,3efeb45,clean repeat,7_detail_place,64.2,0.0,,,,87459,16049.3,54.3,2026-12-23_first_placement.rst,same tree from a clean folder with the synthesis stages written; same figures; placed netlist proved equal to the synthesized one; equivalence with the RTL inconclusive after 30 min on the tracker's array of recently sent entry numbers
2026-12-24,01:00,7903a04,clean repeat,7_detail_place,49.6,0.0,,,,92366,17152.8,54.2,,S 264.60 um at 52.9%; global placement overflow 0.0990; placed netlist proved equal to the RTL in 45 s; floorplan check 8 passed
2026-12-24,02:49,bf22a97,CI trial,7_detail_place,49.6,0.0,,,,92366,17152.8,54.2,,fresh clone with the working tree on 4 cores; same figures as the row before; placed netlist equal to the RTL in 62 s; floorplan check 8 passed; 19.0 min for all CI steps
2026-12-24,01:38,e8b4711,development pass,10_final,28.2,0.0,6.5,0,2570,102854,17296.1,56.8,2026-12-24_first_full_pass.rst,RTL of the working tree at 23:17 (before the credit and walk-staleness fixes) on the outline of S 259.20 um; the layout's own timing at SS (setup) and FF (hold); 1285 shorts and 1285 end-of-line spacing faults where notch pins meet the notch's routing blockage; clk_core insertion 261.8 ps and skew 29.3 ps at SS; hold cells 4.42% of cell area after the tree; SLVT 3.7%
2026-12-24,03:31,8817f22,CI on a clean clone,7_detail_place,49.6,0.0,,,,92366,17152.8,54.2,,"all committed files only; 5 steps passed in 784 s (place 142 s, equivalence 59 s, early sign-off 574 s, floorplan 7 s; bench, coverage and mutants beside them)"
2026-12-24,04:41,e8b4711,make signoff,signoff (FAIL),40.0,0.0,5.6,,0,105717,18367.5,56.5,2026-12-24_first_full_pass.rst,"frozen RTL (7903a04) rebuilt from synthesis at 01:44-01:48 by the working tree's flow whose later edits went into e8b4711; S 264.60 um; whole sign-off 02:17-04:41: 25 passed, 6 nothing to judge, structure failed (3 unread inputs, since listed), ir failed (VDD 4.22%), record error (no row); DRC and LVS pass; 2570 router reports against the notch blockage; power 72.9 mW"
2026-12-24,04:51,7e01df4,own checks,final layout,,,,,,105717,18367.5,,2026-12-24_first_full_pass.rst,make own-checks on the final netlist and layout of the sign-off run: 7 passed or not applicable (scan shift 0 wrong bits; hold cells 4.43%; SLVT 3.45%; clk_core 310.3/30.0 ps and clk_fab 315.1/19.2 ps at SS; crossing offset 15.9 ps SS; start utilization 52.93%; no clock-path slew limit)
2026-12-24,06:51,3d8bbf2,notch trial,9_route (failed),22.5,0.0,4.3,,1285,,,,2026-12-24_closure.rst,working tree: square die with notch blockages one track beyond the link pins; 1285 Metal Spacing faults between pins and blockage; the stage then stopped on them
2026-12-24,07:00,3d8bbf2,notch trial,9_route (failed),22.5,0.0,4.3,,0,,,,2026-12-24_closure.rst,working tree: blockage 96 nm beyond the pins over the whole notch edge; 0 router faults but M7 supply straps reached 24 nm into the notch and the stage stopped on them
2026-12-24,07:08,3d8bbf2,notch trial,10_final,38.1,0.0,3.8,,0,106186,18367.6,56.5,2026-12-24_closure.rst,working tree later committed as 6332630 to 860fa4a: blockage 96 nm beyond the pins over their span; 0 router faults; nothing in the notch; 0 limit violators; layout's own timing at SS (setup) and FF (hold)
2026-12-24,07:47,3d8bbf2,sign-off parts on the notch trial,signoff (PARTIAL),,,,,0,106186,18367.6,,2026-12-24_closure.rst,signoff --only placement/macros/routing/grid/power/ir and slack/electrical on the trial layout: all passed but the pending drop row; IR VDD 2.29% and VSS 1.49%; power 73.52 mW; the clocks check was stopped after 70 min to free the machine for the final run
2026-12-24,08:24,860fa4a,clean clone,10_final,38.1,0.0,3.8,,0,106186,18367.6,56.5,,synthesis to GDS in 4 min from an empty build folder; final DEF and synthesized netlist byte-equal to the trial's
2026-12-24,10:12,c22adb4,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 6 steps passed in 763 s (place 141 s, equivalence 65 s, early sign-off 532 s, floorplan 10 s, probes 14 s; bench, coverage and mutants beside them); run beside the final sign-off"
2026-12-24,11:56,ef56fed,make signoff (final),signoff (PASS),45.9,0.0,3.5,,0,106186,18367.6,56.5,2026-12-24_closure.rst,clean clone with empty build folder; SIGNOFF PASS with --record; IR VDD 2.29% VSS 1.49%; router 0; own checks 7 passed
2026-12-24,17:56,2d5cb4e,make signoff (release),signoff (PASS),45.9,0.0,3.5,,0,106186,18367.6,56.5,2026-12-24_release.rst,clean clone with empty build folder; SIGNOFF PASS with --release; record check 19 of 19 against the final run; all figures equal but the simulator time; own checks 7 passed
2026-12-24,18:22,18f008c,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 6 steps passed in 599 s (place 116 s, equivalence 51 s, early sign-off 413 s, floorplan 8 s, probes 11 s; bench, coverage and mutants beside them)"
2026-12-25,01:19,058ea89,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 8 steps passed in 698 s (place 98 s, equivalence 50 s, early sign-off 412 s, floorplan 8 s, probes 14 s, ECO 1 copy 1 s, ECO 1 lock/design/bench 115 s; bench, coverage and mutants of release 1.0 beside them)"
2026-12-25,01:16,fdeccc9,development (ECO 1),eco 13_final,-13.5,-96.4,3.5,,0,107514,18490.2,56.8,2026-12-25_eco1.rst,"ECO 1 on the routed database of release 1.0: 510 changed endpoints; frozen, placement, routing, equiv and rtl pass; setup misses on 19 row_busy and row_owned endpoints; no whole sign-off run"
2026-12-25,02:04,058ea89,signoff --only (ECO 1 bench),bench,,,,,,,,,2026-12-25_eco1.rst,"lock, design, bench, coverage and mutants pass on the patched copy; held GO 1000.0 and late GO_WritePull 999.8 lines per 1000 fabric cycles; 12 runs in 31.3 s"
2026-12-25,02:24,845378a,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 8 steps passed in 734 s (place 108 s, equivalence 47 s, early sign-off 434 s, floorplan 7 s, probes 18 s, ECO 1 copy 1 s, ECO 1 lock/design/bench 118 s)"
2026-12-25,03:27,b5b3e42,development (ECO 1),eco 13_final,21.4,0.0,3.9,,0,107763,18503.2,56.8,2026-12-25_eco1.rst,"second ECO layout, repair in rounds with start cells held and locked: 0 start cells moved, 0 resized; router 0; figures from the router's final stage report"
2026-12-25,05:51,3b63b38,make signoff-eco1-run (ECO 1),signoff (PASS),37.3,0.0,3.5,,0,107763,18503.2,56.8,2026-12-25_eco1.rst,"whole sign-off of signoff/sivash_dcb_eco1.toml with --record, not a release run and not from a clean checkout: SIGNOFF PASS, 30 passed; frozen 2048 added, 471 removed, 0 resized, 0 moved, 5104 nets rerouted; 135 min; memory in use at most 29.3 GB"
2026-12-25,04:19,3fad680,make eco1-own-checks (ECO 1),own checks,,,,,,107763,,,2026-12-25_eco1.rst,"7 of 7 own checks pass on the second ECO layout"
2026-12-25,06:37,4551c3c,make eco1-layout eco1-views (clean clone),eco views,,,,,0,107763,,,2026-12-25_eco1.rst,"clean clone with an empty build folder, 35 min 50 s: release 1.0 DEF byte-equal to its release run; ECO DEF and netlist byte-equal to those of the whole ECO sign-off run; LEF and the ECO's three functional Liberty models byte-equal to the committed ones"
2026-12-25,06:57,4551c3c,signoff --only (both configurations side by side),signoff (early checks),,,,,,,,,2026-12-25_eco1.rst,"memory probe: the early checks of both configurations at once with -j 4 each passed (13 and 14 checks); memory in use at most 38.3 GB of 47 GB"
2026-12-25,07:09,7f02e67,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 8 steps passed in 722 s (place 108 s, equivalence 50 s, early sign-off 419 s, floorplan 10 s, probes 14 s, ECO 1 copy 1 s, ECO 1 lock/design/bench 119 s)"
2026-12-25,12:00,eb7b1a9,make signoff (release run of 1.1; release 1.0),signoff (PASS),45.9,0.0,3.5,,0,106186,18367.6,56.5,2026-12-25_release_1.1.rst,"clean clone with empty build folder, make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3; signoff/sivash_dcb.toml: SIGNOFF PASS, 30 passed, record 19 of 19; all figures equal the release run of 1.0 but the simulator time; own checks 7 passed"
2026-12-25,12:23,eb7b1a9,make signoff (release run of 1.1; ECO 1),signoff (PASS),37.3,0.0,3.5,,0,107763,18503.2,56.8,2026-12-25_release_1.1.rst,"same make call, side by side with release 1.0; signoff/sivash_dcb_eco1.toml: SIGNOFF PASS, 31 passed, record 22 of 22; all figures equal the whole ECO sign-off run of 3b63b38 but the simulator time; frozen 2048 added, 471 removed, 0 resized, 0 moved, 5104 nets rerouted; own checks 7 passed; 4 h 48 min; memory in use at most 35.0 GB"
2026-12-25,12:51,0f77149,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 8 steps passed in 866 s (place 121 s, equivalence 50 s, early sign-off 542 s, floorplan 7 s, probes 14 s, ECO 1 copy 0 s, ECO 1 lock/design/bench 132 s)"
2026-12-25,13:34,547ec96,1.1 layout at 1.2 GHz (before repair),"signoff --only slack,electrical (FAIL)",-18.3,-171.8,3.5,,,107763,18503.2,56.8,2026-12-25_eco2.rst,"signoff/sivash_dcb_1200.toml -D layout=build/eco1/flow with the grade constraints uncommitted; slack FAIL: 34 of 61305 endpoints miss at SS, all clk_core in the tracker and bias walker; electrical pass"
2026-12-25,14:40,0588118,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 10 steps passed in 918 s (place 138 s, equivalence 56 s, early sign-off 545 s, floorplan 9 s, probes 17 s, ECO 1 copy 1 s, ECO 1 lock/design/bench 135 s, grade design 1 s, grade lock/design 15 s)"
2026-12-25,16:31,0588118,ECO 2 (1200 MHz grade),signoff (PASS),17.4,0.0,3.5,,0,107763,18503.2,56.8,2026-12-25_eco2.rst,"make signoff-1200-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4; SIGNOFF PASS, 30 passed, record wrote 20 rows; frozen 0 added, 0 removed, 144 resized (threshold swaps), 0 moved, 0 nets rerouted; 79.1 mW; IR 2.44%/1.59%; 2 h 24 min; memory in use at most 25.6 GB"
2026-12-25,16:57,634d9a0,CI on a clean clone,7_detail_place,,,,,,,,,,".ci/run with an empty HOME: 10 steps passed in 880 s (place 126 s, equivalence 61 s, early sign-off 527 s, floorplan 10 s, probes 12 s, ECO 1 copy 1 s, ECO 1 lock/design/bench 127 s, grade design 1 s, grade lock/design 14 s)"
2026-12-25,18:34,649c0d1,release 1.1 (ECO 1) after the modes moved,"signoff --only slack,electrical,sdc,constrained,exceptions (stopped)",37.3,0.0,3.5,,,107763,18503.2,56.8,2026-12-25_eco2.rst,"signoff/sivash_dcb_eco1.toml with its modes in its own file: slack 36 of 36 and electrical 13 of 13 passed; stopped during the timing audits at SS so that the session could land; sdc, constrained and exceptions not judged"
2026-12-25,23:28,c41aaea,make signoff (release run of 1.2; release 1.1),signoff (PASS),37.3,0.0,3.5,,0,107763,18503.2,56.8,2026-12-25_release_1.2.rst,"clean clone with empty build folder, make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3; signoff/sivash_dcb_eco1.toml: SIGNOFF PASS, 31 passed, record 22 of 22; all figures equal the release run of 1.1 but the simulator time; own checks 7 passed"
2026-12-25,23:37,c41aaea,make signoff (release run of 1.2; 1200 grade),signoff (PASS),17.4,0.0,3.5,,0,107763,18503.2,56.8,2026-12-25_release_1.2.rst,"same make call, side by side with release 1.1; signoff/sivash_dcb_1200.toml: SIGNOFF PASS, 31 passed, record 22 of 22; all figures equal the --record run of 0588118 but the simulator time; frozen 0 added, 0 removed, 144 resized, 0 moved, 0 nets rerouted; own checks 7 passed; 4 h 50 min; memory in use at most 41.5 GB"
2026-12-26,04:57,59d875f,release 1.3 (ECO 3) --record,signoff (OPEN),17.4,0.0,3.5,,0,110335,18815.3,57.4,2026-12-26_eco3.rst,"make signoff-spare-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4; signoff/sivash_dcb_spare.toml: SIGNOFF OPEN, 29 passed, rebuilt open (timing models beyond 1% or 0.5 ps, listed in signoff/pending); frozen 2572 added, 0 removed, 0 resized, 0 moved, 241 nets rerouted (tie nets); 241 clusters, worst distance 18.19 um; own checks 8 passed; memory in use at most 26.1 GB"
2026-12-26,20:31,1d17cd3,release 1.4 (ECO 4) --record,signoff (FAIL),-15.5,,-16.1,,0,141540,22882.9,,2026-12-26_eco4.rst,"make signoff-eco4-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4; signoff/sivash_dcb_eco4.toml: SIGNOFF FAIL, 25 passed; failed slack, electrical, parasitics, power, ir (power and ir did not run: added register names with plain brackets), each added to signoff/pending after the run; frozen 40264 added, 9059 removed, 11960 resized, 64532 moved; 613 spares used; own checks 6 of 8 passed (clock-tree, clock-slew failed); 77 min"
2026-12-26,23:17,b78f09f,release 1.4 (ECO 4) second layout --record,signoff (PASS),28.1,0.0,7.4,,0,143519,23040.8,,2026-12-26_eco4.rst,"make -k signoff-1.4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 on the layout of f588cf8, with the five ECO 4 rows off signoff/pending; signoff/sivash_dcb_eco4.toml: SIGNOFF PASS, 30 passed; frozen 42023 added, 8839 removed, 10485 resized, 64799 moved, 0 changes to ports, pins, pin order, outline and clock tree; 86.1 mW, drop 2.44% VDD and 1.59% VSS; mutants 28 of 30 and 19 of 20; own checks 6 of 8 passed (clock-tree, clock-slew failed); 73 min"
2026-12-26,23:39,31b9a50,release run of 1.4 (clean clone; not ended),signoff (stopped),,,,,,,,,2026-12-26_release_1.4.rst,"make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3 in a clean clone beside the checkout with an empty build folder; every check that ended passed (the last, mutants, at 5401 s); stopped in the shift-mode timing audit at SS before its verdict; layouts of 1.0 and ECO 1 to ECO 4 equal the checkout's byte for byte; own checks 6 of 8 passed (clock-tree, clock-slew failed)"
2026-12-27,08:17,9a34e71,release 1.4 (ECO 4) third layout --record,signoff (FAIL),-22.3,-45.3,-7.1,,0,180128,29331.5,77.4,2026-12-27_eco4_third.rst,"make -k signoff-eco4-run ECO4_BUILD=build/eco4n SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 on the layout of 5bcde04 with the timing models of 9a34e71; signoff/sivash_dcb_eco4.toml: SIGNOFF FAIL, 28 passed; failed slack (setup -22.3 ps SS into u_rd_buf.line_same, hold -7.1 ps FF on 3 scan hops) and electrical (8 SE pins at 344 ps against 320 ps); frozen 79271 added, 9478 removed, 10017 resized, 64389 moved, 0 changes to ports, pins, pin order, outline and clock tree; 94.0 mW, drop 2.44% VDD and 1.59% VSS; mutants 28 of 30 and 20 of 20; own checks 6 of 8 passed (clock-slew, spare-coverage failed; clock-tree passed); 84 min"
2026-12-27,11:25,0b627f4,release run of 1.4 (clean clone; ended by the out-of-memory handler),signoff (stopped),,,,,,,,,2026-12-27_eco4_third.rst,"make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3 in a clean clone beside the checkout with an empty build folder, from 10:28; layouts of 1.0 and ECO 1 to ECO 4 built in about 70 min; lock, rebuilt, size, structure, design, placement, grid, frozen and crossings passed; its sign-off process (17.3 GB) was ended by the out-of-memory handler at about 11:25 while the record run shared the machine; no verdict"
2026-12-27,13:55,cbd7f7f,release 1.4 (ECO 4) third layout repaired after routing --record,signoff (FAIL),-14.1,-15.2,3.1,,0,180324,29344.5,77.4,2026-12-27_eco4_third.rst,"make -k signoff-eco4-run ECO4_BUILD=build/eco4n ECO4_SIGNOFF_OUT=build/signoff-eco4n SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 on the layout of cbd7f7f with the timing models of f53b47e and the pending rows of 0b627f4; signoff/sivash_dcb_eco4.toml: SIGNOFF FAIL; slack open (setup -14.1 ps SS into u_rd_buf.line_same, 3 endpoints; hold met), gatesim failed (12 of 24: power-up handshakes taken by the bench from seed3, mended by the bench of 968aa8d, whose gatesim alone passed 24 of 24); electrical passed; mutants 28 of 30 and 20 of 20; 94.0 mW, drop 2.44% VDD and 1.59% VSS; frozen 79467 added, 9478 removed, 10255 resized, 64389 moved, 0 changes to ports, pins, pin order, outline and clock tree; own checks 7 of 8 passed (clock-slew failed); 190 min"
2026-12-27,18:13,7ea126b,release run of 1.4 (clean clone),signoff (FAIL),-14.1,-15.2,3.1,,0,180324,29344.5,77.4,2026-12-27_release_1.4.rst,"make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3 in a clean clone beside the checkout with an empty build folder, from 14:33; layouts of 1.0 and ECO 1 to ECO 4 equal the checkout's byte for byte; signoff/sivash_dcb_eco4.toml --release: SIGNOFF FAIL, 30 passed; failed slack (setup -14.1 ps SS into u_rd_buf.line_same, 3 endpoints, pending; hold +3.1 ps FF); gatesim 24 of 24; mutants 28 of 30 and 20 of 20; 94.0 mW, drop 2.44% VDD and 1.59% VSS; frozen 0 changes to ports, pins, pin order, outline and clock tree; record 24 of 24 figures within tolerance; own checks 7 of 8 passed (clock-slew failed); 220 min"
2026-12-28,09:07,5189bc2,release 1.4 (ECO 4) slew-repaired layout --record,signoff (OPEN),-14.0,-15.1,3.1,,0,180324,29345.2,77.4,2026-12-28_eco4_slew.rst,"signoff run signoff/sivash_dcb_eco4.toml -j 3 --out build/signoff-eco4 -D repair=build/eco4 --record on the layout of eacab84 with the timing models of 5189bc2, from 05:19; SIGNOFF OPEN, 29 passed; slack open (setup -14.0 ps SS into u_rd_buf.line_same, 3 endpoints, pending; hold +3.1 ps FF); electrical, frozen, rebuilt, drc, lvs, equiv passed; gatesim 24 of 24; mutants passed; 94.1 mW, drop 2.44% VDD and 1.59% VSS; own checks 8 of 8 passed (clock-slew: 57.6 ps clk_core, 53.6 ps clk_fab at SS); 228 min"
2026-12-28,16:27,dfab6e5,release 1.4 (ECO 4) fourth layout,10_final,-11.3,,6.2,,0,181430,29448.6,77.6,2026-12-28_eco4_compare.rst,"make -j3 eco4-layout from the routed database of release 1.3 with the line stage and the two-cycle compare (71d6d57); flow figures at SS and FF; worst setup on the clock-gate enables of slot 83, none on the compare; clock-slew own check 61.9 ps at SS (one clk_core pin); sign-off not read"
