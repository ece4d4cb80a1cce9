Top rebuilt with the clock gates out of the spine regions
=========================================================

After run 05 the spine stages' clock gates left their regions' groups, and
the top was rebuilt from the floorplan (commit f33a6d7). The router again
finished with 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - setup at SS (top)
     - +187.3 ps
     - +161.1 ps
   * - hold at SS / FF (top)
     - +58.4 / +19.7 ps
     - +58.3 / +19.7 ps
   * - final cells
     - 12,007
     - 11,351 (6.4% SLVT)
   * - PHY rx_data at SS: setup, hold
     - +823, +131 ps
     - +811, +146 ps
   * - PHY controls at SS: setup, hold
     - +660, +205 ps
     - +607, +200 ps
   * - tile clock pins at SS (late)
     - 217 to 239 ps
     - 213 to 224 ps

Flat timing
-----------

Two flat analyses of the same layouts disagree on hold inside the tiles.
``scripts/flat_timing.tcl`` (the project's check, run by ``make
check-flat-timing``) reads sign-off's netlist and per-corner parasitics of the
tile; the flow's own report (``make top-flat``) reads the tile's hand-off
netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - scripts/flat_timing.tcl
     - flow report
   * - setup, func SS
     - +75.6 ps
     - +63.8 ps
   * - hold, func FF
     - +14.7 ps
     - -7.3 ps (TNS -306.9 ps)
   * - clk insertion at SS
     - 382.4 to 429.4 ps (PHY's 110 ps in)
     - 325.3 to 418.2 ps
   * - clk skew at SS
     - 47.0 ps
     - 92.9 ps

Both meet the 595 ps insertion and 100 ps skew limits. The hold miss of the
flow's report lies at SRAM data inputs inside tiles 1 to 7. Which parasitics are
right was not found in this run: the two read different extractions of the tile,
and the flow's report saw nets into the tile pins that its SPEF did not fully
annotate (STA-1647). Until that is settled the flat hold stays open.
