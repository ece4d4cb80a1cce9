Top floorplan, clock and power plan
===================================

``ldec_top`` is a die of 520.128 x 390.960 um (4:3) that holds the eight
hardened tiles in two rows of four, a central spine of top logic and the
receive PHY ``u_phy`` at the west end of the spine. The floorplan scripts
find every block by query and take its size from its abstract, so a tile of
a slightly different size moves the rows without edits. We give the sizes in
micrometres and the delays at the slow corner (SS, 0.63 V, 100 C) with the
5% late derate, unless a line says otherwise.

Outline
-------

The die is set by the tiles. A tile is 120.096 x 155.088 um. Four tiles and
three channels of 7.776 um span 503.712 um, and margins of 8.208 um on both
sides give the width. Two tile rows, a spine of 60.480 um and margins of
10.152 um give the height. Both sizes are multiples of 0.432 um (site width
and the M3 to M5 tracks) and 2.16 um (row height and the M4 pitch), so tile
pins and rows land on tracks.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile_0`` .. ``u_tile_3``
     - 8.208 + 127.872 c
     - 10.152
     - R0
   * - ``u_tile_4`` .. ``u_tile_7``
     - 8.208 + 127.872 c
     - 225.720
     - MX
   * - ``u_phy``
     - 1.152
     - 175.488
     - R0
   * - spine
     - 0 to 520.128
     - 165.240 to 225.720
     -

Here c is the column, 0 to 3 from west to east, and tile t sits in column
t mod 4. The pin edge of a tile is north in R0, so the south row faces the
spine directly and the mirrored north row faces it too. All channels, to
the die edge included, are between 7.8 and 10.2 um, under the 12 um that
the specification allows. Each tile and the PHY get a placement keep-out of
1 um.

Spine
-----

The spine carries the receive path, the result collection, the AXI slave and
the register bridge. At the current synthesis the top has about 6,200 cells
in 900 um2, against about 27,000 um2 of spine beside the PHY, so the spine
is sized by its wires and not by its cells. We place at a target density of
0.35. In the trial the placer put the receive path and the tile router
between x = 130 and 180 um, the result collection and the register bridge
in the middle of the spine, and the AXI slave in its east half, next to the
``s_axi_`` pins.

The widest cut is just east of the tile router, where the beats for six
tiles (6 x 49 wires), their register read data (6 x 33), results (6 x 17)
and the register request bus (about 45) pass, about 640 wires in all. The
spine offers about 1,260 M4 and 940 M6 tracks, and the M6 supply stripes
take about 11% of M6.

Beats leave the tile router (stage 4) at the spine's west end and pass two
spine stages on their way to a tile. Each tile's stages are held by an
inclusive region in the half of the spine next to that tile:

* the east stage (``u_spine_east_t``, stage 6) at the middle of the tile's
  pin edge,
* the west stage (``u_spine_west_t``, stage 5) halfway between the tile
  router (x = 160 um) and the east stage.

For column 3 the two hops are about 150 um each, which a buffered wire
covers in well under half a cycle. The regions are 30 x 9 um.

PHY
---

``u_phy`` closes the spine at the west edge, centred in the band, with
10.25 um strips of spine north and south of it. Its origin lies on the M7
grid (0.064 um) and the M4 grid (0.048 um), so its M7 supply stripes and its
M4 pins sit on tracks. The signal pins face east. ``rx_capture``, which
holds the capture flops of ``rx_data``, the registered PHY controls and the
synchronizers of ``lock`` and ``lane_ok``, is held by an inclusive region of
20 x 40 um along the PHY's east edge. The constraints bound the two status
paths to 300 ps as well.

The PHY views are written by ``scripts/gen_phy_views.py`` from the SerDes
figures in the specification (section PHY). The internal clock insertion is
folded into the PHY's timing arcs, as for any extracted hard-macro model:

.. list-table::
   :header-rows: 1

   * - figure at the ``clk`` pin
     - SS
     - TT
     - FF
   * - internal insertion
     - 110 ps
     - 80 ps (estimate)
     - 55 ps (estimate)
   * - ``clk`` to ``rx_data`` valid, at 3 fF
     - 260 ps
     - 180 ps (estimate)
     - 120 ps
   * - setup of the controls
     - -30 ps
     - 0 ps
     - 25 ps
   * - hold of the controls
     - 150 ps
     - 120 ps
     - 95 ps

