=============
Table of runs
=============

Every run that decided something, newest last. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates, 35 ps uncertainty and ideal clocks
unless the stage says otherwise. Figures that rest on the memories' typical-only
views are estimates. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, outline
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells / die)
   * - partition run 1 (scratch)
     - llc_way_group, base
     - cec8fde
     - global route
     - -249.5 (GR)
     - -
     - not timed
     - 0 after 21 passes
     - -
     - - / 32,752
   * - partition final (llc_way_group_place)
     - llc_way_group, base
     - bc68bb3
     - global route
     - +54.0 placed, -12.9 GR
     - 0 placed, -13.5 GR
     - not timed
     - 0
     - -
     - 2,172 / 32,752
   * - partition final (llc_way_group_place)
     - llc_way_group, short
     - bc68bb3
     - global route
     - +53.3 placed, +10.4 GR
     - 0
     - not timed
     - 0
     - -
     - 2,151 / 29,726
   * - top, first placement (llc_bank_place)
     - llc_bank, base
     - 612d02c
     - detailed placement
     - -434.5
     - -126,941
     - not timed
     - -
     - -
     - 7,364 / 171,392
   * - partition after the two-group decode (llc_way_group_place)
     - llc_way_group, base
     - 72825fa
     - global route
     - +28.7 placed, +11.0 GR
     - 0
     - not timed
     - 0
     - -
     - 2,447 / 32,752
   * - partition after the two-group decode (llc_way_group_place)
     - llc_way_group, short
     - 72825fa
     - global route
     - +30.9 placed, -71.5 GR
     - 0 placed, -76.6 GR
     - not timed
     - 0
     - -
     - 2,441 / 29,726
   * - top, 16 um strip (llc_bank_place)
     - llc_bank, base
     - 2a715c7
     - global route stopped after 90 minutes
     - -336.9
     - -138,719
     - not timed
     - -
     - -
     - 7,721 / 171,392
   * - top A, 40 um strip (llc_bank_place_strip)
     - llc_bank, base
     - between e85e1cf and c8629c2
     - global route
     - -145.7 placed, -543.3 GR
     - -4,374.5 placed
     - not timed
     - 5,959
     - -
     - 7,716 / 191,360
   * - top C, south pins, channel rows cut (llc_bank_place_strip)
     - llc_bank, base
     - c58e4d9
     - global route
     - -2.9 placed, -282.5 GR
     - -20.0 placed, -40,441.8 GR
     - not timed
     - 1,856
     - -
     - 7,414 / 191,360
   * - top D, M6 straps in line, density 0.45 (llc_bank_place_strip)
     - llc_bank, base
     - c58e4d9
     - global route
     - +17.2 placed, -325.1 GR
     - 0 placed, -55,837.0 GR
     - not timed
     - 164
     - -
     - 7,545 / 191,360
   * - top E, scan chains stitched (llc_bank_place_strip)
     - llc_bank, base
     - 837a3d7
     - global route
     - +13.8 placed, -212.0 GR
     - 0 placed, -60,456.9 GR
     - not timed
     - 220
     - -
     - - / 191,360
   * - top F, same as E (llc_bank_place_strip)
     - llc_bank, base
     - 0e0ea83
     - global route
     - +13.0 placed, -368.3 GR
     - 0 placed, -52,468.2 GR
     - not timed
     - 228
     - -
     - 7,558 / 191,360
   * - partition second pass, chains (llc_way_group_route)
     - llc_way_group, base
     - 61bf26a
     - GDS and views
     - +1.4 routed (extracted)
     - 0
     - -16.5 (TNS -99.0)
     - 0 at global route
     - 0 router violations
     - - / 32,752
   * - partition third pass, clean build (llc_way_group_signoff, second run)
     - llc_way_group, base
     - 61bf26a
     - GDS, views, sign-off
     - -0.4 routed (extracted); -12.4 in sign-off
     - -0.4
     - +0.5; +1.6 in sign-off
     - 0 at global route
     - 0 router violations; 6 M4.S.2 in sign-off
     - 2,596 / 32,752
   * - top, first clock tree (llc_bank_cts)
     - llc_bank, base
     - 61bf26a
     - clock tree
     - -100.5 (propagated, no repair)
     - -13,699.8
     - -146.6 (TNS -100,157.9) at FF
     - -
     - -
     - - / 191,360
   * - top H, routed partition's views (llc_bank_cts)
     - llc_bank, base
     - 61bf26a
     - global route
     - +15.7 placed, -296.4 GR
     - 0 placed, -47,712.2 GR
     - not timed
     - 133
     - -
     - - / 191,360
   * - top I, register files upright in the strip (llc_bank_cts)
     - llc_bank, base
     - 61bf26a
     - global route, dropped
     - -57.3 placed, -331.3 GR
     - -
     - not timed
     - 12,977
     - -
     - - / 191,360
   * - partition, post-route repair with a new route (llc_way_group_eco, scratch)
     - llc_way_group, base
     - 61bf26a
     - detailed route, dropped
     - -6.6 routed (extracted)
     - -11.8
     - -16.2 (TNS -1,068.9) at FF
     - -
     - 0 router violations
     - - / 32,752
   * - top J, register files upright at the ends of the unit (llc_bank_cts)
     - llc_bank, base
     - 61bf26a
     - global route
     - +11.9 placed, -197.6 GR
     - 0 placed, -25,481.7 GR
     - not timed
     - 2
     - -
     - - / 191,360
   * - top J, second clock tree: no insertion delays, own branch balancing
       (llc_bank_cts, scratch)
     - llc_bank, base
     - 61bf26a
     - clock tree
     - -112.6 (propagated, no repair)
     - -17,381.2
     - -70.8 (TNS -121,621.9) at FF
     - -
     - -
     - - / 191,360
   * - top K, third partition run's views, files clear of the core straps
       (llc_bank_cts, build)
     - llc_bank, base
     - 61bf26a
     - global route at placement
     - +14.1 placed, -196.4 GR
     - 0 placed, -35,862.9 GR
     - not timed
     - 2
     - -
     - - / 191,360
   * - partition, third run (llc_way_group_signoff)
     - llc_way_group, base
     - 61bf26a
     - sign-off
     - +49.4 placed, -34.6 GR repaired, -19.2 routed (extracted); -35.1 sign-off
     - -71.5 routed
     - -3.6 routed; met in sign-off
     - 0
     - 0 router violations; no DRC marker
     - - / 32,752
   * - top L, register files on the 48 nm grid (llc_bank_cts, build)
     - llc_bank, base
     - 61bf26a
     - clock tree
     - +12.8 placed, -149.2 GR; -147.6 after the tree (no repair)
     - -17,903.3 GR; -16,920.0 after the tree
     - -119.2 (TNS -99,261.2) after the tree
     - 5
     - -
     - - / 191,360
   * - top L routed, build A (llc_bank_route)
     - llc_bank, base
     - 61bf26a
     - sign-off
     - +12.8 placed, -300.4 GR; -290.9 routed (extracted); -290.9 sign-off
     - -72,803.7 GR; -65,384.6 routed
     - -129.5 (TNS -55,177.0) routed; -135.3 in sign-off (SS)
     - 0
     - 0 router violations; sign-off DRC passed (387 of 1,932 windows)
     - - / 191,360
   * - top M, build B (llc_bank_route)
     - llc_bank, base
     - 6fa2fc2
     - detailed route
     - +16.3 placed; -81.4 after the tree; -252.4 GR
     - -22,064.0 after the tree; -94,379.8 GR
     - -99.1 (TNS -2,563.6) after the tree with hold repair; -120.4 (TNS -3,026.5) GR
     - 0
     - 21,864 router violations after the first pass; stopped in the second
     - - / 191,360
   * - top N, build C (llc_bank_route)
     - llc_bank, base
     - 6fa2fc2
     - global route (routing stage)
     - -46.6 placed (M2 estimate), -178.1 GR; -200.7 after the tree; -300.3 GR
     - -1,280.5 placed, -9,303.2 GR; -24,251.0 after the tree; -45,259.3 GR
     - -92.6 (TNS -4,854.6) after the tree with hold repair
     - 0
     - -
     - - / 191,360
   * - top L, build A, whole sign-off run (llc_bank_route)
     - llc_bank, base
     - 61bf26a
     - sign-off
     - -290.9 sign-off (SS)
     - -65,320 sign-off (561 endpoints)
     - -135.3 SS, -69.2 FF in sign-off (2,158 and 3,257 endpoints)
     - 0
     - DRC, LVS and routing passed; SIGNOFF FAIL (slack, electrical, ir open; crossings, exceptions, clocks, routing and levels failed)
     - 7,714.5 / 191,360
   * - top N2, build C's placement with 16-sink clusters (llc_bank_route)
     - llc_bank, base
     - 6fa2fc2
     - global route (routing stage, stopped before detailed routing)
     - -119.3 after the tree; -206.7 GR; -189.7 after slew repair
     - -24,380.1 after the tree; -45,201.1 after slew repair
     - -41.1 after the tree (2,428 hold buffers); -60.5 (TNS -4,155.9) GR
     - 0
     - -
     - - / 191,360
   * - partition run 4 (llc_way_group_rebuild)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - -376.7 extracted (a memory output net detoured after the repair); -82.8 GR before repair
     - -27,276.5 extracted
     - -18.1 FF extracted; sign-off -13.2
     - 0
     - 0 router violations; SIGNOFF FAIL (structure, power configuration)
     - - / 32,752
   * - partition run 5 (llc_way_group_rebuild)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - +50.4 placed; -1.6 after the tree; -52.5 GR; -50.0 extracted; sign-off -69.1
     - -986.4 extracted
     - -4.4 FF extracted; sign-off -0.4
     - 0
     - 0 router violations; SIGNOFF OPEN, 25 passed
     - - / 32,752
   * - top D, on early partition views (llc_bank_route)
     - llc_bank, base
     - 90fe1c7
     - clock tree
     - -50.0 placed; -136.3 GR at placement; -103.2 after the tree
     - -183.0 placed; -21,263.4 GR; -11,411.8 after the tree
     - -32.6 after the tree (15,912 hold buffers)
     - 9,963 (placement stage)
     - -
     - - / 191,360
   * - top E, on partition run 4's views (llc_bank_route)
     - llc_bank, base
     - 90fe1c7
     - clock tree
     - -56.2 placed; -117.1 GR at placement; -144.4 after the tree
     - -242.5 placed; -27,075.3 GR; -16,724.2 after the tree
     - -38.3 after the tree (16,160 hold buffers)
     - 10,174 (placement stage)
     - -
     - - / 191,360
   * - partition closure run: registers at the south pins, grid beside the
       clock buffers (llc_way_group_closure)
     - llc_way_group, base
     - 61bf26a
     - finishing; sign-off ir, slack, clocks and electrical
     - +50.4 placed, -37.8 GR repaired, -41.4 routed (extracted); -53.7 sign-off
     - -851.7 routed
     - -4.1 routed (extracted) and in sign-off, at FF
     - 0
     - 0 router violations; DRC not run
     - - / 32,752
   * - top, build D's placement, repair steps (llc_bank_repair)
     - llc_bank, base
     - 90fe1c7
     - global route (routing stage with -allow_congestion, repairs, stopped before detailed routing)
     - -96.2 after slew repair; +0.2 after the tree stage; -112.8 GR; -53.4 after the GR repairs
     - 0 after the tree stage; -16,787.5 GR; -53.4 after the GR repairs
     - -5.9 (TNS -22.8) after the tree stage (9,395 hold buffers); +9.9 after the GR repairs (1,302 more)
     - 9,996
     - -
     - - / 191,360
   * - partition run 6, flavour swaps after routing (llc_way_group_run6)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - +51.0 placed; +27.8 after the tree; -154.0 GR; -20.3 after the GR repairs; -32.5 extracted; +5.9 after the swaps
     - -32.5 extracted; 0 after the swaps
     - -18.8 FF extracted; -15.9 after the swaps (scan path behind a far-register clock buffer)
     - 0
     - 0 router violations; SIGNOFF OPEN, 26 passed (slack, electrical open)
     - - / 32,752
   * - top build F2: spare M8 for the global router, register pins over 48 um
       (llc_bank_global_route)
     - llc_bank, base
     - 90fe1c7
     - routing stage's global route and first slew repair (stopped)
     - -52.3 placed; -168.0 GR at placement; +6.2 after the tree; -104.9 GR at 20% derating; -91.6 after its slew repair
     - -207.6 placed; -19,733.8 GR at placement; 0 after the tree; -10,806.3 GR at 20%
     - -10.2 after the tree (10,473 hold buffers); -20.0 GR at 20% (127 endpoints)
     - 268 (placement stage); 299 (routing stage at 25%); 17 (routing stage at 20%)
     - -
     - - / 191,360
   * - partition, short outline, placement on the merged flow (picture llc_way_group_short_place_6dc1093.png)
     - llc_way_group, short
     - 90fe1c7
     - global route (placement stage)
     - +49.8 placed; -16.3 GR
     - 0 placed; -16.3 GR
     - not timed
     - 0
     - -
     - 54.9% of 29,506 um2 / 29,726
   * - partition run 7, far registers on neighbouring leaves, last slew and hold
       steps on global route wires (llc_way_group_run7)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - +51.0 placed (run 6's placement); +16.4 after the tree; -33.9 GR; -5.2 after the GR repairs; -18.6 extracted; +19.2 after the swaps
     - -20.3 extracted; 0 after the swaps
     - -5.8 FF after the swaps; -3.3 in sign-off (4 write chain paths into two data memories)
     - 0
     - 0 router violations; SIGNOFF OPEN, 28 passed (slack open)
     - - / 32,752
   * - partition run 7 with the eco stage's SRAM step: hold misses left on R cells go to the SRAM flavour (llc_way_group_hold_eco)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - +19.2 after the swaps; +7.5 in sign-off
     - 0 after the swaps
     - -5.8 FF in the flow (tag memory input port paths); +4.7 in sign-off
     - 0
     - 0 router violations; SIGNOFF PASS, 30 passed
     - - / 32,752
   * - top build G: north port buffers fixed, tree hold to 30 ps, routing stage's incremental routes with the level's options (llc_bank_build_g)
     - llc_bank, base
     - 90fe1c7
     - finishing (GDS, extraction); no sign-off run
     - -56.3 placed; -135.5 GR at placement; +17.5 after the tree's setup step, +8.3 after its hold step; -150.4 GR at 20% derating; +12.5 after the GR repairs
     - -161.8 placed; -23,215.4 GR at placement; 0 after the GR repairs
     - -40.8 after the tree (163 endpoints, 14,771 cells added); -55.5 GR (218 endpoints); +0.1 after the GR repairs (318 cells)
     - 328 (placement stage); 38 (routing stage at 20%)
     - 20 router violations after 25 passes (shorts on M6 at the partitions' edge supply shapes); extracted -55.0 setup at SS, -37.9 hold at FF, 29 slew pins
     - - / 191,360
   * - top build H: routing stage repairs setup to 40 ps and slews with 25% margin on global route wires; seventh-run views (llc_bank_build_h)
     - llc_bank, base
     - 90fe1c7
     - detailed route, killed by the out-of-memory handler
     - -54.8 placed; +20.0 after the tree; -115.2 GR; +42.1 after the GR repairs; -10.2 after the final legalization
     - -
     - -33.4 after the tree (127 endpoints); -46.3 GR; 0.0 after the GR repairs; +15.8 after the final legalization
     - 283 (placement stage); 21 (routing stage)
     - about 25,900 after the first detailed pass; no result
     - - / 191,360
   * - partition clean make on 2c6e4ed's flow, 8 threads (views byte-identical to views/base)
     - llc_way_group, base
     - 90fe1c7
     - sign-off
     - -5.2 GR after repairs; -18.6 extracted; +19.2 after the eco stage's 102 swaps
     - 0 after the swaps
     - -5.8 FF in the flow (tag memory input port paths); passes in sign-off
     - 0
     - 0 router violations; see the README for the verdict
     - - / 32,752
   * - partition clean make, short outline, 6 threads (views committed under views/short)
     - llc_way_group, short
     - 90fe1c7
     - sign-off
     - +4.0 extracted; +18.6 after the eco stage's 147 swaps (100 to SRAM)
     - 0 after the swaps
     - -0.5 FF in sign-off on 2 endpoints (wchain_data_out[98] into u_data_a0)
     - 0
     - 0 router violations; SIGNOFF FAIL, 26 passed (slack: hold; clocks: 3 clock pins at 64.2 ps at TT; rebuilt errored, passes alone)
     - - / 29,726
   * - top build I: setup step after the routing stage's last legalization; eco stage with L to SL passes (llc_bank_build_i)
     - llc_bank, base
     - 90fe1c7
     - detailed route started (11 threads), lost at the end of the session
     - -54.8 placed; -153.9 GR at placement; +20.0 after the tree's setup step; -115.2 GR; +42.1 after the GR repairs; -19.3 after the last legalization, +42.1 after the setup step that follows it
     - 0 after the GR repairs
     - -33.4 after the tree (127 endpoints); -66.3 GR; 0.0 after the GR repairs
     - 280 (placement stage); 21 (routing stage)
     - -
     - - / 191,360
   * - partition, short outline, eco stage with port net loads and clock leaf moves, 4 threads (views/short renewed; llc_way_group_short_eco)
     - llc_way_group, short
     - 90fe1c7
     - sign-off
     - +18.6 after the eco stage (148 swaps); sign-off +11.2 at SS
     - 0
     - +2.2 in the flow; +0.5 at FF in sign-off (rchain_data_in[232])
     - 0
     - 0 router violations after the clock leaf moves; clock pins 38.9 ps at TT at worst
     - - / 29,726
   * - top build J: tree hook groups split registers by place; routing stage draws M8 and M9 at 2.0 um; eco stage clock drivers L to SL (llc_bank_build_j)
     - llc_bank, base
     - 90fe1c7
     - to GDS (11 threads): 6 router violations after 25 passes; whole sign-off run SIGNOFF FAIL, 21 passed (llc_bank_build_j_signoff); scratch routed repair: 6 violations, +14.2 setup and +5.2 hold extracted, no sign-off run
     - as build I at placement; +20.1 after the tree's setup step; -128.1 GR; +40.3 after the GR repairs and the last legalization
     - 0 after the GR repairs
     - -34.1 after the tree (117 endpoints); -40.4 GR; +0.1 after the GR repairs
     - 18 (routing stage)
     - -
     - - / 191,360
   * - top short build A, stopped at its detailed route (llc_bank_short_build_a)
     - llc_bank, short
     - 90fe1c7
     - routing stage up to its detailed route (4 threads)
     - -46.1 placed; -214.0 GR at placement; +20.0 after the tree's setup step; -159.3 GR; +40.1 after the GR repairs and the last legalization
     - 0 after the GR repairs
     - -32.3 after the tree (115 endpoints); -78.5 GR; 0.0 after the last hold step
     - 313 (placement stage); 14 (routing stage)
     - -
     - - / 177,216
   * - partition remade on a new machine, base (llc_bank_build_k)
     - llc_way_group, base
     - 183620d (partition RTL as at 90fe1c7)
     - to GDS and views (8 threads); views byte-identical to views/base; whole sign-off run SIGNOFF PASS, 30 passed
     - +7.5 in sign-off (SS)
     - 0
     - +4.7 in sign-off (FF)
     - 0
     - 0 router violations
     - - / 32,752
   * - top build K: mended RTL, grid with M8 and M9 at 2.0 um, tree hold cap 30% (llc_bank_build_k)
     - llc_bank, base
     - 183620d
     - routing stage (11 threads); detailed route stopped after its second pass, 28,459 and 8,076 violations after the first two
     - -51.7 placed; -115.6 GR at placement; -21.0 after the tree's setup step; +43.7 after the GR repairs and the last legalization
     - -223.1 placed
     - -81.3 before the tree's hold step; -26.2 after it (102 endpoints); +0.1 after the GR repairs
     - 115 (placement stage); 0 (routing stage)
     - -
     - - / 191,360
   * - top build L: build K's tree, routing stage with an M7 keep-out over the outer partition edges (llc_bank_build_l)
     - llc_bank, base
     - 183620d
     - routing stage (14 threads): 1 router violation after 25 passes, none at the partition edges; eco stage stopped in its routed repair's detailed route (DRT-1231)
     - +44.5 after the GR repairs and the last legalization; -1.1 extracted (SS)
     - 0 after the GR repairs
     - 0.0 after the GR repairs; -36.1 extracted (FF), 731 endpoints under 5 ps
     - 0 (routing stage)
     - -
     - - / 191,360
   * - top build M: synthesis to the routing stage on the RTL of ff5704b, trunk repeaters every 50 um and a spacing rule on the trunk (llc_bank_build_m)
     - llc_bank, base
     - ff5704b
     - routing stage run again (14 threads): 0 router violations after 15 passes; eco stage's routed repair (341 delay buffers) routed again after DRT-1231 and left 314 violations (clock nets of the miss queue's entries)
     - -47.3 (placement), +3.6 after the tree, +40.3 after the GR repairs, +12.5 extracted (SS)
     - 0 after the GR repairs
     - -39.8 after the tree (165 endpoints); 0.0 after the GR repairs; extracted -25.8 (SS) and -25.1 (FF)
     - 14 (placement), 0 (routing stage)
     - 0 router violations (routing stage); 314 after the eco stage
     - - / 191,360
   * - top build N: build M's inputs from an empty build folder on a new machine; eco hook of 4823b24 (llc_bank_build_n)
     - llc_bank, base
     - ff5704b
     - to GDS and views; routing stage (14 threads) 0 router violations after 17 passes; eco stage's routed repair (357 delay buffers) left 363 router markers; whole sign-off run, see the record
     - -47.3 (placement), +3.6 after the tree, +40.0 after the GR repairs, +6.9 extracted; +19.5 in sign-off (SS)
     - 0 after the GR repairs; 0 in sign-off
     - -39.8 after the tree (165 endpoints); 0.0 after the GR repairs; -34.0 extracted (SS); +3.9 in sign-off (FF)
     - 14 (placement), 0 (routing stage)
     - 0 (routing stage); 363 after the eco stage
     - - / 191,360
