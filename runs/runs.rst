Runs
====

One row for each run that decided something. Slack is at SS for setup and
at FF for hold, in ps, with the 35 ps and 8 ps uncertainties and 5% derates
in. Area is the standard-cell area without fill, taps or macros. Figures on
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
     - area (um2)
   * - :doc:`01_tile_trial`
     - tile
     - a908414
     - global placement
     - +87.1
     - 0
     - not repaired
     - not routed
     - not routed
     - 4,390
   * - :doc:`02_tile_route`
     - tile
     - b6bae7f
     - routed, filled, GDS
     - +59.8
     - 0
     - +14.8
     - 1 edge, 1 track
     - 0
     - 4,670
   * - :doc:`03_top_standin`
     - top
     - 08a1a5b
     - routed on a stand-in tile
     - met (ideal clocks)
     - 0
     - not repaired
     - 0
     - 0
     - about 850