The setup and hold are the internal register's 80 ps and 40 ps moved by the
insertion.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - y (um)
     - ports
   * - west, north of the PHY
     - 217.5 to 224.7
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``
   * - west, south of the PHY
     - 166.2 to 173.5
     - ``scan_in`` and ``scan_out`` 0 to 3 and 8 to 11
   * - east
     - 166.2 to 224.7
     - ``res_*``, ``s_axi_*``, ``scan_in`` and ``scan_out`` 4 to 7 and 12
       to 15

All pins are on M4. Top chain c passes through tile c/2, so the scan ports
sit on the side of their tiles: chains 0 to 3 and 8 to 11 belong to columns
0 and 1.

Clock
-----

``clk`` enters on the west edge north of the PHY. The trunk runs east along
the north strip past the PHY and then along the spine on M6, the horizontal
layer, at double width. Drops on M7 reach each tile's clock pin on its spine
edge. ``axi_clk`` enters beside ``clk`` and needs a lighter trunk, because
only the AXI slave and the register bridge use it, and both lie in the
middle and east of the spine.

The insertion limit is 595 ps from the block's clock pin to every flop and
macro clock pin. We derive the top's share to the farthest tile pin
(column 3, about 480 um of trunk) with M6's RC of 11.9 ohm/um and
0.176 fF/um at minimum width. At double width a 150 um segment has
0.9 kohm and 30 fF, so its wire adds 10 ps, and a BUFx12f driving it takes
48 ps with the derate.

.. list-table::
   :header-rows: 1

   * - part
     - delay
   * - port, driver and root buffer
     - 40 ps
   * - trunk, 3.2 segments of 150 um at 58 ps
     - 190 ps
   * - M7 drop and the last buffer before the tile pin
     - 50 ps
   * - detour around the PHY and balance between the tiles
     - 50 ps
   * - top tree to a tile pin
     - 330 ps
   * - inside a tile
     - 200 ps
   * - margin
     - 65 ps
   * - total
     - 595 ps

The 100 ps skew limit holds across both levels, so the top's own flops must
be clocked near the tiles' flops, at 530 ps +/- 50 ps, and not at the tile
pins. The top's leaf trees therefore take about 200 ps more than the tile
drops.

``u_phy``'s clock pin may take at most 485 ps, because its 110 ps counts
inside the limit. We aim it at 420 ps, so that the PHY's internal register
lines up with the flops around it at 530 ps. The tree builder can't see the
PHY's insertion (its view has no clock-tree arcs), so the clock tree stage
has to take the PHY's pin off the leaf tree and hang it on the trunk tap of
the west spine. With that placement the interface has this room:

* ``rx_data`` at SS arrives 150 ps after the capture flops' clock edge, which
  leaves about 900 ps.
* ``rx_data`` hold at FF: data comes 65 ps after the capture edge, against
  a hold need of about 20 ps.
* Control hold at FF: the pin needs data 40 ps after the control flops'
  edge, so the six control nets take a few hold buffers.

Power
-----

The grid is built by ``flow/ldec_top/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - stripes under the top cells
     - 0.12
     - 5.4
   * - M6
     - stripes under the top cells
     - 0.288
     - 5.4
   * - M7
     - over tiles and spine, with vias to the tiles' M6 pins
     - 0.544
     - 8.192
   * - M8, M9
     - mesh under the bumps
     - 1.6
     - 5.4

The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 um and 0.114 um, to
keep the kit's via spacing. M8 and M9 carry no signals, so the mesh is dense,
with the 1.0 um gap that straps of 1.0 um and wider need.
The M8 and M9 mesh is cut over the PHY's west 40 um, where its analog bumps
stand.

