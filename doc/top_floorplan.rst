Top floorplan, clock and power plan
===================================

``ldec_top`` is a die of 542.160 x 410.400 um (1.32:1) that holds the eight
hardened tiles in two rows of four, a central spine of top logic and the
receive PHY ``u_phy`` at the west end of the spine. The floorplan scripts
find every block by query and take its size from its abstract, so a tile of
a slightly different size moves the rows without edits. Sizes are in
micrometres and the delays at the slow corner (SS, 0.63 V, 100 C) with the
5% late derate, unless a line says otherwise.

Outline
-------

The specification asks for a rectangle of about 4:3 with channels of at
most 12 um. The routed tile is 120.960 x 170.640 um, so four tiles span
483.840 um and two rows 341.280 um, and the die follows from three numbers:
the channel between tile columns, the margins, and the spine height.

* Width: with channels and side margins of 11.664 um (27 sites, under the
  12 um limit), four tiles and five gaps give 542.160 um. That is the widest
  die the channel limit allows with this tile.
* Spine: the spine must hold the 40 um PHY with strips north and south of it
  for the clock and reset pins, the clock trunk and the PHY's supply
  extensions. The widest cut of the spine needs about 640 wires (see Spine);
  56.160 um gives 1,170 M4 and 877 M6 tracks, twice that. The first layout
  had 60.480 um.
* Height: two tile rows, the spine and margins of 6.480 um at the north and
  south edges give 410.400 um. Those margins carry only the supply mesh.

That gives 1.321:1. The first outline, 523.584 x 423.360 um, was 1.24:1:
its 7.8 um channels and 60.5 um spine made it narrow and tall. A 4:3 die
with the same spine would have needed 16 um channels. The tile keeps its
shape rather than widening toward a 124 um core (about 126 x 164 um, which
gives about 1.33:1 as well), because the tile is signed off on its present
macro row, and a wider core leaves its macro channels at the 12 um limit
(see the tile floorplan, Outline). The die holds 222,500 um2, under the
225,000 um2 goal. ``make top-check`` holds the aspect between 1.30 and 1.37,
every channel at 12 um or less and the PHY in the spine at the west edge.

The width is a multiple of 0.432 um (site width and the M3 to M5 tracks) and
the height a multiple of 2.16 um (row height and the M4 pitch), so tile pins
and rows land on tracks.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile_0`` .. ``u_tile_3``
     - 11.664 + 132.624 c
     - 6.480
     - R0
   * - ``u_tile_4`` .. ``u_tile_7``
     - 11.664 + 132.624 c
     - 233.280
     - MX
   * - ``u_phy``
     - 1.152
     - 185.280
     - R0
   * - spine
     - 0 to 542.160
     - 177.120 to 233.280
     -

Here c is the column, 0 to 3 from west to east, and tile t sits in column
t mod 4. The pin edge of a tile is north in R0, so the south row faces the
spine directly and the mirrored north row faces it too. The channels
between columns and at the east and west edges are 11.664 um, and the
margins at the north and south edges 6.480 um. Each tile and the PHY get a
placement keep-out of 1 um.

Spine
-----

The spine carries the receive path, the result collection, the AXI slave and
the register bridge. At the current synthesis the top has about 6,200 cells
in 900 um2, against about 27,000 um2 of spine beside the PHY, so the spine
is sized by its wires and not by its cells. Placement runs at a target density of
0.35. In the trial the placer put the receive path and the tile router
between x = 130 and 180 um, the result collection and the register bridge
in the middle of the spine, and the AXI slave in its east half, next to the
``s_axi_`` pins.

The widest cut is just east of the tile router, where the beats for six
tiles (6 x 49 wires), their register read data (6 x 33), results (6 x 17)
and the register request bus (about 45) pass, about 640 wires in all. The
spine offers about 1,170 M4 and 877 M6 tracks, and the M6 supply stripes
take about 11% of M6.

