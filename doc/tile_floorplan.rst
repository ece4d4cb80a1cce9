Tile floorplan and budgets
==========================

``ldec_tile`` is a hardened block of about 29,000 cells with four ``fakeram_256x128`` node banks and one
``fakeram_256x64`` merge log. Eight copies stand side by side along the top's spine, so every signal
pin is on the spine edge, which is north in R0. These notes derive the outline, the macro row, the pin
edge, the power grid and the tile's share of the clock and port budgets.

Outline
-------

The outline follows from the synthesized area after scan insertion at 54% utilization, counting
standard cells and macros over the core. Taps are left out of that figure.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan (the tile's RTL at 28,848 cells)
     - 4,390 um2
   * - macros: 4 x 16.72 x 84 + 16.72 x 42
     - 6,320 um2
   * - core at 54%
     - 19,833 um2
   * - core width
     - 118.80 um
   * - core height, rounded up to 2.16 um
     - 168.48 um
   * - die, with a core margin of 1.08 um
     - 120.96 x 170.64 um

The width is fixed by the macro row (below). The top's 4:3 outline could also have come from a wider,
shorter tile (a core of about 124 um, some 126 x 164 um), which would widen each macro channel to
about 11.9 um. This shape is kept, and the top's channels and margins go to 11.664 um instead (see the
top floorplan, Outline), so the signed-off macro row and its channels stay as they are. The height is derived again from the netlist at every
floorplan run until the RTL is frozen, when it is written into the settings. The first estimate of
120 x 155 um assumed 26,000 cells, and the RTL has so far synthesized to 28,000 to 33,000.

Macro row
---------

The five SRAMs stand in one row along the south core edge, 1.08 um above it. Their pins are all on
M4 along one long side, on the west edge in R0. Every other macro is mirrored so that the two banks of
a pair face each other across one pin channel, and their backs stand a keep-out apart.

.. list-table::
   :header-rows: 1

   * - west to east
     - orientation
     - pins face
   * - bank 0
     - MY
     - channel A
   * - bank 1
     - R0
     - channel A
   * - bank 2
     - MY
     - channel B
   * - bank 3
     - R0
     - channel B
   * - log
     - MY
     - the east channel

Between bank 1 and bank 2, between bank 3 and the log, and from bank 0 to the west core edge there
are only 1.5 um, which hold no cells. The rest of the core width is shared by the three channels that
carry pins::

    channel = (118.80 - 5 x 16.72 - 3 x 1.5) / 3 = 10.23 um

Macro origins are snapped to 0.432 um in x, where the M3 to M5 tracks and the sites meet, and to
2.16 um in y, where rows and the M4 tracks meet, so the widest channel is 10.71 um. Every channel
stays under the 12 um limit. A core wider than 124 um would break it, so a larger tile grows north.

Each macro has a hard placement keep-out of 1 um on every side, and rows are cut within the same
distance. The lanes and the crossbar fill the band north of the banks and the pin channels, the root
table takes the middle of the band, and ingest, registers and result logic stay near the pin edge. No
fences or guides are set: timing-driven placement has put them there without help so far.

Pins
----

The 150 signal pins are spread evenly over the middle 60% of the north edge (x from 24.4 to 96.5 um),
at a pitch of 0.48 um, alternating M5 and M3, each 0.4 um deep. The order, west to east, is:

1. ``scan_en``, ``scan_in``, ``scan_out``
2. ``in_valid``, ``in_ready``, ``in_data[0..47]``
3. ``reg_req``, ``reg_write``, ``reg_addr``
4. ``clk``, ``rst_n``
5. ``reg_wdata``, ``reg_ack``, ``reg_rdata``
6. ``res_valid``, ``res_ready``, ``res_data``

``clk`` lands about 56 um from the west die edge, near the middle of the tile, which shortens the
tile's own clock trunk.

Power grid
----------

