run,record,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01,01_first_synthesis.rst,synthesis,,,,,,9227.8,67035
02,02_global_placement_runtime.rst,global placement (stopped after 13 min),,,,0.634,,,67250
03,03_legalization.rst,legalization failed (52 cells unplaced; development netlist),,,,,,,49410
03,03_legalization.rst,placement check failed (227 taps in partial blockage),,,,,,,65803
04,04_scan_port_constraints.rst,placed; check_setup failed (16 unconstrained endpoints),-311.7,-255138,11.2,,,20435,
05,05_placed_timing.rst,placed; signoff --early,-410.4,-186668,11.8,0.099,,20538,66887
06,05_placed_timing.rst,placed; scan inputs buffered; signoff --early,-385.7,-220434,11.0,0.100,,20621,67544
07,07_clock_tree_and_route.rst,clock trees and hold repair; global route stopped on overflow,-338.4,-210270,-30.3,,,21619,76289
08,08_placed_timing_retimed.rst,placed; signoff --early,-53.0,-15957,11.1,0.099,,20607,66067
09,09_placed_timing_tracker.rst,placed; signoff --early,-4.7,-4.7,11.1,0.0997,,20648,66752
10,10_global_route_overflow.rst,clock trees; global route stopped (overflow; trunk rule dropped net by net),0.5,0,2.6,,,,66115
11,10_global_route_overflow.rst,clock trees; probe global routes (418 overflow at a 0.25 adjustment and none at 0.10),7.9,0,5.7,418,,,66370
12,12_first_detailed_route.rst,detailed route stopped (155 violations after 18 iterations),-28.3,-41.4,2.9,0,155,20733,68287
13,13_routed_database.rst,routed; fill; GDS; whole signoff run (0 router violations),-51.5,-171.9,-38.1,0,285,21702,78050
14,14_keepdc_synthesis.rst,global route (keepdc synthesis; rtl check passes at placement),-39.0,-356.7,-19.4,0,,21980,
15,15_eco_route_cause.rst,ECO detailed route on a copy of run 13 with one resized cell (stopped at 10% of the first iteration with 0 violations),,,,,,,
16,17_routed_clock_balance.rst,global route (lost at detailed route when its machine was replaced),-36.2,-592,-4.6,0,,,67114
17,17_routed_clock_balance.rst,final stage and whole signoff run; timing ECO stopped in its incremental route (DRT-1231),-40.1,-87.1,-51.6,0,0,12059.8,78531
18,18_timing_eco.rst,timing ECO routed again from guides (0 violations) and whole signoff run,-38.7,-48.0,-47.6,0,0,12139.8,79384
19,18_timing_eco.rst,timing ECO with SDC read on extracted wires and stem delay cells resized; SIGNOFF PASS,9.2,0.0,3.4,0,0,12303.2,80986
20,20_write_queue_eco.rst,write-queue ECO on run 19 (619 cells added); whole-block route stalled near 1350 violations and stopped,,,,,,,
21,21_clean_signoff.rst,make signoff from a clean checkout of 0c3ea75 (4 h 39 min); SIGNOFF PASS; check-targets fails utilization at the floorplan,16.9,0.0,8.4,0,0,12830,86147
22,20_write_queue_eco.rst,write-queue ECO replayed to global route with seeds spread over the kept area (664 cells added; no new cell abutting),,,,,,,
23,23_write_queue_eco_routed.rst,write-queue ECO on run 21 (663 cells added) routed with 0 violations; setup -27.9 ps at SS on new paths and 274 slew misses; not signed off,-27.9,-239.6,8.0,0,0,,
24,24_clean_rebuild.rst,make signoff from a clean checkout of e5e8100 (3 h 33 min); SIGNOFF PASS with run 21's figures; check-targets fails utilization at the floorplan,16.9,0.0,8.4,0,0,12830,86147
25,25_write_queue_eco_margins.rst,write-queue ECO on run 24 with repair margins (798 cells added); routed 0 violations; setup -57.3 ps at SS then -32.3 ps after 20 SLVT swaps; not signed off,-32.3,-137.7,8.0,0,0,,
26,26_clean_rebuild_drift.rst,make signoff from a clean checkout of f9b9f62 (4 h 1 min); routes drifted from run 24; SIGNOFF FAIL on 2 slew pins (338 ps against 320 ps); check-targets fails utilization,13.8,0.0,6.4,0,0,12825.5,
27,27_write_queue_eco_connections.rst,write-queue ECO on run 26 placed among its connections and repaired again at global route (754 cells added); routed 0 violations; setup +2.2 ps at SS; sign-off passes all but record; clk skew 60.2 ps over 60,2.2,0.0,5.6,0,0,12901.3,86750
28,28_routed_swaps.rst,SLVT swap session after the timing ECO's route on run 26's 7_eco then make signoff; SIGNOFF PASS (28 checks); worst slew 298 ps and clk skew 53.5 ps at SS; check-targets fails utilization,13.6,0.0,6.0,0,0,12826,86102
28e,28_routed_swaps.rst,write-queue ECO on run 28's frozen database in the same make signoff (754 cells added; 0 moved); routed 0 violations; one clk leaf buffer swapped to SLVT (skew 60.2 to 52.1 ps); SIGNOFF PASS sakai_pbm_eco (29 checks),3.8,0.0,5.6,0,0,12901.3,86750
29,29_clean_release.rst,make signoff from a clean checkout of d9ea497 on an empty build/ (6 h 17 min with the ECO and views); routes repeat run 21; three clk leaf buffers swapped to SLVT (skew 57.6 to 55.0 ps); SIGNOFF PASS (28 checks); check-targets fails utilization,16.9,0.0,8.2,0,0,12830,86147
29e,29_clean_release.rst,write-queue ECO on run 29's frozen database in the same make signoff (771 cells added; 0 moved); routed 0 violations; two clk leaf buffers and five cells swapped to SLVT; SIGNOFF PASS sakai_pbm_eco (29 checks),6.5,0.0,7.7,0,0,12907.8,86812
30,30_clean_signoff.rst,make signoff from a clean checkout of 668b86b on an empty build/ (5 h 44 min with the ECO and views; exit 0); placement mirroring took run 26's route and run 28's swaps (one cell and one clk leaf buffer to SLVT); SIGNOFF PASS (28 checks); check-targets passes (starting utilization 55.93% at RTL freeze),13.6,0.0,6.0,0,0,12825.5,86102
30e,30_clean_signoff.rst,write-queue ECO on run 30's frozen database in the same make signoff (754 cells added; 0 moved; run 28's ECO repeated); routed 0 violations; one clk leaf buffer swapped to SLVT (skew 60.2 to 52.1 ps); SIGNOFF PASS sakai_pbm_eco (29 checks),3.8,0.0,5.6,0,0,12901.3,86750
31,31_scan_order.rst,make signoff of d485e53 in a second checkout (development run; first start stopped at the clock trees on repair_design after the new stitch); scan chains ordered along the clock trees (14163 of 15427 hops within one leaf); hold cells 2071 (run 30: 12591); SIGNOFF PASS (28 checks); project checks pass,14.4,0.0,10.4,0,0,11740.5,75518
32,32_clean_signoff.rst,make signoff from a clean checkout of fdc1744 on an empty build/ (frozen part 1 h 52 min); frozen database byte for byte run 31's; hold cells 2071; SIGNOFF PASS (28 checks); project checks pass,14.4,0.0,10.4,0,0,11740.5,75518
32e,32_clean_signoff.rst,write-queue ECO on run 32's frozen database in the same make signoff (789 cells added; 0 moved); routed 0 violations; no swaps; SIGNOFF PASS sakai_pbm_eco (29 checks); make signoff 3 h 2 min 56 s with exit 0,10.3,0.0,11.3,0,0,11819.7,76201
33,33_mended_rtl.rst,make signoff of 7681800 (mended RTL) on an empty build/; stopped in the timing ECO's swap session when the snapshot sweep failed on that RTL; flow figures only (timing ECO -0.2 ps setup at SS before its swaps); nothing signed off,,,,0,,,67731
34,34_clean_signoff.rst,make signoff from a clean checkout of 9a35ff0 (mended RTL) on an empty build/ (frozen part 2 h 21 min); hold cells 2035; SIGNOFF PASS (28 checks); check-clock-trees fails (clk skew 67.0 ps at SS against 60 ps),2.9,0.0,11.3,0,0,11741.7,75598
34e,34_clean_signoff.rst,write-queue ECO on run 34's frozen database; stopped in the repair on the global route (RSZ-0074); three changes of the stage stopped with EST-0104 and were not kept; make signoff exit 2,,,,,,,
35,35_write_queue_eco.rst,write-queue ECO on run 34's frozen database with the stage of 45b89fe (full global route before its repair); 763 cells added 101 removed 0 moved; routed 0 violations in 17 passes; SIGNOFF PASS sakai_pbm_eco (29 checks) after make eco-except; views checked; check-clock-trees fails (clk skew 66.4 ps at SS),9.8,0.0,11.5,0,0,11818.9,76260
36,36_tree_swaps.rst,make signoff of f8b6645 (routed swaps up a late gated branch) from the timing ECO on run 34's stages; 15 clock cells swapped; clk skew 56.4 ps at SS; check-clock-trees passes; SIGNOFF PASS (28 checks); release bars pass (29),2.9,0.0,11.3,0,0,11741.7,75598
36e,36_tree_swaps.rst,write-queue ECO on run 36's frozen database (763 cells added 101 removed 0 moved); routed 0 violations in 17 passes; clk skew 55.8 ps at SS; SIGNOFF PASS sakai_pbm_eco (29 checks) when run alone,9.8,0.0,11.5,0,0,11818.9,76260
37,37_cts_setup_repair.rst,clock-tree stage on run 34's placement and clock-tree and global-route stages on a rebuild of 956f8d1 with setup repaired again after the hold repair (margin 15 ps); clock trees +13.8 ps at SS on run 34's placement (run 34: -43.0) and +16.4 ps on the rebuild; global route -6.5 ps (before the second repair -40.5); not routed in detail,-6.5,-47.2,3.5,0,,,
38,38_clean_signoff.rst,make signoff of 949db8c (both second mends) from an empty build/; clock trees +16.3 ps at SS; routed 0 violations; SIGNOFF FAIL (27 passed; crossings: snapshot_reset_echo unlisted); check-clock-trees fails (clk skew 74.5 ps at SS and 72.3 ps at FF),4.8,0.0,12.5,0,0,11776.7,75988
38e,38_clean_signoff.rst,write-queue ECO on run 38's frozen database (695 cells added 104 removed 0 moved); routed 0 violations in 17 passes; SIGNOFF FAIL sakai_pbm_eco (28 passed; crossings as 38); check-clock-trees fails (72.8 ps at SS); views checked,9.4,0.0,12.6,0,0,11846.7,76579
38t,38_clean_signoff.rst,timing ECO stage of 70efe3a (leaf balance in three rounds) on a copy of run 38's stages up to 6_final; flow figures only; clk skew 57.4 ps at SS and 58.2 ps at FF; check-clock-trees passes; signoff run without --record: 28 passed and record failed (excepted endpoints 342 against release 1.2's 338),6.5,0.0,6.9,0,0,11793.5,76152
39,39_clean_signoff.rst,make signoff of 597f2d9 (both second mends; crossing listed; leaf balance in three rounds) from an empty build/; routed 0 violations; SIGNOFF PASS sakai_pbm (28 checks); check-clock-trees passes (clk skew 54.8 ps at SS and 59.1 ps at FF); every project check passes,16.9,0.0,7.9,0,0,11789.7,76127
39e,39_clean_signoff.rst,write-queue ECO on run 39's frozen database (644 cells added 104 removed 0 moved); routed 0 violations in 14 passes; SIGNOFF PASS sakai_pbm_eco (29 checks); check-clock-trees passes (53.1 ps at SS and 59.5 ps at FF); views checked,7.2,0.0,7.7,0,0,11854.0,76667
40g,,clock-tree and global-route stages of 571b49b (pair hold of the tracker) in a development build; 67758 cells synthesized; clock trees +12.5 ps at SS; global route ended at +12.0 ps at SS and -2.3 ps of hold at FF (one endpoint; the timing ECO repairs hold on the routed block); no overflow; not routed in detail,12.0,0.0,-2.3,0,,,67758
40,40_clean_signoff.rst,make signoff of 1b25361 (pair hold) from an empty build/; routed 0 violations; SIGNOFF FAIL sakai_pbm (25 passed; ir 2.02% on VDD at an unconnected rail under the descriptor macro; setup -45.2 ps m_axi_wready to w_fire through three hold cells; slew 339.6 ps at FF on the scan enable net); clk skew 57.1 ps at SS and 52.4 ps at FF; stopped in the write-queue ECO,-45.2,-45.2,12.6,0,0,11790.9,76093
41,41_clean_signoff.rst,make signoff of a3be04e (row cut clear of the macros' strap gap; wire split; long-net hold round) from an empty build/; routed 0 violations; SIGNOFF PASS sakai_pbm (28 checks); every project check passes (clk skew 55.8 ps at SS and 59.4 ps at FF); IR 1.080% on VDD,3.5,0.0,12.1,0,0,11785.2,76037
41e,41_clean_signoff.rst,write-queue ECO on run 41's frozen database (493 cells added 35 removed 0 moved); routed 0 violations in 20 passes; SIGNOFF FAIL sakai_pbm_eco (28 passed; electrical: eco_wq_093354/B at 327.2 ps against 320 ps at SS); check-clock-trees passes (55.2 ps at SS and 58.8 ps at FF),2.0,0.0,11.3,0,0,11841.7,76495
42,42_clean_signoff.rst,make signoff of e4f638c (formation mend of the tracker; load split in the write-queue ECO) from an empty build/; routed 0 violations; SIGNOFF PASS sakai_pbm (28 checks); check-clock-trees fails (clk skew 80.5 ps at SS and 67.9 ps at FF: gated tag branches behind ICGx1); scan-shift fails (no model of ICGx1_ASAP7_75t_SL); IR 1.067% on VDD,16.4,0.0,0.3,0,0,11812.9,76486
42e,42_clean_signoff.rst,write-queue ECO on run 42's frozen database: placed and globally routed (505 new cells; 15 boundary nets split; no slow boundary net and no electrical violator at the global route); stopped in its detailed route to start run 43,,,,0,,,
43,43_clean_signoff.rst,make signoff of d256327 (ICGx3 clock gates; leaf swaps with a 20 ps floor; scan-shift models of every gate master) from an empty build/; routed 0 violations; SIGNOFF PASS sakai_pbm (28 checks); every project check passes (clk skew 54.3 ps at SS and 55.4 ps at FF); IR 1.162% on VDD,20.0,0.0,8.8,0,0,11843.3,76776
43e,43_clean_signoff.rst,write-queue ECO on run 43's frozen database (505 cells added 106 removed 0 moved; 15 boundary nets split); routed 0 violations in 6 passes; no pin over any electrical limit (worst slew 274.2 ps at SS); SIGNOFF FAIL sakai_pbm_eco only on two stale pending rows; check-clock-trees passes (54.5 ps at SS and 55.6 ps at FF),18.9,0.0,9.0,0,0,11895.2,77175
44,44_clean_signoff.rst,make signoff of 8bd0c75 (want mask of the tracker; commit dc0ce1c) from an empty build/; routed 0 violations; SIGNOFF PASS sakai_pbm (28 checks) and SIGNOFF PASS of its release bars (29 checks); every project check passes (clk skew 54.6 ps at SS and 53.6 ps at FF); IR 1.061% on VDD,8.0,0.0,10.1,0,0,11820.4,76343
44e,44_clean_signoff.rst,write-queue ECO on run 44's frozen database (582 cells added 106 removed 0 moved; 20 boundary nets split); routed 0 violations in 8 passes; first sign-off run stopped after its slack check; make handoff run again: SIGNOFF PASS sakai_pbm_eco (29 checks); check-clock-trees passes (52.5 ps at SS and 51.0 ps at FF),7.3,0.0,12.8,0,0,11878.6,76819