Beats leave the tile router (stage 4) at the spine's west end and pass two
spine stages on their way to a tile. Each tile's stages are held by an
inclusive region in the half of the spine next to that tile:

* the east stage (``u_spine_east_t``, stage 6) at the middle of the tile's
  pin edge,
* the west stage (``u_spine_west_t``, stage 5) halfway between the tile
  router (x = 160 um) and the east stage.

For column 3 the two hops are about 150 um each, which a buffered wire
covers in well under half a cycle. The regions are 30 x 7 um, so that the
west stage of column 0 stays clear of the PHY's capture region.

PHY
---

``u_phy`` closes the spine at the west edge, centred in the band, with
strips of 8.2 and 8.0 um of spine south and north of it. Its origin lies on
the M7 grid (0.064 um) and the M4 grid (0.048 um), so its M7 supply stripes
and its M4 pins sit on tracks. The signal pins face east. ``rx_capture``, which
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
     - 233.6 to 240.9
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``
   * - west, south of the PHY
     - 182.4 to 189.6
     - ``scan_in`` and ``scan_out`` 0 to 3 and 8 to 11
   * - east
     - 182.4 to 240.9
     - ``res_*``, ``s_axi_*``, ``scan_in`` and ``scan_out`` 4 to 7 and 12
       to 15

All pins are on M4. Top chain c passes through tile c/2, so the scan ports
sit on the side of their tiles: chains 0 to 3 and 8 to 11 belong to columns
0 and 1.

Scan
----

The top's 1,856 flops become scan flops after the floorplan, four of them
(the reset synchronizers, which have an asynchronous reset) behind a scan
mux. Each of the 16 chains runs from its ``scan_in`` port through two chains
of its tile and out at ``scan_out``, as the RTL connects them. The top's
flops are stitched after the first global placement, in front of the tile:
they are split into four equal groups by x, one for each tile column, and
each group into four by y, the southern two for the south tile's chains. A
segment of 116 flops is walked nearest first from its ``scan_in`` port and
ends at the tile's chain input. A synchronizer's first stage never ends a
segment. ``axi_clk`` flops share the chains with ``clk`` flops, which is
safe because both clocks come from one source with aligned edges.

Spare cells
-----------

The top holds spare cells for metal-only fixes in the same groups as the tile (Tile floorplan and
budgets, section Spare cells): two inverters, a buffer, NAND2, NOR2, ``AO32``, ``OA332``, ``XOR2``,
the ``AO22`` select and two scan flops, all RVT, with a tie-low that holds every input and a free
tie-high. The same stage script places them, with the same naming (``spare_gNN_ROLE``), status,
clocking and protection, after the top's global placement and scan stitch.

**Count.** The top's own logic had 11,901 standard cells in 2.0 (run 23), so 1% to 2% is 119 to 238
cells, or 9 to 18 groups. The top's 1,896 function flops lie along 494 um of the spine (x from 36 to
530 um) in a band 54 um high, and the capture flops stand in the strips north and south of the PHY.
A group reaches 22 um from its centre, less than the band's half height of 27 um, so where the flops
are dense the band needs two groups across it, and the receive path, the spine stages west and east,
the tile router, result collection and the AXI4-Lite registers each need groups of their own. The
greedy cover needed 18 groups, 234 cells, which is 1.97% of the top's 11,866 cells in run 28. That is
the top of the 1% to 2% range, and the top gets those 18 and no more (``spare_min_groups`` is 14),
all of them among the spine logic. An earlier layout (run 26), whose groups were chosen before
legalization, needed 20.

With so few groups for the rule, 16 of the 18 are the only group within 30 um of some flop. After a
fix has spent one of them, a second fix nearby reaches up to 100 um to the next complete group (the
AXI4-Lite registers at the east edge have one group), or takes the cells that the first fix left in
the spent group.