* M1 rails with M2 rails over them, 0.018 um wide, at the row pitch.
* M5 stripes of 0.12 um at a pitch of 5.4 um, VDD and VSS 0.072 um apart.
* M6 stripes of 0.288 um at a pitch of 5.4 um. These are the tile's supply pins, 32 per net across
  the full core width, and the top's M7 lands on them.
* Over each SRAM, M5 straps at a pitch of 4.32 um cross the macro's M4 rails and reach the M6
  stripes. The straps' grid ends 0.5 um outside the macro, half the placement keep-out, so the core
  stripes still reach the first rail row beyond it.

No signal or supply shape is above M6. The static drop limit inside the tile is 1.0%. The grid has
not been analysed yet.

Clock budget
------------

The top allows at most 595 ps from its clock pin to every flop and macro clock pin, and 100 ps of
skew. Of that, 200 ps at SS is the tile's, from its ``clk`` pin to its registers, which leaves the top
395 ps to bring the clock to the eight tile pins.

The tree follows three points:

* Clock wires are estimated with M5's resistance (``set_wire_rc -clock -layer M5``), since the
  platform's default of 51 ohm/um would double the estimated insertion.
* The SRAM clock pins stay on the register tree. The tree builder gives each SRAM a leaf buffer of
  its own there and balances it with the flops, so no separate macro tree runs ahead of them.
* The fakeram inputs need about 50 ps of hold at every corner, and their pins lie in the 10 um
  channels, so room for about five hold buffers per input is left there.

The first tree, built from the placed tile with SLVT buffers (``BUFx4`` to ``BUFx16f``) and a skew
limit of 50 ps, has 197 to 212 ps of insertion at SS by the builder's own estimate, up to 12 ps over
the budget. With the 5% derates the timer reads 178 to 233 ps, the latest pin being an SRAM's.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers (``at_mean_arrival``), so they
hold whatever insertion the tree ends up with. The spine's stage 6 flop in the top launches each beat
and register request into a tile flop at the north edge, and the tile's result and register outputs
leave from flops. The top's share covers its flop's clock-to-output, up to 100 ps of skew against the tile's
mean arrival and its wire. The tile's share is the rest of the cycle, less 35 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - top's share
     - tile's share
     - reason
   * - ``in_valid``, ``in_data``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``scan_in``
     - 600 ps
     - 507 ps
     - registered inside the tile, after the register decode at most
   * - ``res_ready``
     - 400 ps
     - 707 ps
     - pops the result queue and counts the result in the same cycle
   * - ``in_ready``, ``res_valid``, ``res_data``, ``reg_ack``, ``reg_rdata``, ``scan_out``
     - 700 ps
     - 407 ps
     - from flops; the collector sits at the top's centre, up to half the spine away

The top therefore has to drive ``res_ready`` from a flop beside the tile. The minimum delays are 0 on
every port. All inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. ``rst_n`` has
only a 500 ps bound, since it is released through the tile's own reset synchronizer. In shift mode
the clock is 10 ns and the same budgets apply.

Scan
----

