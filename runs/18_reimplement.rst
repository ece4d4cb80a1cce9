Release 2.0: both levels laid out anew at 1.0 GHz
=================================================

Run 17 showed that release 1.1's tile misses 1.0 GHz by 81 ps in ordinary
logic depth (root table, sequencer, register port) while it used 1.9% SLVT
cells, and that the top's own paths meet the new period. The plan taken
from it (tile floorplan notes and top floorplan notes, section Release
2.0; Tile budgets) was to synthesize and lay out both levels afresh at the
new period with the flow unchanged, to cut the tile's input budget to
550 ps and its output budget to 600 ps, and to leave the choice among LVT,
RVT and SLVT cells to synthesis and the repair stages within the 28% cap.
No RTL changed. The floorplans, the power grids and the clock-tree scripts
are release 1.1's.

This run was made on the development build at commit a532ca1 (the
constraints of 2.0), stage by stage from synthesis, with
``make tile-final tile-gds tile-views`` and then
``make top-final top-gds`` on the new tile views, and timed by
``signoff run ... --only timing``, ``make check-flat-timing`` and
``make handoff``.

Tile
----

Synthesis at 1.0 GHz gave 29,505 cells and 5,633 registers (28,633 cells
at 875 MHz), with an estimated worst slack of -143 ps before placement.
Placement repair closed it, and every later stage kept setup above 20 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - note
   * - placement (ideal clock)
     - +42.0 ps
     - not repaired
     - 31,993 cells: LVT 4,046, RVT 26,233, SLVT 1,714 (5.4%); 55% of the core
   * - clock tree
     - +44.5 ps
     - -15.5 ps
     -
   * - hold repair
     - +29.7 ps
     - +10.0 ps
     -
   * - global route and repair
     - +26.1 ps
     - +10.8 ps
     - 2 gcell edges over capacity (one on M3, one on M6), 0 antenna nets
   * - detailed route and repair on extracted wires
     - +40.5 ps
     - +10.3 ps
     - 0 router violations
   * - sign-off timing
     - +40.4 ps
     - +9.7 ps
     - 42 of 42 items passed

Top
---

Synthesis gave 6,528 cells and 1,896 registers. The top's tree reaches the
tile clock pins at 213.7 to 236.5 ps (late, sign-off's parasitics, from
``make handoff``), the PHY's pin at 293.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - note
   * - placement (ideal clocks)
     - met
     - not repaired
     - 8,577 cells: LVT 15, RVT 8,558, SLVT 4
   * - hold repair
     - +112.7 ps
     - +15.0 ps
     -
   * - global route and repair
     - +42.7 ps
     - +15.2 ps
     - no overflow
   * - detailed route and repair on extracted wires
     - +55.9 ps
     - +19.3 ps
     - 0 router violations
   * - sign-off timing
     - +68.3 ps
     - +18.9 ps
     - 42 of 42 items passed, on the tile's 2.0 views

Flat
----

::

    setup: WNS 46.2 ps, TNS 0.0 ps                                    (func, SS)
    hold: WNS 10.3 ps, TNS 0.0 ps                                     (func, FF)
    insertion clk: 397.3 to 452.7 ps (limit 595.0)
    skew clk: 55.4 ps (limit 100.0)                                   (48.9 ps at FF)
    PASS flat timing func SS / func FF / shift SS / shift FF

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (1.1 layouts)
     - run 18 (2.0 layouts)
   * - tile setup, sign-off
     - -81.4 ps, 254 endpoints
     - +40.4 ps
   * - tile hold, sign-off
     - +11.0 ps
     - +9.7 ps
   * - top setup, sign-off
     - +58.2 ps, tile minimum period -85.0 ps
     - +68.3 ps
   * - top hold, sign-off
     - +17.0 ps
     - +18.9 ps
   * - flat setup / hold
     - -72.8 / +11.0 ps
     - +46.2 / +10.3 ps
   * - SLVT share, tile / top / chip (``make check-slvt``)
     - 1.9 / 6.0 / 2.1%
     - 6.3 / 6.6 / 6.3%

Since the layouts met timing at both levels and flat, they went to full
sign-off unchanged. No scripted ECO stage was needed on the routed
databases.

Not run here
------------

This run checked timing and the hand-off views only. The full sign-off of
these layouts is recorded with the release run.