**Placement.** Candidates are free two-row segments in the spine. The tiles and the PHY, with a
clearance of 1 um, block the rows, and the inclusive regions of the capture flops and spine stages
admit spares like any other cell. The spine is placed at a density of 0.35, so the second
legalization moves flops little, and the largest flop-to-group distance in the final top of run 28
is 24.4 um.

Clock
-----

``clk`` enters on the west edge north of the PHY. The trunk runs east along
the north strip past the PHY and then along the spine on M6, the horizontal
layer, at double width. Drops on M7 reach each tile's clock pin on its spine
edge. ``axi_clk`` enters beside ``clk`` and needs a lighter trunk, because
only the AXI slave and the register bridge use it, and both lie in the
middle and east of the spine.

The insertion limit is 595 ps from the block's clock pin to every flop and
macro clock pin. The top's share is derived to the farthest tile pin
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
inside the limit. The plan aims it at 420 ps, so that the PHY's internal register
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

Tree as built
~~~~~~~~~~~~~

The tree builder reads each tile's clock pin as a sink with the insertion
delay that the tile's Liberty gives (182 to 205 ps at SS, by slew), so it
reaches the tile pins that much before the top's flops. It works with
SLVT buffers (BUFx4 to BUFx12, BUFx16f at the root) and a skew target of
40 ps. The nets that drive only tree buffers and tile clock pins, 79 of
them, form the trunk and the drops and are kept on M6 and M7. The leaf nets
at the top's flops use the normal layers.

The tree builder balances each clock on its own. ``axi_clk`` drives only
182 flops in the spine, so its tree came out about 170 ps shorter than
``clk``'s, and every crossing between the two took a row of hold buffers (17
on the worst path, which was then the setup limit at 94 ps). The clock tree
stage therefore puts BUFx4 cells one at a time between the ``axi_clk`` port
and its tree until the mean arrivals at the flops of both clocks meet. It
took eight, and the worst setup slack rose to 196 ps.

The PHY's pin is taken off the clock net before the tree is built. After
it, a BUFx4 beside the pin is hung on the tree buffer that is nearest the
pin among those whose output comes about one buffer delay ahead of the aim.
The aim is the mean arrival at the ``rx_capture`` flops less the PHY's
110 ps, and at most 455 ps.

The tile's clock pin sits at x = 55.9 um, inside the pin row (24.4 to
96.5 um) and 4.6 um west of its middle. For the top this only moves the M7
drop along the trunk, a few ps at most, so the tree does not depend on
where in the row the pin lies.

Routed and extracted, at SS with the late derate:

.. list-table::
   :header-rows: 1

   * - clock pins
     - latency at the pin
     - at the flops behind it
   * - top flops on ``clk`` (1,674)
     - 380 to 416 ps
     - 380 to 416 ps
   * - top flops on ``axi_clk`` (182)
     - 413 to 420 ps
     - 413 to 420 ps
   * - tile pins
     - 211 to 230 ps
     - 323 to 426 ps (flat)
   * - ``u_phy/clk``
     - 299 ps
     - 409 ps, with its 110 ps

Timed flat with the tiles' routed netlists and parasitics, the latest of
the 46,778 flop and SRAM clock pins on ``clk`` sees its edge at 426 ps,
against the 595 ps limit. The late arrivals spread over 103 ps, and 1,124
pins (2.4%) lie more than 100 ps ahead of the latest. The tile pins differ
by only 19 ps, so most of the spread comes from inside the tiles, whose
trees reach their flops 112 to 196 ps after the pin in this run. The clock
gates are clocked up to 160 ps ahead of their flops on purpose, which
reports of skew between registers count.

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
three sides. That gives 73 VDD and 72 VSS bumps. The grid stage writes the
feed points as a ``[power]`` table with ``sources.VDD`` and ``sources.VSS``,
four points on every M9 strap of the bump's net under each 16 um bump (876
for VDD and 844 for VSS). The die is fixed by the tiles, so the table is
committed as ``flow/ldec_top/power_sources.toml``. ``make top-power-sources``
copies it from the grid stage after a change of the die or the mesh, and
``make top-power-sources-check`` fails when the two differ. The
top's sign-off configuration takes it in with a list of includes::

    include = ["signoff/ldec_top.limits.toml", "flow/ldec_top/power_sources.toml"]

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

