Tile routing, GDS and views
===========================

The tile went from its clock tree through hold repair, global and detailed
routing, fill, GDS and the hand-off views (flow of commit b6bae7f).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func / shift
     - +59.8 ps / +260.0 ps, TNS 0
   * - hold at SS / FF
     - +40.3 ps / +14.8 ps, TNS 0
   * - clock insertion at SS (timer, with derates)
     - 165 to 216 ps, skew 51 ps
   * - clock insertion at SS (tree builder)
     - 193.7 to 209.4 ps, skew 15.7 ps
   * - router violations
     - 0
   * - global route
     - 1 gcell edge 1 track over capacity (between bank 2 and bank 3)
   * - cells
     - 31,605 (LVT 1,204, RVT 30,022, SLVT 379: 1.2%)
   * - utilization
     - 55.5% of 20,015 um2

Hold repair added 186 buffers after the tree, 182 at global route and 169
after detailed routing. The flow keeps 10 ps of hold margin at FF for the flat timing
penalty of a hardened block.

From the timing report::

    slack SS: setup 59.8 ps (tns 0.0), hold 40.3 ps (tns 0.0)
    slack FF: setup 276.3 ps (tns 0.0), hold 14.8 ps (tns 0.0)
    cells: 31605 standard cells (LVT 1204, RVT 30022, SLVT 379, 1.2% SLVT), 3854 taps, 280430 fillers, 5 macros

Open after this run:

* The latest register is reached at 216 ps with derates, 16 ps over the
  tile's 200 ps share of the insertion budget. The top takes the tile's real
  latency from its Liberty view.
* The one overflowed gcell edge routed clean in detailed routing. A soft
  blockage over that channel is the first fix if it grows.
* The kit ships no layout for the fakeram macros, so they are empty cells in
  the GDS, with their pin shapes copied to drawn metal.
