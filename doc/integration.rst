Integration notes
=================

``ldec_top`` goes to the chip as one hardened block in ASAP7. It holds eight
copies of the hardened tile ``ldec_tile``, the top's own logic in a spine
between the two tile rows, and the receive PHY ``u_phy`` (``rx_phy``) as a
black box at the west end of the spine. The chip provides the two clocks,
the two resets, the supply bumps and the PHY's own layout and bumps.

Figures marked as the plan's come from Top floorplan, clock and power plan.
Figures that depend on the layout are printed by ``make handoff`` from the
final run (see Hand-off views). The measured ones below are release 2.0's,
from its first layout at 1.0 GHz (run 18) and that run's hand-off. Where
run 18 recorded no figure, the notes give release 1.1's (run 15) and say
so.

Releases
--------

Release 3.1 is release 3.0's function, ID, ports and registers, laid out
again at both levels in release 3.0's outline, with the same pins, macros,
constraints, clocks and supply. Its changes at the ports:

* A tile decodes a window of 64 events within 6,000 cycles of its last
  readout beat in every window measured, at most 5,142 cycles; release
  3.0 took up to 6,056 (specification, section Cycle budget). Results and
  their order do not change, and a shot's cycle count can only fall.
* ``res_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the
  assertion of their domain's reset, before any clock edge.

Every SRAM counts at its estimate in power and static drop, so the block
draws 360.87 mW on the sign-off workload (section Supply). The tile's clock
tree is 26 ps longer, and the insertion shares between the levels are
255 ps for the top and 305 ps for the tile (section Clocks).

Release 3.0 is release 2.2's function and ID (0x4C44_0102) in the RTL, laid
out again at both levels in release 2.2's outline, with the same pins,
macros, constraints, clocks and supply. It recovers power in the tile: the
SRAMs' clocks stop in cycles without an access, register groups that load
in few cycles take gated clocks, and a lane writes back only words that
changed (specification, sections Clock gating and Round structure). The
ports, registers and cycle counts do not change. On the sign-off workload
the tile draws 26.9 mW and the block 286.6 mW, against 43.1 and
416.3 mW in release 2.2 (run 37, and the power notes). The clock gates add
about 40 ps of insertion inside each tile (section Clocks).

Release 2.2 is release 2.1 with STATUS [17] ALIGN_LOST and ID 0x4C44_0102
(specification, section Alignment lost), made as a metal-only ECO on
release 2.1's routed top from its spare cells. Five cells of the top's
spare group ``g04`` are used and 14 nets are routed again, on M1 to M4
with vias V1 to V3 only. Every other layer of the top, and every layer of
the tiles, is release 2.1's, so a die of release 2.1 becomes one of
release 2.2 with new masks for M1 to M4 and V1 to V3 alone. The tile,
constraints, clocks, outline, macros and pins are release 2.1's, and the
notes below hold for both except where they name release 2.2.

Release 2.1 (commit 790d402) is release 2.0 with spare cells in both
levels for metal-only fixes (Spare cells and metal-only ECOs). Its
function, registers, ID, constraints, clocks, outline, macros and pins are
release 2.0's, and the notes below hold for both. The clock figures give
release 2.1's beside release 2.0's (section Clocks), and the README's
table gives all of release 2.1's from its release run (run 28).

Release 2.0 is the 1.0 GHz grade of release 1.1. Its function, registers
and ID (0x4C44_0101) are release 1.1's, and its RTL is unchanged. Both
levels were synthesized and laid out again at the new period on the same
floorplans. The controller's next link generation runs the PHY's two lanes
at 16 Gb/s, and the PHY's 16:1 deserializer gives the 1.0 GHz core clock.

.. list-table::
   :header-rows: 1

   * - clock
     - release 2.0
     - releases 1.0 and 1.1
   * - ``clk``
     - 1.0 GHz (1.000 ns)
     - 875 MHz (1.142 ns)
   * - ``axi_clk``, 2:1 with rising edges aligned
     - 500 MHz (2.000 ns)
     - 437.5 MHz (2.284 ns)
   * - both clocks in scan shift
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)

The PHY's views and timing figures (specification, section PHY) stay as
they were, and this grade takes the PHY to hold them at 16 Gb/s. Its power
estimate follows the clock to 68.6 mW.