The top was taken through synthesis, floorplan, grid and placement with a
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
PHY as a single node, and how it spreads the PHY's
current over the stripes was not checked, so its figure may be harsher than
the real spread load. The PHY is still the first thing to check when sign-off reads the
real tiles. With the mesh at a pitch of 10 um for each net the PHY read
3.5% and 3.9% at SS, so the dense M8 and M9 are needed.

Layout with the routed tiles
----------------------------

The top was taken from synthesis to GDS on the routed tile's views. The
routed tile is 15.6 um taller than the stand-in, so the die grew to
523.584 x 423.360 um. The flow stages are ``top-synth``, ``top-floorplan``,
``top-place``, ``top-cts``, ``top-hold``, ``top-grt``, ``top-route``,
``top-final`` and ``top-gds``. ``top-report`` times both modes at SS and FF on
the final extracted wires, one corner a session, and ``top-flat`` times the
whole die with the tiles' netlists and parasitics.

Tile abstract
~~~~~~~~~~~~~

With the tile's abstract as written, detailed routing ends with 1,184
spacing violations on M5, two at each M5 pin of every tile. The abstract
cuts its M5 obstruction 0.024 um around each pin, which is M5's minimum
spacing, but M5's spacing table asks 0.072 um from metal wider than
0.025 um, and the obstruction is that wide. Any wire onto the pin then
breaks the rule. With the M5 obstruction marked ``DESIGNRULEWIDTH 0.024``,
or with cuts of 0.072 um, in a copy of the abstract, the same top routes
with no violation, and the tile's merged GDS is unchanged. Sign-off's routing check reads the
abstract as written, so it finds 1,225 such markers even on the layout
routed with the marked copy, and nothing else (no open, short or wire
outside the die). The fix belongs in the tile's abstract, and the final
stage refuses the top until then. The figures below come from the run on
the marked copy.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 6,210 cells, 1,856 flops, -19 ps at ideal clocks (reset fan-out)
   * - placement
     - 8,156 cells, setup met at ideal clocks, 16 chain segments of 116 flops
   * - clock tree
     - 138 tree buffers, 8 ``axi_clk`` delay buffers, 1 PHY tap
   * - hold repair (SS and FF together)
     - 656 buffers, then 393 at global route and 409 after detailed routing
   * - global route
     - no overflow, M4 9.2%, M6 9.7%, M7 0.3%
   * - detailed route
     - no violation (1,191 with the tile's abstract as written)
   * - final
     - 11,818 cells (6.3% SLVT), 15,926 taps and end caps, 233,889 fillers and decaps

The 1,460 hold buffers in the final layout end at 434 flop data inputs,
179 scan inputs and 33 other cells, in chains. At global route the repair also added 2,188
buffers on 2,111 nets that run into or over the tiles, for sharper edges
there. No limit asked for them, and they cost no slack.

Timing on the extracted wires, worst of each check:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +195.8 ps
     - +57.0 ps
   * - func, FF
     - +282.7 ps
     - +12.2 ps
   * - shift, SS
     - +266.6 ps
     - +57.0 ps
   * - shift, FF
     - +282.7 ps
     - +12.2 ps
   * - func, SS, flat
     - +63.8 ps
     - +23.9 ps
   * - func, FF, flat
     - +282.7 ps
     - -7.3 ps

Sign-off's timing groups (slack, clocks, electrical and sdc) passed on this
layout in both modes, with 190.6 ps of setup and 18.0 ps of hold slack.

The flat hold misses at FF are all inside tiles 1 to 7, at the data pins of
their SRAMs (11 ends in each). The tile meets these by 14.8 ps alone, so it
needs more hold margin at its SRAM inputs for the clock it sees in the die.
One more miss, 4.1 ps on the first flop of chain 1, comes from its
``scan_in`` port: port budgets count from the mean clock arrival at the
registers, which in the flat run takes in the tiles' flops too.

PHY interface:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``rx_data`` into the capture flops, setup
     - +808.7 ps
     - +972.5 ps
   * - ``rx_data`` into the capture flops, hold
     - +145.0 ps
     - +48.5 ps
   * - control pins, setup
     - +587.4 ps
     - +802.2 ps
   * - control pins, hold (150 ps and 95 ps at the pin)
     - +162.7 ps
     - +75.0 ps

Fill
~~~~

Plain fillers alone would need about 1.5 million cells in the mostly empty
spine, which makes the DEF 150 MB and the GDS 200 MB. The final stage
places DECAPx10 first and closes the rest with fillers, 234,000 cells in
all, and the router's fresh check afterwards finds nothing.

Open points of that layout, and where they ended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were open on the first outline. On the present outline, in the
release run (run 12):

* The tile abstract's M5 cuts: the abstract script now keeps the spacing
  that each layer's table gives next to wide metal around every pin hole
  (72 nm on M5), and sign-off's routing check passes on the top.
* Flat hold at the tiles' SRAM inputs: the -7.3 ps came from an analysis
  that left tiles 1 to 7 without parasitics (run 08). The one flat check
  reads hold +11.0 ps at FF with every tile copy annotated.
* The flat spread on ``clk``: 49.0 ps at SS and 65.1 ps at FF, against
  100 ps, with every tile copy annotated.
* Static IR: sign-off counts each tile at its own run's 37.48 mW and the
  PHY at 60 mW, and reads 1.23% on VDD and 1.39% on VSS, under 2.0%.
* The exception ``set_false_path -hold -from`` on the PHY's ``lock`` and
  ``lane_ok`` pins is still in the top's constraints. Sign-off's slack
  check now names ``u_phy/lane_ok[0]`` to its synchronizer as the worst
  setup path in shift mode, so the timer sees paths from these pins;
  whether the hold exception matches each of them was not looked at again.

Release 2.0
-----------

Release 2.0 runs the top at 1.0 GHz (``clk`` 1.000 ns, ``axi_clk``
2.000 ns) with release 1.1's RTL. Timed at the new period, release 1.1's
routed top (run 17) met setup on its own paths by 58.2 ps and hold by
17.0 ps. Its only miss was the minimum period of 1.085 ns that the 1.1
tile's Liberty states for its clock pin, which is the tile's own worst
path. The flat run missed by 72.8 ps on the same tile paths in all eight
copies. The top therefore needs no change of its own beyond the new period
and the new tile's views, and the plan keeps it as it was.

* Threshold voltages. Synthesis and repair choose among LVT, RVT and SLVT
  cells by slack, as in the tile. Flops and clock buffers are chosen as
  before, and SLVT stays capped at 28% at each level and over the chip.
* Sizing. The repair stages run against the 1,000 ps constraints with the
  flow unchanged.
* Placement and floorplan. The die (542.16 x 410.40 um), the tile rows,
  the 11.664 um channels, the spine and the PHY stay where they are. No
  report of run 17 or run 18 showed the outline or a channel binding.
* Clock tree. The trunk, the drops, the ``axi_clk`` delay buffers and the
  PHY's tap are built as before. The top's share to a tile pin is now
  265 ps (Tile budgets, section Clock insertion).
* PHY supply. The PHY's estimate rises to 68.6 mW. Scaled by 8/7, the hand
  estimate of section PHY supply gives 11.7 mV, 1.7% of 0.70 V, against
  the top's 2.0% share.

Run 18 synthesized and laid out both levels at 1.0 GHz with the flow
unchanged apart from the constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 timed at 1.0 GHz (run 17)
     - run 18
   * - top setup, SS, sign-off
     - +58.2 ps on its own paths, -85.0 ps at the tiles' minimum period
     - +68.3 ps
   * - top hold, FF, sign-off
     - +17.0 ps
     - +18.9 ps
   * - flat setup, SS / hold, FF
     - -72.8 / +11.0 ps
     - +46.2 / +10.3 ps
   * - placed cells of the top
     -
     - 8,577 (LVT 15, RVT 8,558, SLVT 4)
   * - ``clk`` at the tile pins, late
     - 202.7 to 229.0 ps
     - 213.7 to 236.5 ps, ``u_tile_4`` the latest
   * - ``clk`` at the PHY's pin, late
     - 324.1 ps
     - 293.5 ps, 403.5 ps with its own 110 ps
   * - insertion over every clock pin, SS
     - 399.2 to 448.1 ps
     - 397.3 to 452.7 ps over 46,776 flop, 40 SRAM and the PHY's pins
   * - skew, SS (FF)
     - 49.0 ps (65.1 ps)
     - 55.4 ps (48.9 ps)

``make handoff`` on run 18's layouts passed all 169 of its checks, the clock
shares among them. The PHY's interface, the ``axi_clk`` tree and the static
drop were not recorded in run 18 and are left to release 2.0's sign-off run.

Release 2.1
-----------

Release 2.1 adds the spare stage (section Spare cells). To make room for
it, the placement stage is split in two: ``place.tcl`` places and stitches
the scan chains (``3_1_place_scan``), the spare stage fixes the groups
(``3_1_spares``), and ``place_detail.tcl`` buffers the ports, repairs and
legalizes (``3_2_place``), as the one stage did before. The floorplan, the
grid, the clock tree and the routing are 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 23)
     - release 2.1 (run 28)
   * - setup, SS, sign-off
     - +68.3 ps
     - +149.9 ps
   * - hold, FF, sign-off
     - +18.9 ps
     - +19.1 ps
   * - flat setup, SS / hold, FF
     - +55.8 / +9.7 ps
     - +49.7 / +10.4 ps
   * - placed cells, sign-off
     - 11,901
     - 11,866, of them 234 spares
   * - static drop, VDD and VSS
     - 1.41%, 1.59%
     - 1.42%, 1.59%
   * - largest flop-to-group distance
     -
     - 24.41 um

