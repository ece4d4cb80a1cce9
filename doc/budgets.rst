Tile budgets
============

Each of the eight ``ldec_tile`` copies is signed off alone against its own
constraints, and the top is timed on the tile's models. The two levels
therefore share the cycle, the clock insertion and the static drop through
the budgets below. The tile's functional constraints (``ldec_tile_func.sdc``,
handed off with the tile by ``make handoff``) carry the port budgets, and
those figures are the ones that verification uses. The other figures are
written here once.

The figures are release 2.0's, at 1.0 GHz. Releases 1.0 and 1.1 keep the
budgets they were signed off with at 875 MHz, which are given where they
differ.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's own registers
(``at_mean_arrival``), so they follow whatever insertion the tile's tree
has. The top's share is the input or output delay of the tile's
constraints. It covers the top's flop, its skew against the tile's mean
arrival and the wire through the spine. The tile's share is what is left of
the 1,000 ps cycle after the top's share and the 35 ps setup uncertainty.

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
     - 550 ps
     - 415 ps
   * - register requests
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 550 ps
     - 415 ps
   * - result acknowledge
     - ``res_ready``
     - in
     - 350 ps
     - 615 ps
   * - results
     - ``res_valid``, ``res_data``
     - out
     - 600 ps
     - 365 ps
   * - beat ready and register answers
     - ``in_ready``, ``reg_ack``, ``reg_rdata``
     - out
     - 600 ps
     - 365 ps
   * - scan data
     - ``scan_in``, ``scan_out``
     - in, out
     - 550 ps, 600 ps
     - 415 ps, 365 ps
   * - reset
     - ``rst_n``
     - in
     - 1,000 ps, port to every synchronizer
     - 500 ps, pin to its synchronizer

Every minimum delay is 0, and every output carries 4 fF. ``res_ready`` gets
the smaller share because it pops the result queue and counts the result in
the same cycle, so the top must drive it from a flop beside the tile.
Results travel to the collector in the middle of the spine, which is why
the outputs leave the top the larger share.

At 875 MHz the top had 600 ps for inputs, 700 ps for outputs and 400 ps for
``res_ready``. Kept at 1.0 GHz, the input budget would leave the tile
365 ps. Release 1.1's tile timed at the new period (run 17) missed by
81.4 ps, worst on a path from ``reg_addr[2]`` that spends about 110 ps in
hold buffers, and the top's own paths were 58 ps clear. We therefore
took 50 ps from the top's inputs and ``res_ready`` and 100 ps from its
outputs. Run 18 met both sides, the tile's sign-off with +40.4 ps of setup
slack and the top's, on the tile's models, with +68.3 ps.

The reset is bounded rather than shared. ``rst_n`` is asserted
asynchronously and released through each tile's own reset synchronizer. The
tile bounds the wire from its pin to that synchronizer to 500 ps. The top
bounds the path from its ``rst_n`` port to every synchronizer of the
``clk`` domain, the tiles' included, to one period, so that all of them
release on the same edge. Neither level times hold on it.

In scan shift the clock period is 10 ns and the same delays apply, so every
share grows by 9,000 ps. ``scan_en`` is held at 0 in the functional mode and
at 1 in shift. The layout flow and the timing views leave it free with a
550 ps input delay, so that shift paths get hold repair too.

Clock insertion
---------------

The block may take at most 595 ps at SS, with the 5% derate, from its
``clk`` pin to every flop and SRAM clock pin, the PHY's own 110 ps
included, with at most 100 ps of skew. The top's tree brings the clock from
the ``clk`` port to each tile's clock pin, and the tile's own tree takes it
on to the tile's registers and SRAMs.

The plan (Top floorplan, clock and power plan, section Clock) gave the top's
tree 330 ps, the tile's tree 200 ps and kept 65 ps of margin, which the
layouts do not fit. The shares below are derived from the layouts of
release 3.1 (run 42), where clock gates stand two deep in the tile's tree.
Each is the level's worst figure plus at least 10%, rounded up to 5 ps, and
what is left of the 595 ps is margin.

