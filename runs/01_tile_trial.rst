Tile trial synthesis and placement
==================================

The first full-size tile RTL went through synthesis, floorplan, grid, scan
swap, global placement, scan stitching, repair and legal placement at
1.142 ns (flow of commit a908414, RTL as committed in e6fbf79).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 28,848, of them 5,619 registers
   * - outline from area after scan at 54%
     - 120.96 x 170.64 um
   * - pin channels between facing banks
     - 10.23 um (widest channel 10.71 um)
   * - scan
     - 5,617 flops swapped, 4 chains of 1,404 to 1,405
   * - placed cells (no taps or macros)
     - 31,436, of them 787 SLVT (2.5%)
   * - utilization, own check
     - 54.6%
   * - setup at SS before and after repair
     - +16.9 ps, then +87.1 ps, TNS 0

The worst placed paths ran through the 32-bit MAX_CYCLES counter of the
register unit (+87.1 to +88.0 ps).

Decision
--------

* ROOT_ENTRIES stays 64. The tile synthesizes to 26,700 to 29,800 cells with
  64 entries, depending on the synthesis effort and the register policy, which
  is already above the planned 26,000. A larger table only adds cells, so 64
  is the value nearest the plan.
* The outline grows north, since the macro row fixes the width and a core
  wider than 124 um would break the 12 um channel limit.

Not checked in this run: hold, routing, equivalence.
