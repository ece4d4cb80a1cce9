Tile budgets
============

Each of the eight ``ldec_tile`` copies is signed off alone against its own
constraints, and the top is timed on the tile's models. The two levels
therefore share the cycle, the clock insertion and the static drop through
the budgets below. The tile's functional constraints (``ldec_tile_func.sdc``,
handed off with the tile by ``make handoff``) carry the port budgets, and
those figures are the ones that verification uses. The other figures are
written here once.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's own registers
(``at_mean_arrival``), so they follow whatever insertion the tile's tree
has. The top's share is the input or output delay of the tile's
constraints. It covers the top's flop, its skew against the tile's mean
arrival and the wire through the spine. The tile's share is what is left of
the 1,142 ps cycle after the top's share and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - top's share
     - tile's share
   * - beats
     - ``in_valid``, ``in_data``
     - in
     - 600 ps
     - 507 ps
   * - register requests
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 600 ps
     - 507 ps
   * - result acknowledge
     - ``res_ready``
     - in
     - 400 ps
     - 707 ps
   * - results
     - ``res_valid``, ``res_data``
     - out
     - 700 ps
     - 407 ps
   * - beat ready and register answers
     - ``in_ready``, ``reg_ack``, ``reg_rdata``
     - out
     - 700 ps
     - 407 ps
   * - scan data
     - ``scan_in``, ``scan_out``
     - in, out
     - 600 ps, 700 ps
     - 507 ps, 407 ps
   * - reset
     - ``rst_n``
     - in
     - 1,142 ps, port to every synchronizer
     - 500 ps, pin to its synchronizer

Every minimum delay is 0, and every output carries 4 fF. ``res_ready`` gets
the smaller share because it pops the result queue and counts the result in
the same cycle, so the top must drive it from a flop beside the tile.
Results travel to the collector in the middle of the spine, which is why
the outputs leave the top the larger share.

The reset is bounded rather than shared. ``rst_n`` is asserted
asynchronously and released through each tile's own reset synchronizer. The
tile bounds the wire from its pin to that synchronizer to 500 ps. The top
bounds the path from its ``rst_n`` port to every synchronizer of the
``clk`` domain, the tiles' included, to one period, so that all of them
release on the same edge. Neither level times hold on it.

In scan shift the clock period is 10 ns and the same delays apply, so every
share grows by 8,858 ps. ``scan_en`` is held at 0 in the functional mode and
at 1 in shift. The layout flow and the timing views leave it free with a
600 ps input delay, so that shift paths get hold repair too.

Clock insertion
---------------

The block may take at most 595 ps at SS, with the 5% derate, from its
``clk`` pin to every flop and SRAM clock pin, the PHY's own 110 ps
included, with at most 100 ps of skew. The top's tree brings the clock from
the ``clk`` port to each tile's clock pin, and the tile's own tree takes it
on to the tile's registers and SRAMs.

The plan (Top floorplan, clock and power plan, section Clock) gave the top's
tree 330 ps, the tile's tree 200 ps and kept 65 ps of margin. The release
layouts of run 12 did not fit that split. The tile's tree reaches 212.4 ps,
over its 200 ps, while the top's tree reaches a tile pin by 229.0 ps, 101 ps
under its 330 ps. The shares below are therefore derived from run 12's
figures. Each is the level's worst figure plus at least 10%, rounded up to
5 ps, and what is left of the 595 ps is margin.

.. _clock-shares:

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - run 12
     - kept
   * - ``ldec_top``, from the ``clk`` port to each tile's clock pin (late)
     - 255 ps
     - 202.7 to 229.0 ps
     - 26.0 ps
   * - ``ldec_tile``, from its clock pin to its registers and SRAMs, at
       40 ps input slew
     - 235 ps
     - 182.9 to 212.4 ps
     - 22.6 ps
   * - margin
     - 105 ps
     -
     -
   * - every clock pin of the die, flat
     - 595 ps
     - 399.1 to 448.1 ps
     - 146.9 ps

The tile's figure is its Liberty model's clock tree path at 40 ps of input
slew, the larger of the two slews at which the hand-off reads the model
(174.4 to 203.9 ps at 0 ps). In the top's sign-off timing report of run 12
the tile clock pins on the worst paths (``u_tile_0``, ``u_tile_4``) see 22
to 24 ps of slew, so the 40 ps figure covers them.

``make handoff`` compares the figures of the final layouts with the limit
column of this table. For the top it takes the late latency at each tile's
clock pin from the top's timing report, and for the tile the clock tree
path of its model at each slew. It fails when a figure is over its limit or
missing.

The shares bound only the way into the tiles. The top's own flops and the
PHY's pin are held by the flat limit alone. In run 12 the latest pin is a
top flop in ``u_spine_west_0`` at 448.1 ps, and the PHY's internal
register is reached at 434.1 ps (324.1 ps at its pin and its own 110 ps).

Static drop
-----------

Each rail (VDD and VSS alike) may drop 3% of the supply from the bumps to
any cell. The tile keeps 1.0% from its M6 supply pins to its cells, and the
top keeps 2.0% from the bumps to the tile pins and its own cells.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - last measured
   * - tile, from its M6 pins
     - 1.0%
     - 0.51%, the tile's sign-off, run 12
   * - top, from the bumps
     - 2.0%
     - 1.39%, the top's sign-off, run 12; 0.66% (VDD) and 1.39% (VSS)
       at the PHY's supply pins (``check-phy-ir``)
   * - total for each rail
     - 3.0%
     - 1.90% at most, adding the two levels' worst figures

The top's run counts each tile at the tile's sign-off power, 37.5 mW with
the SRAMs at the specification's 6 and 3 mW, and the PHY at its 60 mW.