Flops are swapped for scan flops after the floorplan, and the two flops with an asynchronous reset
(the reset synchronizer's) get a multiplexer in front of D, since no scan flop has an asynchronous
reset. After the first global placement the scan cells are cut into four strips of equal count from
west to east. Each chain runs south through the west half of its strip and back north through the
east half, so both ends lie near the pin edge. No chain ends on the first stage of a synchronizer.
The scan flops have only QN, so the chains invert at every stage.

Spare cells
-----------

Release 2.1 adds spare cells, so that a logic fix after tape-out can be made in the metal and via
layers alone. Each spare belongs to a group, and a group holds what such fixes in this design need
most. We took the contents from the use of cell functions in release 2.0's final netlists (run 23):

.. list-table::
   :header-rows: 1

   * - member
     - cell
     - share of the tile's cells in 2.0
     - share of the top's cells in 2.0
   * - two inverters
     - ``INVx1``
     - 23.7% (all inverters), 6,930 of them ``INVx1``
     - 15.8%
   * - buffer
     - ``BUFx2``
     - 5.5%
     - 45.2%, most of them repair buffers
   * - 2-input NAND, 2-input NOR
     - ``NAND2x1``, ``NOR2x1``
     - 0.7%, 1.2%
     - 0.7%, 0.5%
   * - AND-OR
     - ``AO32x1``
     - 17.3%, the most used gate after the inverter
     - 5.1%
   * - OR-AND
     - ``OA332x1``
     - 4.3%, the most used OR-AND form
     - 1.9%
   * - exclusive OR
     - ``XOR2x2``
     - 1.0% (XNOR 0.6%)
     - 2.0% (XNOR 0.4%), the CRC trees
   * - 2:1 select
     - ``AO22x1`` with one of the inverters
     - 0.4%
     - 
   * - two scan flops
     - ``SDFHx1``
     - 17.2%, every state flop
     - 15.9%
   * - tie-low, tie-high
     - ``TIELOx1``, ``TIEHIx1``
     - 
     - 

The kit has no multiplexer cell, so the select takes the form that the scan muxes already use, an
``AO22`` whose second select comes from an inverter. Each cell is the drive strength that the design
uses most for its function, and all are RVT, the threshold of 83% of the tile's cells and 90% of the
top's. A fix then gets the timing that the rest of the netlist has. A group is 13 cells, 11 of them
spare functions, and it occupies two adjacent rows 3.19 um wide, narrow enough for the 8 um between
the endcaps of a pin channel. The lower row holds one flop, the tie-low, both inverters, the buffer,
NAND2, NOR2 and ``AO32``, and the upper row the other flop, ``OA332``, ``XOR2``, ``AO22`` and the
tie-high.

**Ties and outputs.** The group's tie-low holds every input of every member, 34 pins, including the
flops' ``CLK``, ``D``, ``SE`` and ``SI``. No member input reaches a rail directly. The tie-high has
no load. It is there for a fix that must hold an input of a used spare at one, for example to use the
``OA332`` as a 3-input OR (its B and C inputs high) or the ``AO32`` as a 2-input AND (A3 high). Every
output is left open, so no member drives or loads a function net.

**Clock of the spare flops.** The spare flops' clock is held low by the tie and stays off the tree.
Joined to the tree, the tile's 80 spare flops would add sinks that the tree builder balances with the
function flops, and a dont_touch flop on a clock net stops the builder. The held clock costs nothing
in insertion delay, skew or clock power. The cost comes at the fix: the metal ECO that uses a spare
flop moves its ``CLK`` from the tie to a leaf clock net nearby and must time that leaf again. One
more pin of about 0.6 fF moves that leaf's arrival by a few ps. Every group lies within the
placement reach of function flops, so leaf nets of the tree pass close to it.

**Scan.** Spare flops are not on the chains. Their ``SE`` and ``SI`` are tied low with the rest, and
a chain through them would have to be rewired by every fix that uses one. The scan trace reports them
as excluded.

**Count.** The rule is that every function flop lies within 30 um (Manhattan) of a complete group,
measured to the group's farthest member. The tile's 2.0 netlist has 32,771 standard cells (fill,
taps and decaps not counted), so 1% to 2% is 328 to 655 cells, or 25 to 50 groups of 13. The rule
alone needs fewer. A group reaches a diamond of 2r\ :sup:`2` at a reach r, and the tile's standard
cells stand on about 13,200 um2 (the 20,015 um2 core less the macros and their keep-outs), so at
r = 22 um at least 14 groups are needed, more at the core edges and in the three pin channels. The
greedy cover below needed 25. We place 40 groups, 520 cells, which is 1.6% of the tile's cells, and
the 18 beyond the rule spread over the whole standard-cell area, the channel east of the log SRAM
included, where no flop stands but its input buffers do.

The rule holds for the first fix near each flop. A fix that takes a cell of a group leaves that group
incomplete, and the flops that only it reached then fall back on the next group. ``check-spares``
prints that distance. In the tile of run 28 four of the 40 groups are the only one within 30 um of
some flop, and the next group lies up to 37.9 um away. Meeting the rule twice over would take about
twice the groups, beyond 2% of the cells, so we do not.

**Placement.** The stage ``3_1_spares`` runs after the first global placement and the scan stitch,
and before repair and the clock tree. It first legalizes the placement. The placer leaves some cells
over macros and outside their regions, and legalization can move them tens of um (a spine stage
flop of the top by 17.5 um in run 26), so the groups are chosen from the flops' legal places, and
the next stage legalizes again around the groups. The script finds the rows, the macros, the
placement blockages (the macro keep-outs), the fixed cells (taps and endcaps) and any exclusive
region by query. A candidate place is a free two-row segment that starts on every fourth row (every
second row pair, 1.08 um apart) at a 1.08 um grid in x. The function flops are binned on a 2.16 um
grid. The script then covers the bins greedily, taking each time the candidate that reaches the
most flops not yet reached within 22 um of its centre, and never a place within 10 um of a group
already chosen. Once every flop is reached, further groups go where the distance to the nearest
group is largest. In the tile any free place counts, so they fill the corners and channels that the
cover left. The placement reach of 22 um leaves the 30 um rule room for the group's half size
(1.9 um), the bin (up to 2.2 um) and the moves of flops in the second legalization and in repair.

**Status.** Every member is placed ``FIXED`` (``FIRM`` in the database) in its row's orientation and
marked dont_touch, with its tie net. Every later stage sets dont_touch again when it loads the
database. The instances are named ``spare_gNN_ROLE`` (``spare_g07_nand2``), so the query
``spare_*`` finds all of them and ``spare_g07_*`` one group. The stage writes the list of every spare
with its cell, location and orientation to ``place/spares.csv``.

**Later stages.** Legalization moves the spread cells off the groups and leaves the groups in place.
Repair of slew, capacitance, setup and hold may not size, buffer, move or remove a spare, and finds no
timing path through one, since all their inputs are constant. The clock tree sees no spare flop. The
router routes the tie nets like any signal. Fill goes around the groups. A functional ECO on a
released top (Integration notes, section Functional ECO) passes the spares into its new netlist as
they are, leaves them out of the chain trace, and stops if any spare is removed, resized or moved.
``make check-spares`` holds the final layout of each level to the stage's list (same cells, places,
orientations and status), checks that every input is on its group's tie-low net and nothing else is,
and measures the largest flop-to-group distance against 30 um.