Bumps sit on a 40 um array centred on the cut, with VDD and VSS in a
checkerboard. The cut's own site is left out, and its north, south and east
neighbours each hold a pair of a VDD and a VSS bump, so the PHY is fed from
three sides. That gives 61 VDD and 58 VSS bumps. ``pdn.tcl`` writes the feed
points to ``build/ldec_top/floorplan/power_sources.toml``: four points on
every M9 strap of the bump's net under each 16 um bump, as a ``[power]``
table with ``sources.VDD`` and ``sources.VSS``. The top's sign-off
configuration names that file among its includes, so the sources follow
the grid whenever it is built again.

PHY supply
~~~~~~~~~~

The PHY draws 60 mW from 0.004 mm2, 86 mA at 0.70 V, and its west 40 um has
no mesh above it. It is fed three ways:

* M8 straps over its east 60 um join its M7 stripes directly.
* Each of its M7 stripes runs on through the strips north and south of it,
  across the strips' M8 straps, one or two of each net in a strip. The top draws
  these extensions itself, because the PHY's view ends at its edge.
* The bump pairs on the cut's north, south and east sides feed those straps
  through M9.

The PHY's stripes are 0.544 um wide at a pitch of 2.048 um for each net (49
of VDD and 48 of VSS), and M7 has 0.40 ohm per square, so a stripe has
0.74 ohm/um. The worst stripes are those under the cut:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop
   * - along a 40 um stripe fed at both ends (1.75 mA, I R / 8)
     - 6.5 mV
   * - extension to the nearest strip strap (0.88 mA, 2.5 um)
     - 1.6 mV
   * - M8 straps of the strip to the M9 straps
     - 0.5 mV
   * - M9 to the bump pair (20 um)
     - 1.6 mV
   * - total
     - 10.2 mV, 1.5% of 0.70 V

The top's share of the 3% limit is 2.0%, 14 mV at 0.70 V, and the tiles keep
1.0%. The rest of the top is far below its share: the tiles draw about 50 mW
each (SRAM estimates of 27 mW and about 23 mW of logic, both estimates), the
whole die about 470 mW, 11 mA a bump.

Trial on stand-ins
------------------

We took the top through synthesis, floorplan, grid and placement with a
throwaway tile abstract of the planned size, the tile's ports and a 50 mW
leakage figure, and with the committed PHY views. The flow ran clean:

* about 6,200 cells from synthesis, every tile, the PHY, the capture flops
  and all 16 spine stages placed by query, 164 pins placed on their edges.
* Both supply nets fully connected (``check_power_grid``), and no VDD and VSS
  shapes closer than the M7 and M8 spacing around the PHY.
* Global and detailed placement legal, with no setup miss at ideal clocks.
* Sign-off's early checks (constraints, exceptions, taps) passed in both
  modes, and so did its checks of the macros and the grid.
* A stock clock tree, as a first look and not the top's tree, reached the
  tile pins at 293 to 315 ps and the PHY's pin at 402 ps, against budgets
  of 330 ps and 485 ps. The stand-in tiles have no inner clock tree, so the
  skew between top and tile flops means nothing yet.
* Global routing after that tree had no overflow and used 7.7% of M4 and
  7.4% of M6. Its tightest spot was the PHY's pin row.
* Detailed routing of the placed design ended with no violation, the pins
  of the PHY and the tiles and the PHY's M7 extensions included.

A static drop run at SS (0.63 V, 95 mA in the PHY) with the bumps as
sources gave:

.. list-table::
   :header-rows: 1

   * - where
     - VDD
     - VSS
   * - top cells, worst
     - 2.4 mV
     - 5.1 mV
   * - tile pins, worst
     - 3.7 mV
     - 4.1 mV
   * - PHY, one lumped node
     - 15.9 mV (2.5%)
     - 17.7 mV (2.8%)

Scaled to the typical corner (86 mA at 0.70 V) the PHY reads 2.1% and 2.3%,
just over the 2.0% share, against 1.5% by hand. The analysis reports the
PHY as a single node, and we have not confirmed how it spreads the PHY's
current over the stripes, so its figure may be harsher than the real spread
load. The PHY is still the first thing to check when sign-off reads the
real tiles. With the mesh at a pitch of 10 um for each net the PHY read
3.5% and 3.9% at SS, so the dense M8 and M9 are needed.
