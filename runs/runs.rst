Runs
====

One row for each run that decided something. Slack is at SS for setup and
at FF for hold, in ps, with the 35 ps and 8 ps uncertainties and 5% derates
in. Size is the standard-cell area without fill, taps or macros, or the final cell
count where the area was not reported. Figures on
paths that touch the SRAMs rest on their typical-only timing views and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - size
   * - :doc:`01_tile_trial`
     - tile
     - a908414
     - global placement
     - +87.1
     - 0
     - not repaired
     - not routed
     - not routed
     - 4,390 um2
   * - :doc:`02_tile_route`
     - tile
     - b6bae7f
     - routed, filled, GDS
     - +59.8
     - 0
     - +14.8
     - 1 edge, 1 track
     - 0
     - 4,670 um2
   * - :doc:`03_top_standin`
     - top
     - 08a1a5b
     - routed on a stand-in tile
     - met (ideal clocks)
     - 0
     - not repaired
     - 0
     - 0
     - about 850 um2
   * - :doc:`04_top_route`
     - top
     - c41a72d
     - routed, filled, GDS
     - +187.3 (flat +63.8)
     - 0
     - +19.7 (flat -7.3)
     - 0
     - 0
     - 12,007 cells
   * - :doc:`05_top_signoff`
     - top
     - 3e0f589
     - sign-off, stopped in mutants
     - pass
     - 0
     - pass
     - 0
     - 0
     - as 04
   * - :doc:`06_top_route2`
     - top
     - f33a6d7
     - routed, filled, GDS
     - +161.1 (flat +63.8 to +75.6)
     - 0
     - +19.7 (flat -7.3 to +14.7)
     - 0
     - 0
     - 11,351 cells
   * - :doc:`07_top_signoff2`
     - top
     - aba7825
     - whole sign-off, FAIL (equiv, rtl, record)
     - +160.4
     - 0
     - +19.1
     - 0
     - 0
     - as 06
   * - :doc:`08_flat_hold`
     - top
     - 88a7bcb
     - flat analyses of run 06 compared
     - as 06
     - 0
     - +14.7 flat (the -7.3 was an unannotated analysis)
     - 0
     - 0
     - as 06
   * - :doc:`09_crc_proof`
     - top
     - 01089db
     - synthesis and placement, rtl check alone
     - placement WNS 0
     - 0
     - not routed
     - not routed
     - not routed
     - 8,351 cells placed
   * - :doc:`10_release`
     - both
     - 197ea6f
     - clean rebuild, whole sign-off of both levels (top FAIL on record only), own checks by hand
     - +60.6 tile, +225.5 top
     - 0
     - +11.0 tile, +19.2 top
     - 0
     - 0
     - 4,669 um2 tile, 11,345 cells top
   * - :doc:`11_release`
     - both
     - 29cbe48
     - clean rebuild; tile SIGNOFF PASS, top's sign-off cut off by a machine shutdown after gatesim
     - as 10
     - 0
     - as 10
     - 0
     - 0
     - as 10
   * - :doc:`12_release`
     - both
     - 50071cc
     - clean rebuild, SIGNOFF PASS at both levels, own checks passed (release 1.0)
     - +60.6 tile, +225.5 top, +69.2 flat
     - 0
     - +11.0 tile, +19.2 top, +11.0 flat
     - 0
     - 0
     - 4,669 um2 tile, 11,345 cells top
   * - :doc:`13_eco`
     - top
     - 1946047
     - release 1.1's functional ECO on release 1.0's routed top (development build)
     - +181.4 (flow)
     - 0
     - +18.4 (flow)
     - 0
     - 0
     - 247 cells added, 51 removed, 0 resized or moved
   * - :doc:`14_release`
     - both
     - 1946047
     - clean rebuild of 1.1; every check passed but the tile's frozen (start byte for byte the final layout) and, after it, the top's levels
     - +60.6 tile, +200.2 top, +69.2 flat
     - 0
     - +11.0 tile, +17.0 top, +11.0 flat
     - 0
     - 0
     - 4,669 um2 tile, 11,541 cells top
   * - :doc:`15_release`
     - both
     - 2377494
     - clean rebuild, SIGNOFF PASS at both levels with frozen passing, own checks passed (release 1.1)
     - +60.6 tile, +200.2 top, +69.2 flat
     - 0
     - +11.0 tile, +17.0 top, +11.0 flat
     - 0
     - 0
     - 4,669 um2 tile, 11,541 cells top
   * - :doc:`16_drc_draws`
     - both
     - 1946047 to 2377494 (same layouts)
     - DRC draws with --seed on the 1.1 layouts: 12 on the tile, 4 on the top
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - 59% of the tile's windows, 60% of the top's
   * - :doc:`17_measure_1ghz`
     - both
     - 2377494 with the 2.0 limits and periods
     - release 1.1's routed layouts timed at 1.0 GHz (sign-off timing and flat), no change
     - -81.4 tile, +58.2 top (tile minimum period -85.0), -72.8 flat
     - -7,352 tile, -60,092 flat
     - +11.0 tile, +17.0 top, +11.0 flat
     - as 15
     - as 15
     - as 15
   * - :doc:`18_reimplement`
     - both
     - a532ca1
     - both levels from synthesis at 1.0 GHz to GDS and views (development build), sign-off timing, flat and hand-off
     - +40.4 tile, +68.3 top, +46.2 flat
     - 0
     - +9.7 tile, +18.9 top, +10.3 flat
     - tile 2 gcell edges, top 0
     - 0
     - 29,505 synthesized cells tile, 6,528 top
   * - :doc:`19_release`
     - both
     - e3c8423
     - clean rebuild of 2.0; SIGNOFF OPEN at both levels (tile: four tool items from the bench's resets run; top: levels), own checks passed
     - +40.4 tile, +68.3 top, +55.8 flat
     - 0
     - +9.7 tile, +18.9 top, +9.7 flat
     - tile 2 gcell edges, top 0
     - 0
     - 4,733 um2 tile, 11,901 cells top
   * - :doc:`20_record`
     - both
     - eaada19
     - clean rebuild of 2.0 without --record; same verdicts as 19, record passed at both levels, own checks passed
     - +40.4 tile, +68.3 top, flat as 19
     - 0
     - +9.7 tile, +18.9 top, flat as 19
     - as 19
     - 0
     - as 19
   * - :doc:`21_drc_draws`
     - both
     - eaada19 (run 20's build)
     - DRC draws with --seed on the 2.0 layouts: 16 on the tile, 6 on the top
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - 61.1% of the tile's windows, 70.5% of the top's
   * - :doc:`22_bench_drives`
     - tile bench
     - 18f5ace, f77c37d
     - the tile bench's inputs through delayed continuous assignments: every bench run of both designs passes at seven periods from 0.8 to 1.5 ns in both simulators, the tile's inputs equal the old bench's; tile coverage and mutants pass at 1.0 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - 0
     - RTL unchanged
   * - :doc:`23_release`
     - both
     - f77c37d
     - release run of 2.0 from a clean clone with --record: SIGNOFF PASS at both levels, own checks passed, layouts byte for byte run 20's
     - +40.4 tile, +68.3 top, +55.8 flat
     - 0
     - +9.7 tile, +18.9 top, +9.7 flat
     - 0
     - 0
     - 4,733 um2 tile, 11,901 cells top
   * - :doc:`24_record`
     - both
     - f77c37d (run 23's build)
     - second sign-off of each level without --record: SIGNOFF PASS at both levels, record 17 of 17 at each; make handoff 169 passed
     - as 23
     - 0
     - as 23
     - as 23
     - 0
     - as 23
   * - :doc:`25_drc_draws`
     - both
     - eaada19 (run 20's build, run 23's layouts)
     - more DRC draws with --seed, every one passed: tile 53 draws in all, top 10; windows classed from the DEF
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - tile 178 of 234 windows (content 176 of 231), top 1,962 placed of 2,310 (content 1,908 of 2,231)
   * - :doc:`26_spares`
     - both
     - a2f1da4 to 4111b2e (development build)
     - routed, filled, GDS, at each change of the spare stage; sign-off timing, equivalence and placement on the first layouts
     - +42.6 tile, +143.4 top (first layouts)
     - 0
     - +10.6 tile, +18.6 top (first layouts)
     - 1 gcell edge over capacity after repair (tile), detailed routes clean
     - 0
     - tile 40 groups, top 20 then 18 groups
   * - :doc:`27_release`
     - both
     - 4111b2e
     - first release run of 2.1 from a clean clone with --record: SIGNOFF PASS at both levels, own checks passed; CI at that commit failed on two own checks
     - +43.3 tile, +149.9 top, +49.7 flat
     - 0
     - +10.4 tile, +19.1 top, +10.4 flat
     - 0
     - 0
     - 4,796 um2 tile (33,185 cells, 520 spares), 11,866 cells top (234 spares)
   * - :doc:`28_release`
     - both
     - 790d402
     - release run of 2.1 from a clean clone with --record: SIGNOFF PASS at both levels, own checks passed, layouts byte for byte run 27's; CI passed at that commit
     - +43.3 tile, +149.9 top, +49.7 flat
     - 0
     - +10.4 tile, +19.1 top, +10.4 flat
     - 0
     - 0
     - 4,796 um2 tile (33,185 cells, 520 spares), 11,866 cells top (234 spares)
   * - :doc:`29_record`
     - both
     - 790d402 (run 28's build)
     - second sign-off of each level without --record: SIGNOFF PASS at both levels, record 17 of 17 at each; the top's first try stopped when the disk filled
     - as 28
     - 0
     - as 28
     - as 28
     - 0
     - as 28
   * - :doc:`30_drc_draws`
     - both
     - 4111b2e (run 27's build, run 28's layouts)
     - DRC draws with --seed on the 2.1 layouts: 22 tile draws passed; the seeded top draws were lost when the disk filled
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - tile 153 of 234 windows (content 153 of 230), top 462 of 2,310 (content 452 of 2,236)
   * - :doc:`31_metal_eco`
     - top
     - 137f52d to a8bbd3a
     - release 2.2's metal-only ECO on release 2.1's routed top, four trial patch tables, and a trial sign-off of the top (design and crossings failed, both mended)
     - +82.5 top (flow)
     - 0
     - +19.3 top (flow)
     - 0 router violations, 14 nets rerouted
     - 0
     - 0 cells added, moved, resized or removed; 5 spares used
   * - :doc:`32_release`
     - both
     - d1be17d
     - release run of 2.2 from a clean clone with --record: SIGNOFF PASS at both levels, frozen 21 of 21 on the top, own checks passed; 89 min 13 s
     - +43.3 tile, +105.3 top, +49.7 flat
     - 0
     - +10.4 tile, +19.1 top, +10.4 flat
     - 0 router violations, 14 nets rerouted
     - 0
     - as 28; 0 cells changed, 5 spares used
   * - :doc:`33_record`
     - both
     - d1be17d (run 32's build)
     - second sign-off of each level without --record: SIGNOFF PASS at both levels, record 17 of 17 at each, frozen 21 of 21 on the top
     - as 32
     - 0
     - as 32
     - as 32
     - 0
     - as 32
   * - :doc:`34_drc_draws`
     - top
     - a8bbd3a (run 31's build, run 32's layouts)
     - DRC draws with --seed picked to reach every window of the rerouted nets: 4 seeded draws and run 32's own, every one passed; 22 of 22 such windows drawn
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - top 1,362 of 2,310 windows (content 1,328 of 2,236)
   * - :doc:`35_power_breakdown`
     - both
     - d1be17d (rebuilt, equal to its digests)
     - power check only on release 2.2's final layouts: tile 43.138 mW, top 71.208 mW without its tiles
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - as 32
   * - :doc:`36_power_trials`
     - tile
     - d11732d to d631999 (trial copies)
     - routed trial tiles of each power change, power check on each: 38.226 (SRAM gates), 35.397 (register gates), 30.789 (both), 26.864 mW (with write-back of changed words)
     - +29.2, +28.6, +24.6, +30.8 at the router
     - 0
     - +11.0, +13.2, +10.5, +13.6 at the router
     - 0 router violations
     - not run
     - 32,422, 29,552, 29,012, 29,904 final cells
   * - :doc:`37_release`
     - both
     - 7c19abb
     - release run of 3.0 from a clean clone with --record: SIGNOFF PASS at both levels, own checks passed; tile 26.91 mW, top 286.57 mW; 105 min 29 s
     - +38.3 tile, +148.9 top, +53.3 flat
     - 0
     - +13.0 tile, +19.2 top, +13.0 flat
     - 0 router violations
     - 0
     - tile 4,478 um2, top 1,604 um2 of own cells
   * - :doc:`38_record`
     - both
     - 7c19abb (run 37's build)
     - second sign-off of each level without --record: SIGNOFF PASS at both levels, record 17 of 17 at each
     - as 37
     - 0
     - as 37
     - as 37
     - 0
     - as 37
   * - :doc:`39_drc_draws`
     - both
     - 7c19abb (a build equal to run 37's)
     - seeded DRC draws, every one passed: tile seeds 1 to 10, top seeds 1 and 2, with runs 37 and 38's own
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - tile 126 of 234 windows (content 125 of 225), top 988 of 2,310 (content 961 of 2,215)
   * - :doc:`40_repair_trials`
     - tile, both for flat timing
     - d83e4ce to cec0e9a (development build)
     - cycle-budget trials and two searches of windows, SRAM power on the routed tile, flat timing with the SRAM derates; merge-heavy window 6,056 to 4,737 cycles
     - +27.3 tile at route
     - 0
     - +13.4 tile at route
     - 0 router violations
     - 0
     - 26,448 synthesis cells, 53.6% utilization at placement
   * - :doc:`41_release_attempt`
     - both
     - cec0e9a
     - release run: SIGNOFF PASS at both levels; own check check-bench-tile failed on the netlists (a read 10 ps after the reset pin); 5,654 s
     - +32.8 tile, +122.1 top
     - 0
     - +12.9 tile, +19.4 top
     - 0 router violations
     - 0
     - tile 4,709 um2, top 1,569 um2 of own cells
   * - :doc:`42_release`
     - both
     - 1fbab27
     - release run of 3.1 from a clean clone with --record: SIGNOFF PASS at both levels, own checks passed; tile 36.20 mW, top 360.87 mW with SRAMs at their estimates; 101 min 16 s
     - +32.8 tile, +122.1 top, +40.1 flat
     - 0
     - +12.9 tile, +19.4 top, +13.0 flat
     - 0 router violations
     - 0
     - tile 4,709 um2, top 1,569 um2 of own cells
   * - :doc:`43_exact_labels`
     - tile
     - 8018303 with ``runs/43_exact_labels.patch`` (scratch build)
     - trial of lanes that carry each seed's root: bench passed, budget windows 4,707 to 4,727 cycles; placement only, utilization check failed
     - +33.7 tile at placement
     - 0
     - not repaired
     - not routed
     - not routed
     - 38,553 synthesis cells, 61.8% utilization at placement
   * - :doc:`44_bench_mutants`
     - both
     - b79ee79
     - release run again with benches that catch two more mutants: SIGNOFF PASS at both levels, own checks passed, layouts equal to release 3.1's; 108 min 39 s
     - as 42
     - as 42
     - as 42
     - as 42
     - 0
     - as 42
   * - :doc:`45_drc_draws`
     - top
     - 1fbab27 (the release clone of run 42)
     - seeded DRC draws, every one passed: top seeds 1 to 8, with run 42's own
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - top 1,827 of 2,310 windows (content 1,761 of 2,209)