Hold
----

Hold is repaired straight after the clock tree, with the SS and FF libraries loaded together, so
each end is padded for the worse of the two corners. Repair aims at 10 ps rather than zero, because
hold inside a block has read 4 to 6 ps worse in flat timing of the top than in the block alone. The
repair runs again on global routes and, after detailed routing, on extracted wires, each time to the
same margin.

.. list-table::
   :header-rows: 1

   * - step
     - worst hold at FF
     - worst hold at SS
     - hold buffers added
   * - after the tree
     - -14.2 ps (59 ends)
     - -7.3 ps
     -
   * - hold repair
     - +10.2 ps
     - +32.4 ps
     - 186
   * - global route, after repair
     - +11.5 ps
     - +36.5 ps
     - 182
   * - extracted, after repair
     - +14.8 ps
     - +40.3 ps
     - 169

Most of the buffers sit in the pin channels, in front of the SRAM inputs, where the room for them
was kept.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. M1 carries only the rails and the wires into
cell pins, and nothing is routed above M6. The global router's capacity is derated by 25% on every
layer. After global routing, timing and slew are repaired on the estimated wires and the changed
nets are routed again. The kit's technology LEF has no antenna rules, so the antenna check finds
nothing, but the stage repairs any that a later LEF brings.

The tightest spot is channel B, between bank 2 and bank 3, where both banks' pins and their hold
buffers meet. One gcell edge there (68 um, 56 um) ends one track over the derated capacity, with real
tracks still free, and no edge of the die is short of tracks. The detailed router closes it without a
violation. Should the channel grow busier, a soft placement blockage over it is the first thing to try.