Releases 3.1 and 3.0 are built by ``make signoff`` on a clean clone,
which lays out both levels by the plain flow and runs the sign-off command
on each level and then the project's own checks. Release 2.2 (commit d1be17d) is built by
its own commit's ``make signoff`` on a clone with the repository's history:
it rebuilds release 2.1 from commit 790d402 as the base, checks the tile
against release 2.1's digests, synthesizes the patched RTL and makes the
metal-only change on the base's final top. Release 2.1 (commit 790d402) and
release 2.0 (commit f77c37d) are built by their own commit's ``make
signoff``, which lays out both levels by the plain flow.

Releases 1.0 (commit 50071cc) and 1.1 (commit 2377494) stay the 875 MHz
deliverables. To build one, check out its commit and run that commit's own
``make signoff``. Release 1.1's make rebuilds release 1.0 from 50071cc as
the base of its ECO, so it needs a clone with the repository's history.

Outline
-------

The die is 542.160 x 410.400 um (1.32:1). The tiles stand in two rows of
four facing the spine, the north row mirrored, and the PHY closes the spine
at the west edge, centred in it.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile_0`` .. ``u_tile_3`` (120.960 x 170.640 um)
     - 11.664 + 132.624 c
     - 6.480
     - R0
   * - ``u_tile_4`` .. ``u_tile_7``
     - 11.664 + 132.624 c
     - 233.280
     - MX
   * - ``u_phy`` (100 x 40 um)
     - 1.152
     - 185.280
     - R0
   * - spine
     - 0 to 542.160
     - 177.120 to 233.280
     -

Here c is the column, 0 to 3 from west to east, and tile t sits in column
t mod 4.

Pins
----

Every signal pin is on M4, in the spine band on the west and east edges.
The PHY's body blocks the west edge between its two strips. The plan gives
each group a strip. The pins' runs below are the ``pins`` lines of the
hand-off figures, read from run 12's final DEF. Release 2.0 places the pins
with the same floorplan script, and ``make handoff`` prints the runs of
each build.

.. list-table::
   :header-rows: 1

   * - edge
     - strip (um), plan
     - pin run (um), run 12
     - ports
   * - west, north of the PHY
     - 225.280 to 233.280
     - 227.340 to 227.724, 5 pins
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``
   * - west, south of the PHY
     - 177.120 to 185.280
     - 178.188 to 183.276, 16 pins
     - ``scan_in`` and ``scan_out`` 0 to 3 and 8 to 11
   * - east
     - 177.120 to 233.280
     - 178.188 to 179.244 (12 pins), 201.900 to 216.780 (120 pins),
       228.492 to 232.236 (11 pins)
     - ``res_*``, ``s_axi_*``, ``scan_in`` and ``scan_out`` 4 to 7 and 12
       to 15

The east edge's three runs mix groups: the outer two hold the scan pins of
that edge with a few address and strobe bits, the middle one the result
port and the rest of the AXI4-Lite slave.

The port budgets at the block edge are in the top's constraints and count
from the mean clock arrival at the top's registers. They are the same in
every release, and only the period around them changed.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, each direction
   * - ``res_valid``, ``res_ready``, ``res_data``
     - ``clk``
     - 455 ps of 1,000 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,030 ps of 2,000 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 200 ps, and half the period in shift
   * - ``rst_n``, ``axi_rst_n``
     - asynchronous
     - one period of their own clock to every synchronizer, no hold

Inside the block, the tiles' port budgets toward the spine and the split
of the clock insertion and the static drop between the levels are given in
Tile budgets. Release 2.0 changed the tiles' port budgets and the clock
shares.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) enter on the west edge north
of the PHY. They must come from one source with rising edges aligned,
because paths between them are timed as synchronous paths. The block
balances both trees to about the same insertion, so the chip must deliver
the two pins within its own skew budget.