The top synthesized to 6,535 cells rather than 6,519, because it reads the
new tile's views. The flat setup figure lost 6.1 ps. Its worst path lies
inside ``u_tile_5``, from the sequencer's round counter to the read base,
whose launch clock arrives 50 ps after its capture clock in the re-placed
tile. The tile alone gained 2.9 ps. The top's own worst path in 2.0, from
``core_in_reset`` to the AXI4-Lite read data (``clk`` to ``axi_clk``,
+68.3 ps), reads +193.4 ps in 2.1, where the new placement put its ends
closer. The top's worst is now the result collector's ready to
``u_tile_4`` at +149.9 ps (+95.5 ps in 2.0).

Release 2.2
-----------

Release 2.2 changes the top in its metal and via layers only
(integration notes, section Spare cells and metal-only ECOs). Five cells
of group ``g04``, at x = 369 to 372 um and y = 195.5 um in the spine, take
the new STATUS [17] logic and its flop, and 14 nets are routed again on
M1 to M4. Every cell, the floorplan, the grid, the clock tree and the
routing above M4 are release 2.1's. The group lies about 35 um from the
read-data logic, chosen because with it spent every function flop still
lies within 30 um of a complete group (24.76 um).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 28)
     - release 2.2 (run 32)
   * - setup, SS, sign-off
     - +149.9 ps
     - +105.3 ps, on STATUS [17]'s read path through ``g04``
   * - hold, FF, sign-off
     - +19.1 ps
     - +19.1 ps
   * - flat setup, SS / hold, FF
     - +49.7 / +10.4 ps
     - +49.7 / +10.4 ps
   * - complete spare groups, largest flop distance
     - 18, 24.41 um
     - 17, 24.76 um