.. _clock-shares:

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - run 42
     - kept
   * - ``ldec_top``, from the ``clk`` port to each tile's clock pin (late)
     - 255 ps
     - 218.9 to 230.2 ps
     - 24.8 ps
   * - ``ldec_tile``, from its clock pin to its registers and SRAMs, at
       40 ps input slew
     - 305 ps
     - 239.6 to 275.1 ps
     - 29.9 ps
   * - margin
     - 35 ps
     -
     -
   * - every clock pin of the die, flat
     - 595 ps
     - 459.5 to 514.9 ps
     - 80.1 ps

The top's worst figure is the pin of ``u_tile_0``, 230.2 ps, and with 10%
added it is 253.2 ps, which rounds up to 255 ps. The tile's is 275.1 ps,
and with 10% added it is 302.6 ps, which rounds up to 305 ps. The tile's
figure is its Liberty model's clock tree path at 40 ps of input slew, the
larger of the two slews at which the hand-off reads the model (231.1 to
266.7 ps at 0 ps in run 42). In the top's sign-off timing report of run 12
the tile clock pins on the worst paths saw 22 to 24 ps of slew, so the
40 ps figure covers them.

``make handoff`` compares the figures of the final layouts with the limit
column of this table. For the top it takes the late latency at each tile's
clock pin from the top's timing report, and for the tile the clock tree
path of its model at each slew. It fails when a figure is over its limit or
missing.

The shares bound only the way into the tiles. The top's own flops and the
PHY's pin are held by the flat limit alone. In run 42 the PHY's pin is
reached at 357.2 ps, so its internal register sees the edge at
467.2 ps with its own 110 ps. The flat skew is 55.4 ps at SS and
45.8 ps at FF.

Static drop
-----------

Each rail (VDD and VSS alike) may drop 3% of the supply from the bumps to
any cell. The tile keeps 1.0% from its M6 supply pins to its cells, and the
top keeps 2.0% from the bumps to the tile pins and its own cells.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - release 3.1 (run 42), SRAMs at their estimates
   * - tile, from its M6 pins
     - 1.0%
     - 0.31% (VDD), 0.18% (VSS) in the tile's sign-off
   * - top, from the bumps
     - 2.0%
     - 1.58% (VSS), 1.19% (VDD) in the top's sign-off, and 0.75% VDD, 1.58% VSS at the PHY's supply
       pins (``check-phy-ir``)
   * - total for each rail
     - 3.0%
     - 1.89% at most, adding the two levels' worst figures

Power estimates
---------------

The kit's SRAM models and the PHY's views are stand-ins, so the power of
the SRAMs and the PHY, and with it both levels' drop, rests on estimates.
At 875 MHz the estimates were 6 mW for each 256x128 SRAM, 3 mW for the
256x64 and 60 mW for the PHY. Their power is taken to follow the clock, so
release 2.0 scales each by 1,000 / 875 = 8/7.

.. list-table::
   :header-rows: 1

   * - macro
     - 875 MHz
     - 1.0 GHz
     - from its Liberty
     - added by sign-off
   * - ``fakeram_256x128``, four a tile
     - 6 mW
     - 6.86 mW
     - 1.39 to 1.46 mW
     - 5.55 mW
   * - ``fakeram_256x64``, one a tile
     - 3 mW
     - 3.43 mW
     - 0.36 mW
     - 3.10 mW
   * - ``rx_phy``
     - 60 mW
     - 68.6 mW
     - 60 mW, as leakage
     - 8.6 mW

The SRAM clocks are gated with their chip enables, so the Liberty part
follows the accesses. The figures above are the tile's instance table on
the workload (run 40). Sign-off adds a fixed part to each macro (the
``[power]`` tables of the two sign-off configurations), sized so that every
SRAM counts at least its 1.0 GHz estimate in both the power figure and the
static drop: 6.94 to 7.01 mW for a 256x128 and 3.46 mW for the 256x64, about
31.4 mW for a tile's five SRAMs. ``check-sram-power`` holds each instance of
the tile's sign-off run to its estimate. The PHY's views were written from
its 875 MHz figures and carry 60 mW as leakage, which does not follow the
clock, so the top's sign-off adds the other 8.6 mW.

The top's run counts each tile at the tile's own sign-off power, with the
SRAMs at these estimates, and the PHY at 68.6 mW.