The block may take at most 595 ps from its ``clk`` pin to every flop and
SRAM clock pin, the PHY's internal 110 ps included. The chip's spine should
count on that much. Tile budgets (section Clock insertion) splits the 595 ps
between the top and the tiles.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - limit
     - run 28 (release 2.1)
     - run 37 (release 3.0)
     - run 42 (release 3.1)
   * - ``clk`` insertion, every clock pin of the die
     - 595 ps
     - 388.4 to 433.8 ps over 46,776 flop, 40 SRAM and the PHY's clock
       pins, the PHY's 110 ps included
     - 436.6 to 492.3 ps over 46,905 flop, 40 SRAM and the PHY's pins
     - 459.5 to 514.9 ps over 47,153 flop, 40 SRAM and the PHY's pins
   * - ``clk`` skew
     - 100 ps
     - 45.4 ps (69.1 ps at FF, the PHY's pin the latest)
     - 55.7 ps (77.8 ps at FF)
     - 55.4 ps (45.8 ps at FF)
   * - ``axi_clk`` insertion
     - 595 ps
     - 403.4 to 412.0 ps over 184 flops
     - 461.5 to 467.6 ps over 184 flops
     - 487.6 to 498.0 ps over 184 flops
   * - ``axi_clk`` skew
     - 100 ps
     - 8.6 ps
     - 6.1 ps
     - 10.3 ps
   * - ``clk`` at the tiles' pins
     -
     - 189.6 to 215.1 ps (late), ``u_tile_7`` the latest
     - 205.7 to 223.7 ps (late), ``u_tile_0`` the latest
     - 218.9 to 230.2 ps (late), ``u_tile_0`` the latest
   * - ``clk`` at the PHY's pin
     -
     - 323.8 ps (late), 433.8 ps with its own 110 ps
     - 368.0 ps (late), 478.0 ps with its own 110 ps
     - 357.2 ps (late), 467.2 ps with its own 110 ps

The spare flops' clock pins are held low and count in no column. The
tile's clock gates stand two deep, and its tree reaches its registers at
up to 275.1 ps at 40 ps of input slew, so the top's tree balances its own
flops later too (Tile budgets, section Clock insertion, gives the shares
between the levels). Release 2.2 (run 32) gives every figure of run 28's
column, with one more flop pin: the ALIGN_LOST flop.

The insertion and skew come from the flat check over both levels' netlists
and parasitics (``make check-flat-timing``), and the latencies at the tile
pins and the PHY's pin from the top's own timing report, as the hand-off
figures quote them. The top's Liberty model carries the insertion as
clock tree paths at ``clk`` and ``axi_clk`` (the ``model ldec_top`` lines),
but the PHY's 110 ps are in no view, so the model stops at the PHY's pin.

Supply
------

The block's supply is an M8 and M9 mesh of 1.6 um straps at a pitch of
5.4 um for each net, with VDD and VSS side by side. The M9 straps run the
full height of the die and are the block's VDD and VSS pins. The chip
connects to them through bumps on a 40 um array with VDD and VSS in a
checkerboard, each bump 16 um wide. The bump feed points that sign-off's IR
check uses are committed in ``flow/ldec_top/power_sources.toml``, and the
chip's bumps must sit on them, or the IR check must run again.

The mesh is cut over the PHY's west 40 um (x from 1.152 to 41.152 um,
y from 185.280 to 225.280 um). That area belongs to the PHY's own analog
bumps, which the SerDes team places, and the block's abstract blocks M9
there. The core bumps on the cut's north, south and east sides are pairs of
VDD and VSS, so the PHY is fed from three sides. Tile budgets (section
Static drop) shares the static drop between the levels.

The block draws 360.87 mW on the sign-off workload in release 3.1 (run 42):
eight tiles at 36.2 mW each, with every SRAM at its estimate, the PHY at its
68.6 mW estimate and the top's own logic at 2.6 mW. The static drop at that
power is 1.58% in the top and 0.31% in a tile, and 0.75% on VDD and 1.58% on VSS at the
PHY's pins. The power notes break the figures down by class.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``rst_n`` goes to the top's
synchronizer and to each tile's own one, and the top's constraints keep all
of them within one ``clk`` period of the port, so they release on the same
edge.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - resets
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - tiles, receive path, result collection
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - AXI slave and its registers

Both clocks must run while a reset is held, because the synchronizers and
the flops that take a synchronous reset from them need clock edges. At
power-up both resets are asserted together for both minimums and may be
released in either order. Either may also be asserted alone later:

* ``rst_n`` alone leaves the AXI registers as they are. A tile register
  access during it answers SLVERR, and STATUS bit 16 reads 1.
* ``axi_rst_n`` alone returns PHY_CTRL to its reset value, which keeps the
  link running, and abandons a tile register access in flight. The ``clk``
  domain keeps decoding, and RESULT_FLAGS keeps its bits.

