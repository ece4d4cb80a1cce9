Integration notes
=================

``ldec_top`` is handed to chip integration as one hardened block. These notes
list what comes with it and what the chip must provide.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout. Nothing below is
committed except the PHY's views and the bump list.

.. list-table::
   :header-rows: 1

   * - view
     - path
   * - top GDS, with the eight tiles merged
     - ``build/ldec_top/final/ldec_top.gds``
   * - top netlist, DEF, SPEF
     - ``build/ldec_top/final/ldec_top.{v,def,spef}``
   * - tile GDS, netlist, DEF
     - ``build/ldec_tile/final/ldec_tile.{gds,v,def}``
   * - tile abstract and timing views (SS, TT, FF), SPEF
     - ``build/ldec_tile/views/ldec_tile.lef``, ``ldec_tile_{SS,TT,FF}.lib``,
       ``ldec_tile_{SS,TT,FF}.spef``
   * - PHY abstract and timing views
     - ``views/rx_phy/rx_phy.lef``, ``rx_phy_{ss,tt,ff}.lib``, written by
       ``scripts/gen_phy_views.py``
   * - constraints
     - ``constraints/ldec_top.sdc`` (mode by ``SIGNOFF_MODE``),
       ``constraints/ldec_tile_{func,shift}.sdc``
   * - bump feed points
     - ``flow/ldec_top/power_sources.toml``, written by the grid stage
       (``flow/ldec_top/pdn.tcl``) and refreshed by ``make top-power-sources``

The block's own Liberty view is not written yet; the top is timed flat with
``scripts/flat_timing.tcl``.

Clocks and resets
-----------------

* ``clk`` (875 MHz) and ``axi_clk`` (437.5 MHz) come from one source with
  rising edges aligned. The block balances both trees to about 385 to 430 ps
  at SS, so the chip must bring the two pins within its own skew budget.
* Insertion from the ``clk`` pin is at most 432 ps at SS to every flop and
  SRAM clock pin, the PHY's 110 ps included, against 595 ps.
* ``rst_n`` and ``axi_rst_n`` are asserted asynchronously and must stay low
  for at least 8 ``clk`` and 4 ``axi_clk`` cycles.

Tile budgets
------------

Every tile input is registered at the tile edge. The top's spine flop beside
the tile drives ``in_`` and ``reg_`` with 600 ps of the 1,142 ps cycle left to
the tile, and ``res_ready`` with 400 ps, because it pops the result queue in
the same cycle. Tile outputs leave 700 ps to the top. The tile's own clock
insertion is 194 to 209 ps at SS (216 ps with the 5% derate).

Pins and power
--------------

* ``clk``, ``axi_clk``, the resets and half of the scan pins are on the west
  edge beside the PHY; ``s_axi_``, ``res_`` and the other scan pins are on the
  east edge of the spine.
* The block's supplies are an M8/M9 mesh fed from a bump array at about
  40 um pitch, cut over the PHY's west 40 um, where the PHY's own analog bumps
  sit. Core supply bumps stand along the cut's north, south and east sides.
* Signals use M1 to M7 at the top and M1 to M6 in the tiles.