Fill and final database
-----------------------

Fillers go in after detailed routing: ``FILLER`` and ``FILLERxp5`` in each of the three threshold
voltages, since a filler must carry the implant of its neighbours. Decap cells are left out, because
their M1 shapes could break spacing to wires that are already routed. The taps stay where the
floorplan put them. The final stage counts the empty sites of every row, runs the router's own check
and the antenna check again, and refuses the database if any of them finds something. It writes
``final/ldec_tile.odb``, ``ldec_tile.def`` and ``ldec_tile.v``.

GDS
---

``make tile-gds`` streams the final DEF with KLayout (``flow/common/gds.py``), using the platform's
layer map, and takes the standard cells from the kit's GDS of each threshold voltage. The kit has no
layout for the fakeram macros, so they stay empty cells and sign-off treats them as black boxes.
The DEF's pin shapes come out on datatype 251 only. The GDS script copies them to the drawn metal (datatype 0),
since the top's wires meet them there.

Views
-----

``make tile-views`` writes the top's views of the tile from the final database into ``views/``:

* ``ldec_tile.lef``, the abstract;
* ``ldec_tile_SS.lib``, ``ldec_tile_TT.lib`` and ``ldec_tile_FF.lib``, the timing models;
* ``ldec_tile_SS.spef``, ``_TT.spef`` and ``_FF.spef``, the extracted parasitics;
* ``ldec_tile.v``, the netlist without fillers and taps.

Each corner is written in a session of its own with only that corner's libraries loaded. With
several corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the
top. The constraints are the functional ones without port drivers (``SDC_MODE=views``), since a model
would count the clock port's driver into every arc. The kit has one set of extraction rules, so the
three SPEF files hold the same parasitics.

The abstract's writer blocks every layer in use over the whole die, pins included. The abstract script cuts each pin,
with one spacing around it, out of the blockage of its layer, so the top can reach the signal pins on
M3 and M5 and drop its M7 vias onto the 32 VDD and 32 VSS stripes on M6. M1 to M6 stay blocked
everywhere else.

Results
-------

``make tile-report`` times both modes at SS and FF on the extracted parasitics of the views stage.
The figures below come from that report, with 31,605 standard cells in the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - +59.8 ps, TNS 0
   * - setup, shift, SS
     - +260.0 ps, TNS 0
   * - hold, both modes, SS
     - +40.3 ps, TNS 0
   * - hold, both modes, FF
     - +14.8 ps, TNS 0
   * - slew, capacitance and fanout
     - no violations
   * - clock insertion at SS, with derates
     - 165 to 216 ps
   * - clock insertion and skew by the tree builder
     - 193.7 to 209.4 ps, 15.7 ps
   * - router violations
     - 0
   * - routed wire
     - 288,108 um, 374,225 vias
   * - standard cells
     - 31,605 (LVT 1,204, RVT 30,022, SLVT 379, which is 1.2%)
   * - taps, fillers, macros
     - 3,854, 280,430, 5
   * - utilization (cells, taps and macros over the core)
     - 55.5%

Sign-off's own extraction reads +75.7 ps of setup and +14.6 ps of hold on the same layout. Its
placement, macros, grid, routing, slack, clocks, electrical, drc and lvs checks pass on it, the drc
deck on 47 of the die's 234 windows.

