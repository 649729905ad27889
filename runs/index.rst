Runs
====

One row a run that reached a stage. Slack is at SS in ``func`` unless a
note says otherwise, in ps. Area is standard-cell area after the stage, in
um2, taps apart. Records of the runs that decided something are beside
this file.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 8 8 8 9 7 8 19

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area, record
   * - first synthesis
     - before 4a1bf7b
     - izoard_sw
     - synthesis
     -
     -
     -
     -
     -
     - 102,513 cells; sizing.rst
   * - depth 16
     - a1844e5
     - izoard_sw
     - synthesis
     -
     -
     -
     -
     -
     - 89,218 cells; sizing.rst
   * - gated data registers
     - fc12711
     - izoard_sw
     - synthesis
     -
     -
     -
     -
     -
     - 66,357 cells; sizing.rst
   * - place-1
     - 69bc6df
     - izoard_sw
     - placement
     - +6.3
     - 0
     - +11.8 (ideal)
     - 0 (trial)
     -
     - 63.4% of core; place-1.rst
   * - place-1
     - 69bc6df
     - izoard_mre
     - placement
     - +122.8
     - 0
     - +6.6 (ideal)
     -
     -
     - engine 53.1% of core; place-1.rst
   * - place-2
     - 88d8fe2
     - izoard_sw
     - placement
     - +8.2
     - 0
     -
     -
     -
     - 61.7% of core; place-2.rst
   * - place-2
     - 88d8fe2
     - izoard_mre
     - placement
     - met
     - 0
     -
     -
     -
     - engine 51.2% of core; place-2.rst
   * - cts-1
     - b31e9cd
     - izoard_sw
     - global route
     - -175.4
     - -120,000
     - -97.3
     - 0
     -
     - 15,945; cts-1.rst
   * - cts-1
     - b31e9cd
     - izoard_mre
     - global route
     - -73.5
     - -4,400
     - -30.8 (FF)
     - 1
     -
     - 2,280; cts-1.rst
   * - route-1
     - 8e2c071
     - izoard_sw
     - global route
     - -58.8
     - -1,610
     - +8.5
     - 0
     -
     - 15,409; route-1.rst
   * - route-1
     - 8e2c071
     - izoard_mre
     - global route
     - -3.5
     - -4.7
     - +18.5
     - 0
     -
     - 2,271; route-1.rst
   * - route-1
     - 465f2e8
     - izoard_sw
     - detailed route
     - -106.3
     - -9,332
     - -28.1 (FF)
     - 0
     - 0
     - 15,409; route-1.rst
   * - route-1
     - 465f2e8
     - izoard_mre
     - detailed route
     - -13.6
     - -76.5
     - -8.1 (FF)
     - 0
     - 0
     - 2,271; route-1.rst
   * - eco-1, attempt 1
     - 465f2e8 and the ECO script of 374106c without its dont-use list
     - izoard_sw
     - ECO
     - -139.6
     - -2,537
     - -27.3 (FF)
     -
     - 0
     - 15,696; eco-1.rst (not kept)
   * - eco-1, attempt 6
     - 374106c with eco_repair 1
     - izoard_sw
     - ECO
     - -54.2 (placement estimate)
     - -276
     - +5.0 (placement estimate)
     -
     - stopped (DRT-1231)
     - eco-1.rst (not kept)
   * - signoff-2
     - 374106c
     - izoard_mre
     - global route
     - -2.7
     - -3.6
     - -38.5 (FF, scan_en, which sign-off holds constant)
     - 0
     -
     - 2,278; signoff-2.rst
   * - signoff-2
     - 374106c
     - izoard_mre
     - detailed route
     - -6.2
     - -34.6
     - -7.4 (FF)
     - 0
     - 0
     - 2,278; signoff-2.rst
   * - signoff-3
     - bc5cd30
     - izoard_sw
     - clock tree
     - -55.4
     - -267
     - +1.3 (FF)
     -
     -
     - 15,368; signoff-3.rst
   * - signoff-3
     - bc5cd30
     - izoard_sw
     - global route
     - +0.3
     - 0
     - -1.7 (FF)
     - 0
     -
     - 15,461; signoff-3.rst
   * - signoff-3
     - bc5cd30
     - izoard_sw
     - detailed route
     - -86.2
     - -10,762
     - -28.6 (FF)
     - 0
     - 0
     - 15,461; signoff-3.rst
   * - signoff-3
     - 67ea95f
     - izoard_sw
     - ECO (448 SLVT swaps)
     - -38.6
     - -370
     - -28.6 (FF)
     -
     - 0
     - 15,461; signoff-3.rst
   * - signoff-3
     - 67ea95f
     - izoard_mre
     - clock tree
     - -41.5 (u_sw/scan_en)
     - -595
     - +4.5 (FF)
     -
     -
     - signoff-3.rst
   * - signoff-3
     - 67ea95f
     - izoard_mre
     - global route
     - -124.8
     - -4,999
     - -18.1 (FF)
     - 0
     -
     - 2,305; stopped at the -25 ps limit; signoff-3.rst
   * - signoff-4
     - d16f6e8
     - izoard_sw
     - clock tree
     - -55.4
     - -267
     - +1.3 (FF)
     -
     -
     - 15,368; signoff-4.rst
   * - signoff-4
     - f41f096
     - izoard_sw
     - global route
     - +36.5
     - 0
     - -1.4 (FF)
     - 0
     -
     - 15,501; signoff-4.rst
   * - signoff-4
     - f41f096
     - izoard_sw
     - detailed route
     - -56.4
     - -871
     - -19.1 (FF)
     - 0
     - 0
     - 15,501; signoff-4.rst
   * - signoff-4
     - a4921d1
     - izoard_sw
     - ECO (79 SLVT, 955 delay cells, 14 repeaters)
     - -6.4
     - -13
     - -2.3 (FF)
     -
     - 0
     - 15,560; signoff-4.rst
   * - signoff-4
     - a4921d1
     - izoard_mre
     - clock tree
     - -12.7
     - -44
     - -5.3 (FF)
     -
     -
     - 2,112; signoff-4.rst
   * - signoff-4
     - a4921d1
     - izoard_mre
     - global route
     - +1.6
     - 0
     - -9.8 (FF)
     - 0
     -
     - 2,115; signoff-4.rst
   * - signoff-4
     - a4921d1
     - izoard_mre
     - detailed route
     - -0.3
     - 0
     - -12.2 (FF)
     - 0
     - 0
     - 2,115; signoff-4.rst
   * - signoff-4
     - a4921d1
     - izoard_mre
     - ECO (1 SLVT, 113 delay cells)
     - +1.3
     - 0
     - +6.0 (FF)
     -
     - 0
     - 2,122; signoff-4.rst
   * - signoff-5
     - 27846af
     - izoard_sw
     - clock tree
     - +4.9
     - 0
     - -0.0 (FF)
     -
     -
     - 15,430; signoff-5.rst
   * - signoff-5
     - 27846af
     - izoard_sw
     - global route (calibrated RC)
     - +15.5
     - 0
     - +1.7 (FF)
     - 0
     -
     - 15,504; signoff-5.rst
   * - signoff-5
     - 27846af
     - izoard_sw
     - detailed route
     - +10.8
     - 0
     - -20.0 (SS)
     -
     - 0
     - 15,504; signoff-5.rst
   * - signoff-5
     - 802f055
     - izoard_sw
     - ECO (635 delay cells, every net routed again)
     - -6.7
     - -7
     - -12.2 (FF)
     -
     - 0
     - 15,542; signoff-5.rst
   * - signoff-5
     - 802f055
     - izoard_mre
     - clock tree
     - -6.9
     - -53
     - -3.2 (FF)
     -
     -
     - signoff-5.rst
   * - signoff-5
     - 802f055
     - izoard_mre
     - global route
     - 0.0
     - 0
     - -27.9 (FF)
     - 0
     -
     - signoff-5.rst
   * - signoff-5
     - 802f055
     - izoard_mre
     - detailed route
     - -7.7
     - -10
     - -5.3 (FF)
     -
     - 0
     - signoff-5.rst
   * - signoff-5
     - 802f055
     - izoard_mre
     - ECO (3 clock delay buffers, 27 SLVT, 106 delay cells)
     - -1.6
     - -7
     - +5.4 (FF)
     -
     -
     - 2,138; signoff-5.rst
   * - signoff-6
     - 8c404df
     - izoard_sw
     - clock tree
     - +1.0
     - 0
     - +0.3 (FF)
     -
     -
     - 15,404; signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_sw
     - global route
     - -5.8
     - -9
     - -7.2 (FF)
     - 0
     -
     - 15,512; signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_sw
     - detailed route
     - +2.0
     - 0
     - -26.2 (FF)
     -
     - 0
     - 15,512; signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_sw
     - ECO (735 delay cells, 5 repeaters, every net routed again)
     - -97.2
     - -997
     - -12.7 (FF)
     -
     - 0
     - 15,557; signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_sw
     - second ECO (109 SLVT swaps only)
     - -10.2
     - -10
     - -12.7 (FF)
     -
     - 0
     - 15,557; signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_mre
     - clock tree
     - -4.4
     - -8
     - +3.0 (FF)
     -
     -
     - signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_mre
     - global route
     - +2.7
     - 0
     - -13.1 (FF)
     - 0
     -
     - signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_mre
     - detailed route
     - -3.2
     - -8
     - -6.9 (FF)
     -
     - 0
     - signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_mre
     - ECO (3 clock delay buffers, 36 SLVT, 101 delay cells)
     - -4.7
     - -17
     - +5.5 (FF)
     -
     - 490
     - signoff-6.rst
   * - signoff-6
     - 8c404df
     - izoard_mre
     - second ECO (11 SLVT, 1 delay cell)
     - +0.3
     - 0
     - +6.1 (FF)
     -
     - 5
     - 2,124; signoff-6.rst
   * - signoff-7 trial A
     - 1d917c5 (trial settings)
     - izoard_sw
     - ECO from signoff-6 route (tree routed again, 2,950 delay cells, 44 BUFx4)
     - -257.6
     - -40,349
     - -9.9 (FF)
     -
     - 0
     - 15,695; signoff-7.rst
   * - signoff-7 trial C
     - 1d917c5 (trial settings)
     - izoard_sw
     - ECO from signoff-6 route (tree kept, 1,346 delay cells, 44 BUFx4)
     - -31.7
     - -296
     - -7.3 (FF)
     -
     - 0
     - 15,600; signoff-7.rst
   * - signoff-7 trial D1
     - 1d917c5 (trial settings)
     - izoard_sw
     - ECO from signoff-6 route (tree kept, 1,652 delay cells, 5 BUFx12f)
     - -104.6
     - -4,086
     - -6.1 (FF)
     -
     - 0
     - 15,619; signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_sw
     - ECO, trial D2 (tree kept, 2,454 delay cells, 5 BUFx12f, 1 leaf moved)
     - +2.8
     - 0
     - -22.2 (FF)
     -
     - 0
     - 15,666; signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_sw
     - second ECO (nothing to swap)
     - +2.8
     - 0
     - -22.2 (FF)
     -
     - 0
     - 15,666; signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_mre
     - clock tree
     - -9.4
     - -32
     - +3.0 (FF)
     -
     -
     - signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_mre
     - global route
     - +0.8
     - 0
     - -13.8 (FF)
     - 0
     -
     - signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_mre
     - detailed route
     - -9.1
     - -176
     - -7.6 (FF)
     -
     - 0
     - signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_mre
     - ECO (2 clock delay buffers, 116 SLVT, 107 delay cells)
     - -2.8
     - -23
     - +3.2 (FF)
     -
     - 101
     - signoff-7.rst
   * - signoff-7
     - 1d917c5
     - izoard_mre
     - second ECO (22 SLVT, 3 delay cells)
     - 0.0
     - 0
     - +6.0 (FF)
     -
     - 0
     - 2,130; signoff-7.rst
   * - signoff-8 F2
     - 991939b
     - izoard_sw
     - ECO (10 clock buffers and 0 cells to SLVT, 2,423 delay cells, 5 BUFx12f; fresh guides)
     - -57.6
     - -939
     - -5.0 (FF)
     -
     - 0
     - 15,664; signoff-8.rst
   * - signoff-8 F2
     - 991939b
     - izoard_sw
     - second ECO (98 SLVT, 17 slew drivers)
     - +0.5
     - 0
     - -3.4 (FF)
     -
     - 0
     - 15,664; signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_sw
     - ECO (as F2, route stage's guides kept)
     - -0.3
     - -0.3
     - +2.1 (FF)
     -
     - 0
     - 15,664; signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_sw
     - second ECO (1 SLVT, 1 slew driver)
     - +2.7
     - 0
     - +4.9 (FF)
     -
     - 0
     - 15,664; signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_mre
     - clock tree
     - -4.4
     - -8
     - +3.0 (FF)
     -
     -
     - signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_mre
     - global route
     - +3.2
     - 0
     - +5.0 (FF)
     - 0
     -
     - signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_mre
     - detailed route
     - -4.2
     - -4
     - -3.5 (FF)
     -
     - 0
     - signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_mre
     - ECO (3 clock delay buffers, 24 SLVT, 106 delay cells)
     - -0.5
     - -1
     - +5.2 (FF)
     -
     - 0
     - signoff-8.rst
   * - signoff-8 G
     - 40a04c2
     - izoard_mre
     - second ECO (3 SLVT, 5 delay cells)
     - -1.0
     - -1
     - +6.2 (FF)
     -
     - 0
     - 2,125; signoff-8.rst
   * - signoff-9 H2
     - e0e2279 (without the split)
     - izoard_sw
     - ECO (trial, no leaf split)
     - -24.4
     - -24.4
     - +0.7 (FF)
     -
     - 0
     - 15,664; signoff-9.rst
   * - signoff-9 H2
     - e0e2279 (without the split)
     - izoard_sw
     - second ECO (4 SLVT)
     - +2.5
     - 0
     - +4.0 (FF)
     -
     -
     - 15,664; signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_sw
     - ECO (2 leaves split, 6 repeaters, 2,423 delay cells)
     - +2.6
     - 0
     - +1.7 (FF)
     -
     - 0
     - 15,665; signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_sw
     - second ECO (1 slew driver to SLVT)
     - +2.6
     - 0
     - +4.1 (FF)
     -
     -
     - 15,665; signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_mre
     - clock tree
     - -4.4
     - -8
     - +3.0 (FF)
     -
     -
     - signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_mre
     - global route
     - +3.2
     - 0
     - +5.0 (FF)
     - 0
     -
     - signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_mre
     - detailed route
     - -2.6
     - -3
     - -3.7 (FF)
     -
     - 0
     - signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_mre
     - ECO (3 clock delay buffers, 31 SLVT, 94 delay cells)
     - -1.7
     - -8
     - +4.6 (FF)
     -
     - 0
     - signoff-9.rst
   * - signoff-9 H1
     - e0e2279
     - izoard_mre
     - second ECO (12 SLVT, 6 delay cells)
     - -1.2
     - -1
     - +6.1 (FF)
     -
     - 0
     - 2,125; signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_sw
     - ECO (chain guides kept, 2 leaves split, 6 repeaters, 2,423 delay cells)
     - +17.7
     - 0
     - +6.0 (FF)
     -
     - 0
     - 15,665; signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_sw
     - second ECO (no change)
     - +15.4
     - 0
     - +6.7 (FF)
     -
     -
     - 15,665; signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_mre
     - clock tree
     - -4.4
     - -8
     - +3.0 (FF)
     -
     -
     - signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_mre
     - global route
     - +3.2
     - 0
     - +5.0 (FF)
     - 0
     -
     - signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_mre
     - detailed route
     - +0.3
     - 0
     - -3.3 (FF)
     -
     - 0
     - signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_mre
     - ECO (3 clock delay buffers, 19 SLVT, 99 delay cells)
     - -1.5
     - -8
     - +2.2 (FF)
     -
     - 0
     - signoff-9.rst
   * - signoff-9 I
     - 13a1fec
     - izoard_mre
     - second ECO (9 SLVT, 4 delay cells)
     - -3.1
     - -3
     - +6.1 (FF)
     -
     - 0
     - 2,124; signoff-9.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - clock tree (balance trim; setup figures from here on carry the flow's 10 ps margin)
     - -6.3
     - -101
     - +4.1 (FF)
     -
     -
     - 2,123; signoff-10.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - global route
     - +0.3
     - 0
     - +5.7 (FF)
     - 0
     -
     - 2,131; signoff-10.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - detailed route
     - -8.0
     - -96
     - -9.5 (FF)
     -
     - 0
     - 2,131; signoff-10.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - ECO (2 clock delay buffers, 1 root resized, 76 SLVT, 191 delay cells)
     - -1.1
     - -6
     - +7.7 (FF)
     -
     - 21
     - 2,142; signoff-10.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - second ECO (13 SLVT, 5 delay cells)
     - 0.0
     - 0
     - +9.0 (FF)
     -
     - 0
     - 2,143; signoff-10.rst
   * - signoff-10
     - e1b6dd1
     - izoard_mre
     - sign-off (SIGNOFF OPEN: ir, goals)
     - +12.4
     - 0
     - +7.4 (FF)
     -
     - 0
     - 2,143; signoff-10.rst
   * - signoff-11
     - 3e4b953
     - izoard_sw
     - all stages on a new machine (same final.odb as the release, 1c91790f8249); sign-off SIGNOFF PASS
     - +18.8
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 15,665; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - clock tree (derated partition views; setup figures from here on carry the flow's 10 ps margin)
     - -11.2
     - -84
     - -7.1 (FF)
     -
     -
     - 2,129; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - global route (u_sw/scan_en hold left at -42.0)
     - +1.2
     - 0
     - -42.0 (FF)
     - 0
     -
     - 2,144; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - detailed route
     - -8.6
     - -77
     - -27.4 (FF)
     -
     - 0
     - 2,144; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - ECO (80 SLVT, 220 delay cells)
     - -9.6
     - -15
     - +6.8 (FF)
     -
     - 0
     - 2,157; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - second ECO (7 SLVT, 7 delay cells)
     - -0.9
     - -3
     - +8.8 (FF)
     -
     - 0
     - 2,157; signoff-11.rst
   * - signoff-11
     - 3e4b953
     - izoard_mre
     - sign-off (SIGNOFF OPEN: ir, goals)
     - +4.4
     - 0
     - +9.0 (FF)
     -
     - 0
     - 2,157; signoff-11.rst
   * - groute study
     - 6457d72
     - izoard_sw
     - global route (stage before its change)
     - -5.8
     - -9
     - -7.2 (FF)
     - 0
     -
     - 15,512; signoff-12.rst
   * - groute study
     - 50cceda
     - izoard_sw
     - global route (same tree database)
     - +18.3
     - 0
     - +0.6 (FF)
     - 0
     -
     - 15,509; signoff-12.rst
   * - signoff-12
     - b1a30f8 to cecded9
     - izoard_sw
     - tree
     - +7.5
     - 0
     - -5.5 (FF)
     -
     -
     - 15,537; signoff-12.rst
   * - signoff-12
     - b1a30f8 to cecded9
     - izoard_sw
     - global route
     - -40.9
     - -676
     - -10.2 (FF)
     - 0
     -
     - 15,874; signoff-12.rst
   * - signoff-12
     - b1a30f8 to cecded9
     - izoard_sw
     - detailed route
     - -41.3
     - -802
     - -18.8 (FF)
     -
     - 0
     - 15,874; signoff-12.rst
   * - signoff-12
     - b1a30f8 to cecded9
     - izoard_sw
     - ECO (9 SLVT, 2,343 delay cells)
     - -24.8
     - -194
     - +0.6 (FF)
     -
     - 0
     - 16,020; signoff-12.rst
   * - signoff-12
     - cecded9
     - izoard_sw
     - second ECO (no swap left)
     - -13.6
     - -58
     - -7.2 (FF)
     -
     - 0
     - 16,020; signoff-12.rst
   * - signoff-12
     - cecded9
     - izoard_sw
     - sign-off (SIGNOFF FAIL: slack, clocks)
     - +7.6
     - 0
     - -30.5 (FF)
     -
     - 0
     - 16,020; signoff-12.rst
   * - signoff-12
     - 4c85298
     - izoard_mre
     - detailed route
     - -1.6
     - -5
     - -27.2 (FF)
     -
     - 0
     - 2,181; signoff-12.rst
   * - signoff-12
     - 4c85298
     - izoard_mre
     - second ECO (18 SLVT, 10 delay cells)
     - -0.3
     -
     - -14.1 (FF)
     -
     - 0
     - 2,203; signoff-12.rst
   * - signoff-12
     - 4c85298
     - izoard_mre
     - sign-off (SIGNOFF FAIL: slack, electrical, levels; open: ir)
     - -0.5
     - -1
     - -5.3 (FF)
     -
     - 0
     - 2,203; signoff-12.rst
   * - signoff-13
     - 2aa6e8d
     - izoard_sw
     - tree
     - +7.5
     - 0
     - -5.5 (FF)
     -
     -
     - 15,537; signoff-13.rst
   * - signoff-13
     - 2aa6e8d
     - izoard_sw
     - global route
     - -40.9
     - -676
     - -10.2 (FF)
     - 0
     -
     - 15,874; signoff-13.rst
   * - signoff-13
     - 2aa6e8d
     - izoard_sw
     - detailed route
     - -41.3
     - -802
     - -18.8 (FF)
     -
     - 0
     - 15,874; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_sw
     - ECO
     - -263.2
     - -430
     - -20.9 (FF)
     -
     - 0
     - 16,060; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_sw
     - second ECO, final
     - -171.7
     - -235
     - -21.2 (FF)
     -
     -
     - 16,060; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_sw
     - sign-off, run by hand (SIGNOFF FAIL: electrical, slack, clocks)
     - -171.2
     -
     - -20.4 (FF)
     -
     -
     - 16,060; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_mre
     - tree
     - -11.5
     - -321
     - -3.0 (FF)
     -
     -
     - 2,123; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_mre
     - global route
     - +0.3
     - 0
     - +1.7 (FF)
     - 0
     -
     - 2,151; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_mre
     - detailed route
     - -4.4
     - -14
     - -15.5 (FF)
     -
     - 0
     - 2,151; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_mre
     - ECO
     - -3.8
     - -19
     - +4.5 (FF)
     -
     - 109
     - 2,168; signoff-13.rst
   * - signoff-13
     - f341dca
     - izoard_mre
     - second ECO
     - -0.4
     - -1
     - +4.1 (FF)
     -
     - 0
     - 2,169; signoff-13.rst
   * - groute order
     - 6204931
     - izoard_sw
     - global route (same tree database), to hold repair
     - +6.8
     -
     - +5.0 (FF)
     -
     -
     - signoff-13.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - tree
     - -2.6
     - -11
     - -2.8 (FF)
     -
     -
     - 15,437; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - global route
     - +28.2
     - 0
     - -3.8 (FF)
     - 0
     -
     - 15,574; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - detailed route
     - -26.6
     - -329
     - -27.9 (FF)
     -
     - 0
     - 15,574; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - ECO
     - -6.2
     - -8
     - -19.3 (FF)
     -
     - 0
     - 15,760; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - second ECO, final
     - +0.5
     - 0
     - -19.3 (FF)
     -
     -
     - 15,760; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - sign-off (SIGNOFF FAIL: ir, slack, clocks)
     - +0.5
     -
     - -19.3 (FF)
     -
     -
     - 15,760; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_sw
     - third ECO, trial by hand (did not end)
     -
     -
     -
     -
     -
     - 15,760; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - tree
     - -35.0
     - -605
     - -3.0 (FF)
     -
     -
     - 2,129; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - global route
     - -8.2
     - -8
     - -31.4 (FF)
     - 0
     -
     - 2,157; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - detailed route
     - -11.4
     - -256
     - -14.2 (FF)
     -
     - 0
     - 2,157; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - ECO
     - -7.7
     - -22
     - +6.4 (FF)
     -
     - 0
     - 2,171; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - second ECO
     - -7.7
     - -12
     - +8.1 (FF)
     -
     - 0
     - 2,171; signoff-14.rst
   * - signoff-14
     - 6a42c4d
     - izoard_mre
     - sign-off (SIGNOFF FAIL: levels)
     - +2.4
     -
     - +8.1 (FF)
     -
     -
     - 2,171; signoff-14.rst
   * - signoff-15
     - 290eea1
     - izoard_sw
     - third ECO
     - -4.8
     - -5.9
     - -8.3 (SS)
     - 
     - 0
     - 15,767; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_sw
     - fourth ECO, final
     - +11.2
     - 0
     - -1.2 (SS)
     - 
     - 0
     - 15,769; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_sw
     - sign-off (SIGNOFF FAIL: slack)
     - +11.2
     - 
     - -2.6 (SS)
     - 
     - 
     - 15,769; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - tree
     - -35.0
     - 
     - -3.0 (FF)
     - 
     - 
     - 2,129; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - global route
     - -8.2
     - 
     - -31.4 (FF)
     - 0
     - 
     - 2,156; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - detailed route
     - -11.6
     - 
     - -14.4 (FF)
     - 
     - 0
     - 2,156; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - ECO
     - -4.5
     - 
     - +4.9 (FF)
     - 
     - 0
     - 2,168; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - second ECO
     - -4.3
     - 
     - +8.7 (FF)
     - 
     - 0
     - 2,169; signoff-15.rst
   * - signoff-15
     - 290eea1
     - izoard_mre
     - sign-off (SIGNOFF FAIL: levels)
     - +5.2
     -
     - +9.0
     -
     -
     - 2,169; signoff-15.rst
   * - signoff-16
     - 1235d4d
     - izoard_sw
     - fifth ECO, final
     - +11.2
     - 0
     - +3.3 (FF)
     - 
     - 0
     - 15,769; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_sw
     - sign-off (SIGNOFF PASS)
     - +11.2
     - 
     - +3.4 (TT)
     - 
     - 
     - 15,769; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - tree
     - -35.0
     - 
     - -3.0 (FF)
     - 
     - 
     - 2,129; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - global route
     - -8.2
     - 
     - -31.4 (FF)
     - 0
     - 
     - 2,156; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - detailed route
     - -11.4
     - 
     - -14.5 (FF)
     - 
     - 0
     - 2,156; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - ECO
     - -2.0
     - 
     - +7.5 (FF)
     - 
     - 0
     - 2,169; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - second ECO
     - -1.7
     - 
     - +7.9 (FF)
     - 
     - 0
     - 2,170; signoff-16.rst
   * - signoff-16
     - 1235d4d
     - izoard_mre
     - sign-off (SIGNOFF PASS)
     - +8.0
     - 
     - +8.2 (FF)
     - 
     - 
     - 2,170; signoff-16.rst
   * - signoff-17
     - 31b719b
     - izoard_sw
     - clean make signoff, sign-off (SIGNOFF PASS)
     - +11.2
     - 
     - +3.4 (TT)
     - 
     - 
     - 15,769; signoff-17.rst
   * - signoff-17
     - 31b719b
     - izoard_mre
     - clean make signoff, sign-off (SIGNOFF PASS)
     - +8.0
     - 
     - +8.2 (FF)
     - 
     - 
     - 2,170; signoff-17.rst
   * - bench-1
     - 6a4c4bb
     - both
     - bench, coverage, mutants; gate-level runs on synthesis
     - 
     - 
     - 
     - 
     - 
     - bench-1.rst