No port accepts a transfer while the logic behind it is in reset. The reset
benches (``make check-reset``) hold each reset for its minimum length.

Scan
----

There are 16 top chains, all shifted by the one ``scan_en``. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns. Top chain c runs from
``scan_in[c]`` through two chains of tile c/2 (chains 0 and 1 for even c,
2 and 3 for odd c) and then through a segment of the top's own flops to
``scan_out[c]``.

.. list-table::
   :header-rows: 1

   * - chains
     - tile chains
     - top flops
     - length
   * - even c (0, 2, .. 12)
     - 1,408 + 1,408
     - 116
     - 2,932 flops, output not inverted
   * - 14
     - 1,408 + 1,408
     - 117
     - 2,933 flops, output inverted
   * - odd c other than 7
     - 1,408 + 1,409
     - 116
     - 2,933 flops, output inverted
   * - 7
     - 1,408 + 1,409
     - 155
     - 2,972 flops, output not inverted

The scan flops have only QN, so every stage inverts and a chain of odd
length inverts its data. The table is release 1.1's. Release 1.0's top
segments held 116 flops each (1,856 in all), and the ECO of release 1.1 put
its 40 new flops behind the nearest chain flop of their own clock, 39 into
chain 7 and one into chain 14. Release 2.0 stitches all the top's flops
afresh into 16 segments of nearly equal count, so its segment lengths, and
with them which chains invert, can differ from the table. The
tile chain lengths come from the tile's scan stage log, and the totals from
tracing the final netlist (``make check-scan-top``), which then shifts 256
bits through each chain. The hand-off figures quote the tile's scan log
(``tile scan``) and that trace (``top scan``), and those of a release build
are the ones to use. In release 3.1 the tile's chains hold 1,420 flops
each and the top's 2,958 to 2,959 (run 42); the ALIGN_LOST flop is on a
chain.

Four of the top's flops have an asynchronous reset (the two reset
synchronizers) and sit behind a scan mux, an AO22 selected by
``scan_en``. Placement repair may rebuild such a mux under another name;
the chain trace finds it by its structure.

Registers
---------

The AXI4-Lite slave is on ``axi_clk``, with 12-bit addresses of 32-bit
registers. Interface of the logical-readout decoder (section Top ports)
lists the ports, and the specification (section Registers (AXI4-Lite))
gives every field.

.. list-table::
   :header-rows: 1

   * - address
     - register
   * - 0x000
     - ID, reads 0x4C44_0102 in releases 2.2, 3.0 and 3.1 (0x4C44_0101 in
       releases 1.1, 2.0 and 2.1, 0x4C44_0100 in release 1.0)
   * - 0x004
     - CTRL, tile enable mask
   * - 0x008
     - STATUS, tile and link state
   * - 0x00C
     - PHY_CTRL, the PHY's lane controls
   * - 0x010 to 0x01C
     - FRAMES, CRC_ERRORS, ALIGN_LOSSES and RESULTS counters
   * - 0x020
     - COUNT_CLEAR
   * - 0x024
     - RESULT_FLAGS, overflow and error seen for each tile, rw1c (release
       1.1)
   * - 0x100 + 0x40 t + 4 a
     - register a of tile t

Unused addresses read 0 and answer OKAY. A tile register access answers
SLVERR while the ``clk`` domain is in reset.

Hand-off views
--------------

``make handoff`` collects the views from the final databases of both levels
into ``build/handoff`` and reads each back once with the tool that will use
it. It runs no layout stage. It refuses a file that is older than what it
was made from (the tile's GDS against its DEF, the tile's views against its
database, the top's GDS against its DEF and the tile's GDS), and any failed
read fails the target. Nothing under ``build`` is committed.

.. list-table::
   :header-rows: 1

   * - folder
     - views
     - source
   * - ``ldec_tile``
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF for
       each corner, SDC for ``func`` and ``shift``
     - the tile's final database and views stage, its constraints
   * - ``ldec_top``
     - GDS with the eight tiles merged, LEF abstract, Liberty at SS, TT and
       FF, netlist, SPEF, SDC for ``func`` and ``shift``
     - the top's final database, its constraints
   * - ``ldec_tile``, ``ldec_top``
     - ``ldec_tile_spares.csv``, ``ldec_top_spares.csv``: every spare cell
       with its cell, location in um, orientation and use (``used`` by a
       metal-only ECO, as the five of ``g04`` in release 2.2, or ``free``)
     - each level's final DEF
   * - ``rx_phy``
     - LEF, Liberty at SS, TT and FF, ``rx_phy_figures.txt``
     - the committed PHY views and the figures they were written from
   * -
     - ``figures.txt``
     - the top's final DEF, reports and stage logs