The skew of 51 ps that the timer reports between registers holds the 5% derates on either side and
no pessimism removal. The latest register pin is reached up to 16 ps after the 200 ps that the clock
budget gives the tile, so the top must take the insertion from the timing model
(``max_clock_tree_path``, 182 to 204 ps at SS over the table's input slews) rather than from the
budget.

Checks
------

The final stage refuses a layout with empty row sites, router violations or antenna faults.
``make tile-check`` runs ``scripts/check_floorplan.tcl`` on the placed DEF. It checks utilization
(54% within 4 points), the macro channels, the macro orientations, the keep-outs, the pin edge and
layers, the M6 layer limit and four balanced scan chains, and fails on any miss.
``make tile-check-bad`` runs it on ``tests/cases/check_floorplan_bad.def``, which breaks every one of
those rules, and fails unless each check reports a failure.

Release 2.0
-----------

Release 2.0 runs the tile at 1.0 GHz with release 1.1's RTL. Timed at the
new period, release 1.1's routed tile (run 17) missed setup by 81.4 ps at
SS, with 254 of 11,773 endpoints failing. The misses spread over the
register port, the sequencer, the root-table loop, the lanes into the root
table and the SRAM address and data paths. Each is ordinary logic depth
that the 875 MHz synthesis had no reason to shorten. No SRAM read path into
the lanes failed, and none of the result port. The root-table loop is one
cycle by the architecture, so it is closed by synthesis and cell choice
rather than by a pipeline stage. The plan below follows from that run.

* Threshold voltages. Synthesis and the repair stages choose among LVT,
  RVT and SLVT cells by slack. Flops and clock buffers are chosen as
  before. SLVT stays capped at 28% of the cells at each level and over the
  chip (``check-slvt``). Release 1.1's tile used 1.9% SLVT (run 15), so
  the cap leaves room.
* Sizing. The flow is unchanged, and its repair stages size the cells
  against the 1,000 ps constraints.
* Port budgets. The top's input share falls to 550 ps, its output share to
  600 ps and that of ``res_ready`` to 350 ps, which leaves the tile 415,
  365 and 615 ps (Tile budgets, section Port budgets). The worst path of
  run 17 ran from ``reg_addr[2]`` and had only 365 ps under the old input
  budget.
* Placement and floorplan. The outline, the macro row, the channels and
  the pins stay as they are. No report of run 17 or run 18 showed the
  outline, a channel or the macro row binding.
* Clock tree. The tree is built as before, with SLVT buffers and a skew
  target of 50 ps. Its share is now 235 ps at 40 ps of input slew (Tile
  budgets, section Clock insertion).

Run 18 synthesized and laid out the tile from its RTL at 1.0 GHz with the
flow unchanged apart from the constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 timed at 1.0 GHz (run 17)
     - run 18
   * - setup, SS, sign-off
     - -81.4 ps, 254 endpoints failing
     - +40.4 ps
   * - hold, FF, sign-off
     - +11.0 ps
     - +9.7 ps
   * - placed cells
     -
     - 31,993 (LVT 4,046, RVT 26,233, SLVT 1,714, which is 5.4%)
   * - model's clock tree path at 40 ps slew
     -
     - 182.6 to 209.1 ps (174.0 to 200.5 ps at 0 ps)
   * - die
     - 120.96 x 170.64 um
     - 120.96 x 170.64 um, macro channels unchanged

The re-implementation meets setup and hold on the same outline, with the
SLVT share at a fifth of its cap.

Release 2.1
-----------

Release 2.1 adds the spare stage (section Spare cells) and changes nothing
else in the tile's flow. The outline, the macro row, the pins, the grid and
the clock tree settings are 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 23)
     - release 2.1 (run 28)
   * - setup, SS, sign-off
     - +40.4 ps
     - +43.3 ps
   * - hold, FF, sign-off
     - +9.7 ps
     - +10.4 ps
   * - placed cells, sign-off
     - 32,771
     - 33,185, of them 520 spares
   * - utilization of the core, placed
     - 54.7%
     - 55.1%, 54.8% without spares
   * - static drop, VDD and VSS
     - 0.35%, 0.28%
     - 0.45%, 0.36%
   * - largest flop-to-group distance
     -
     - 24.33 um

The drop rose by 0.7 mV at a leaf clock buffer at the north mouth of
channel A, where the groups and the legalization moved the cells around
it; the tile's share is 1.0%.
