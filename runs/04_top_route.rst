Top routing with the tile's abstract
====================================

The top was taken from synthesis to GDS with the routed tile's views (flow of
commit c41a72d with the abstract of c815707).

First attempt
-------------

With the tile's abstract as first written, detailed routing ended with 1,191
violations, 1,184 of them M5 spacing at the tiles' pins::

    every M5 pin on every tile lies 0.024 um from the abstract's M5 blockage,
    and M5 needs 0.072 um next to metal wider than 0.025 um

The abstract cut each pin hole at the layer's minimum spacing, but the
blockage around the hole is wide metal. The holes are now cut at the spacing
that the layer's table gives next to wide metal. The router then finished with
0 violations, and the sign-off routing check passed.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis / final)
     - 6,210 / 12,007 (6.2% SLVT)
   * - global route
     - no overflow
   * - router violations
     - 0
   * - setup SS func / shift
     - +187.3 ps / +268.3 ps
   * - hold SS / FF
     - +58.4 ps / +19.7 ps
   * - tile clock pins at SS (late)
     - 217 to 239 ps
   * - PHY clock pin at SS (late)
     - 308 ps, so its internal register is at 418 ps
   * - PHY rx_data capture, SS / FF
     - setup +823 ps, hold +131 ps / setup +981 ps, hold +42 ps
   * - PHY controls, SS / FF
     - setup +660 ps, hold +205 ps / setup +838 ps, hold +89 ps

Flat timing across both levels (each tile's netlist and parasitics under its
instance, run by scripts/flat_timing.tcl)::

    mode func, corner SS, flat
    slack SS: setup 63.8 ps (tns 0.0), hold 31.0 ps (tns 0.0)
    clock clk: 46778 flop and SRAM clock pins, early 286.6 to 375.6 ps, late 328.0 to 432.2 ps latency
    clock clk: 1469 pins more than 100 ps ahead of the latest
    mode func, corner FF, flat
    slack FF: setup 283.3 ps (tns 0.0), hold -7.3 ps (tns -304.0)

Open after this run:

* Flat hold at FF is -7.3 ps (TNS -304 ps) at SRAM data inputs inside tiles
  1 to 7, which meet +14.6 ps in the tile's own run. The tile's hold margin
  (10 ps) is too small for the way the top's tree arrives at the tile pins.
* The late clk insertion spreads over 104 ps flat at SS, against 100 ps.
  Tile pins differ by only 22 ps, so most of the spread lies inside the
  tiles (about 112 to 196 ps after the tile pin with the derates).
* The worst insertion is 432 ps, well inside 595 ps.