The top's Liberty models are written one corner per session from the final
database, with the top's extracted SPEF and the constraints' ``views`` mode,
which leaves out the port drivers. The SS session also writes the netlist
without fillers, decaps and taps, and the abstract. The abstract blocks
every layer in use over the whole die, M1 to M9, and cuts out each pin with
its spacing, as the tile's does. The kit has one set of extraction rules, so
the top's single SPEF serves every corner.

The top's constraints choose their mode from ``SIGNOFF_MODE``. The hand-off
holds one copy for each mode, ``ldec_top_func.sdc`` and
``ldec_top_shift.sdc``, whose first line sets it. Both levels' constraints
take ``at_mean_arrival`` from the sign-off tool's SDC helper
(``/opt/signoff/sdc.tcl``), which the chip's timer must be able to source.
The budgets follow the block's tree only when ``::clock_tree_built`` is set,
or the clocks are propagated, before the constraints are read.

The readback checks:

* GDS, in KLayout: one top cell of the right name, its bounding box equal
  to the DEF's die, each placed block (tiles, PHY, SRAMs) at its DEF
  location and orientation, the tile cell at its abstract's size, and no
  empty cell but the black boxes.
* LEF, in a fresh OpenROAD session for each corner: the macro, its class
  and size against the DEF, every pin with its direction and layers against
  the DEF, and obstructions on every routing layer of the level.
* Liberty, in the same session: the library named for its corner, the cell,
  every signal pin and direction, the clock pins, setup, hold and
  clock-to-output arcs, one clock tree path per clock, and an area within
  the outline. The session then links the model under a wrapper and prints
  its clock tree path at 0 and 40 ps of input slew.
* Netlist, SPEF and SDC, in OpenROAD at SS: the netlist links with the kit's
  cells and the views inside it, each SPEF leaves no driven net without
  wires, and each mode's SDC reads with its clocks. The worst slack is
  printed for comparison with the layout's own report.
* Spare lists, against the level's final DEF and the handed-off netlist:
  every group complete, every listed spare at its listed place, fixed and
  in the netlist with its cell, no other spare in the netlist, every spare
  input on its group's tie-low, and every function flop within 30 um of a
  group (see Spare cells and metal-only ECOs).
* The PHY's views against the figures of ``scripts/gen_phy_views.py``.
* The clock insertion shares, from the hand-off figures: the top's late
  latency at every tile's clock pin and the tile model's clock tree path,
  each against its share in Tile budgets (section Clock insertion).

``make handoff-check-bad`` gives the readback a truncated LEF, a truncated
Liberty file, the FF library under the SS name, a truncated GDS, the tile's
GDS in place of the top's, a SPEF cut after three nets and a spare list
with one cell moved, and fails unless each one is refused. ``make handoff-shares-bad`` gives the share check run
12's figures with one tile pin raised to 271.0 ps and the tile's model to
311.3 ps, over the shares of 255 and 305 ps, and fails unless both are
refused. It needs no build.

Functional ECO
--------------

Release 2.0 is a plain build, but the ECO stage of release 1.1 stays in the
flow for the next functional change to a released top. The change to the
RTL and the benches goes into ``eco/`` as patches, and ``ECO_BASE`` names
the commit of the release that the change is made on::

    make top-eco ECO_BASE=<commit>
    make top-final top-gds eco-equiv ECO_BASE=<commit>

* ``make eco-base`` unpacks that commit under ``build/base/src`` with
  ``git archive`` and builds its tile and top to GDS, views and the top's
  timing report with the commit's own make, which is run with ``ECO_BASE``
  cleared. It unpacks again only when ``ECO_BASE`` names another commit.
* ``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
  applies the patches in ``eco/`` there. With ``ECO_BASE`` set, the top's
  synthesis and the RTL checks (reset, latency) read that copy, and a new
  file that a patch creates joins the top's RTL. The top's design file
  for sign-off names ``rtl/`` and ``tb/``, so for an ECO release it must
  name the copy, as release 1.1's did.
