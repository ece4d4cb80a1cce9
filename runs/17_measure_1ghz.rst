Release 1.1 timed at 1.0 GHz
============================

Before any change for release 2.0 we timed release 1.1's routed tile and
top, as built by the release run 15 (commit 2377494, build kept under
``/var/cache``), at the 1.0 GHz limits. The checkout at 2377494 got the
locked 2.0 limits and the period of each SDC moved to 1,000 ps for ``clk``
and 2,000 ps for ``axi_clk``, with every other constraint as released (the
tile's port budgets stayed at 600 ps in, 700 ps out and 400 ps for
``res_ready``). Then::

    signoff run signoff/ldec_tile.toml --only timing -j 4 --out .../out/tile
    signoff run signoff/ldec_top.toml --only timing -j 4 --out .../out/top
    make check-flat-timing

Paths that touch the SRAMs rest on their typical-only timing views, so
their slack is an estimate.

Sign-off
--------

::

    fail setup/func/SS: -0.081432 ns (at least 0), reg_addr[2] to u_regs.timeout[3]$_SDFFE_PP0P_/D;
         254 of 11773 endpoints miss, by 7.352 ns in all                                  (tile)
    fail min_period/func/SS: -0.085031 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss (top)

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - failing endpoints
   * - tile
     - -81.4 ps
     - +11.0 ps
     - 254 of 11,773, -7,352 ps in all
   * - top, own paths
     - +58.2 ps
     - +17.0 ps
     - none
   * - top, tile clock pins
     - -85.0 ps (minimum period)
     -
     - 8 of 8
   * - flat (``check-flat-timing``)
     - -72.8 ps
     - +11.0 ps
     - TNS -60,092.5 ps over the eight tiles

The top's own paths meet 1.0 GHz with 58 ps to spare, and its only miss is
the minimum period that the 1.1 tile's Liberty view states for its clock
pin, 1.085 ns, which is the tile's own worst path. The flat run fails on
the same tile paths in all eight copies: its worst is
``u_tile_1/g_lane[2].u_lane.req_column_q[0]`` to
``u_tile_1/u_table.queue_few`` at -72.8 ps. Insertion (399.2 to 448.1 ps)
and skew (49.0 ps) are those of release 1.1, since the trees did not move.

Path classes of the tile
------------------------

``scripts/path_classes.tcl`` sorts the failing setup endpoints by the
names at each end of the path. It times the flow's own extraction of the
final tile, which counts more endpoints (314) and a larger total than
sign-off's, but the same worst paths::

    class SRAM address and data:              14 endpoints, worst  -73.8 ps, total   -547.1 ps
    class ingest:                              4 endpoints, worst   -3.9 ps, total    -12.9 ps
    class lanes and crossbar:                  7 endpoints, worst  -41.9 ps, total   -166.4 ps
    class lanes into the root table:          17 endpoints, worst  -84.5 ps, total   -792.7 ps
    class root-table loop:                    92 endpoints, worst  -59.0 ps, total  -3451.7 ps
    class sequencer:                         135 endpoints, worst  -69.3 ps, total  -3460.6 ps
    class tile register port:                 45 endpoints, worst  -84.9 ps, total  -1312.4 ps

No SRAM read path through the crossbar into the lanes fails, and none of the
result port. The top has no failing endpoint of its own, so its classes
(ingest and spine, AXI, result, tile register port) are all clean at the
top level.

What the paths show
-------------------

* Every class that fails is made of ordinary logic depth that the 875 MHz
  synthesis had no reason to shorten. The tile has 1.9% SLVT cells and
  the repair stages stopped once 875 MHz was met, so a run at the new
  period has room in both.
* The register port path from ``reg_addr[2]`` spends 110 ps in three hold
  buffers on a path that also has the 600 ps input budget. The buffers
  pad hold from the zero minimum input delay at FF. At 1.0 GHz the 600 ps
  budget leaves the tile 365 ps, so the budget is recomputed (Tile
  budgets).
* The root-table loop misses by 59 ps with the request queue's
  ``queue_few`` the worst end. The loop is one cycle by the architecture,
  so it is closed by synthesis and cell choice, not by a stage.
* The top's own paths need no change beyond the new period.

The plan that follows is in the tile floorplan notes and Tile budgets:
both levels synthesized afresh at 1.0 GHz, the tile's input budget cut
to 550 ps and its output budget to 600 ps, and LVT and SLVT left to the
repair stages within the 28% cap. Run 18 is that re-implementation.

Not run
-------

No other sign-off group, and no hold or setup repair, was run on these
layouts at 1.0 GHz.