* ``make top-eco`` synthesizes the changed top, gives it the base's scan
  stitching, takes it onto the base's final top, stitches the new flops
  into the nearest chains, places only the new cells, repairs hold on the
  changed nets and routes incrementally. ``top-final`` then fills that
  database instead of the routed one.
* ``make eco-equiv`` proves the final top against the patched RTL, and
  ``make eco-equiv-bad`` must see the base's final top refused against it.
  ``make top-eco-except`` writes the cells that the ECO removed and the new
  clock sinks, which sign-off's frozen check needs if the release is to be
  held to its base.

On a base that holds spare cells (release 2.1 and later), the new netlist
takes every spare with its tie net as the base has it, the chain trace
passes over them, and ``top-eco`` stops if the netlist update removed,
resized or moved any of them. ``check-spares`` then reads the base's spare
list. A functional ECO places new cells rather than using spares. A
metal-only fix uses them (Spare cells and metal-only ECOs).

Every target that needs the base stops with a message when ``ECO_BASE`` is
empty. With it set, the hand-off reads the top's grid log from the base's
build, because an ECO keeps its base's grid.

The base's own make runs in the unpacked copy, outside the repository, so
the base must build without the repository's history. Releases 1.0 and
2.0 do. Release 1.1 cannot serve as a base this way, because its make
rebuilds release 1.0 with ``git archive``.

Spare cells and metal-only ECOs
-------------------------------

From release 2.1 both levels hold spare cells, so that a logic fix after
tape-out can be made in the metal and via layers alone. A group has 13
cells in two adjacent rows, about 3.2 x 0.54 um: two ``INVx1``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AO32x1``, ``OA332x1``, ``XOR2x2``, ``AO22x1``
(the 2:1 select, with one of the inverters), two ``SDFHx1`` scan flops, a
``TIELOx1`` that holds every input and a ``TIEHIx1`` with no load. All are
RVT. Every output is open.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - where
   * - ``ldec_tile``, in each of the eight copies
     - 40
     - 520, 1.62% of the tile's 32,170 cells in release 3.1
     - over the whole standard-cell area, the pin channels between the
       SRAMs included
   * - ``ldec_top``
     - 18
     - 234, 1.95% of the top's own 11,986 cells in release 3.1
     - along the spine: receive path, spine stages, tile router, result
       collection and AXI4-Lite registers

Every function flop of a level lies within 30 um (Manhattan) of a complete
group of that level. The instances are named ``spare_gNN_ROLE``, for example
``spare_g07_nand2`` and ``spare_g07_flop_1``, so ``get_cells spare_*``
finds all of a level's spares and ``spare_g07_*`` one group. Inside the top
the tile's spares are ``u_tile_N/spare_*``. The hand-off lists them with
their places (Hand-off views), and the layout pictures draw them in
magenta.

A metal-only ECO may change M1 to M9 and the vias between them. It leaves
every base layer, and so every cell's place, orientation and master, as it
is. Release 2.2 is the first such change (section Release 2.2 below), and
the steps are those it ran:

* Build the base from its commit (``make eco-base``, with ``ECO_BASE`` at the
  release's commit, the default in release 2.2) and check its final DEF,
  netlist and GDS against the release's digests (``make base-digests``).
  For release 2.1 this took 4.5 minutes.
* Synthesize the patched RTL and read the cones of the registers that the
  change touches in the base's final netlist. No tool computes a patch: it
  is written by hand as a gate-level change in the base's names and then
  as a table of pins in ``eco/`` (instance, pin, net, with ``new:`` for a
  net that the change makes).
* Pick the group by the spare rule first: with the group spent, every
  function flop should still lie within 30 um of a complete group. Then
  pick nets near that group whose base wire lies on the target layers only.
* Run the stage (``make top-eco-metal``). It checks the whole table against
  the base before any edit and refuses a spare that is not free, a net
  that does not exist and a pin that would be left floating. It moves the
  pins, wires again the nets that lose a pin, keeps the changed nets on M2
  to M4 and checks that no cell was added, moved, resized or removed. It
  takes about 10 seconds.
* Fill, check and extract as any final stage (``make top-final top-gds``,
  about a minute), then list the rerouted nets and the changed layers
  (``make top-eco-changes``), report the new clock sink
  (``make top-eco-clock``) and sign off with the ``[frozen]`` table.
* The spare flop's ``CLK`` goes from the tie-low to a leaf clock net of a
  function flop nearby. One more sink moved the leaf's arrivals by under
  2 ps in release 2.2.

What release 2.2 taught:

* Every net whose pins change is routed again whole, even one that only
  gains a pin. A net with base wire above the target layers then changes
  those masks too, so tap only nets whose wire lies on M4 and below, or
  count their layers in. In release 2.2 the leaf of ``count_step[2]`` and
  one address decode had a jog on M5 and were left alone.
* Lowering ``detailed_route``'s top layer below the base's routes every
  net that has wire above it again (2,978 nets in a trial). Keep the
  base's layer range and restrict only the changed nets.
* The functional ECO's session takes the fill out, which a metal-only
  change must not do. The metal stage uses the plain incremental global
  route instead.
* The group nearest the logic is not always the one to use: in the top
  16 of 18 groups are the only complete group within 30 um of some flop.
  The group that kept the rule lay about 35 um from the read-data logic,
  and the detour cost 67 ps of setup on STATUS [17]'s read path, against
  11 ps with the nearest group. An AND-OR (two-high stacks) on that path
  was 17 ps faster than an ``OA332``.
* The layout of a metal-only change needs neither the patched RTL nor its
  synthesis, but sign-off reads both (the design files and
  ``files.synth``). ``make signoff`` builds them before the top's sign-off;
  the first release run of 2.2 had not and stopped with errors (run 32).
* The spare scan flop's multiplexer is a free 2:1 select: with ``SE`` and
  ``SI`` taken from function nets the flop needs only one inverter beside
  it. Such a flop keeps its function while the chains shift, so sign-off
  then searches the shift mode for crossings, and the resets need an entry
  for that mode (release 2.2's ``signoff/ldec_top.toml``). Release 3.0
  has ALIGN_LOST in the RTL, so its flop is an ordinary chain flop and the
  entry is gone.
* The spare stage covers the flops greedily, so the number of groups
  follows the placement. Release 3.0's top needed 19 groups (2.09% of its
  cells) at the stage's reach of 22 um, and 18 at 24 um, with every flop
  within 26.1 um of a group.

The spare flops were kept off the tree because joined to it they would add
80 sinks to each tile and 36 to the top, which the tree builder would
balance with the function flops at a cost in insertion, skew and clock
power, and because a dont_touch flop on a clock net stops the tree builder.
Held low they cost nothing in insertion, skew or clock power.

What rests on estimates
-----------------------

* The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have timing views
  at the typical corner only. The tile's constraints derate them by 10%
  either way, so every path through an SRAM in the SS and FF models rests
  on that derate.
* SRAM power is the SRAMs' Liberty power on the workload plus fixed
  parts of 5.55 mW for each 256x128 and 3.10 mW for the 256x64, and the
  PHY's is 68.6 mW. The SRAM clocks stop in cycles without an access, so
  the Liberty part follows the accesses, and the fixed parts bring every
  SRAM to at least 6.86 and 3.43 mW, the 875 MHz estimates of 6 and 3 mW
  scaled with the clock (Tile budgets, section Power estimates). The
  Liberty of these macros charges each clock edge, not each access, which
  a real SRAM may not do. The top's power and drop count each tile at its
  own figure and the PHY at 68.6 mW, so both levels' drop figures rest on
  these estimates.
* The PHY's views are written from the SerDes figures in the specification
  (section PHY), which are those of the 875 MHz grade. Release 2.0 takes
  them to hold at 16 Gb/s. Should the 16 Gb/s PHY have other figures, its
  views must be written again and the interface timed again. The TT valid
  time and the TT and FF insertion are estimates. The SerDes team replaces
  the views with its own, with the same cell and pin names.
* The SRAMs and the PHY have no layout in the kit. They stay empty cells in
  both GDS files, and sign-off treats them as black boxes, so the chip's
  merge must bring their layouts.

Open points
-----------

* The top's model stops at the PHY's pin and leaves out the PHY's own
  110 ps, so its clock tree path can read lower than the flat insertion.
  The chip's spine should count on the flat figure.
* Run 18 recorded no ``axi_clk`` insertion or skew, no static drop and no
  power at 1.0 GHz. Those figures come from release 2.0's sign-off run.
