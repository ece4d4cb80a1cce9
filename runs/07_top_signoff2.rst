Second sign-off run of the top
==============================

The whole sign-off of the top ran again on the layout of run 06, with the
configuration fixes from run 05 and the top bench that waits for reset in its
monitors (commit aba7825). It ended SIGNOFF FAIL with 27 checks passed and
equiv, rtl and record failed, each now on the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, crossings, electrical,
       parasitics, slack, corners, bench, power, constrained, clocks,
       exceptions, sdc, grid, macros, gatesim, routing, coverage, lvs, ir,
       mutants (27 of 30 and 17 of 20 caught), drc (456 of 2,279 windows),
       levels, goals
     - pass
   * - equiv, rtl
     - error: the entry that named the tiles' scan pins as inserted ports
       matches no top port
   * - record
     - error: runs/signoff.csv has no row for ldec_top, since the run is not
       signed off

From the report::

    PASS  crossings    5 of 5 items passed
            note: declared related, and left to timing where the SDC times them together: axi_clk, clk
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    ERROR equiv        error run: [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=6201 cell_area_um2=1484.2 power_mw=244.41 setup_slack_ns=0.1604 hold_slack_ns=0.019091
    SIGNOFF FAIL ldec_top (not signed off): 27 passed; failed: equiv, rtl, record

The static drop was 0.72% on VDD and 1.21% on VSS against 2.0%, with each
tile at the 22.77 mW of its own run. That run counts the SRAMs at their
Liberty power (about 2.5 mW each); with the specification's estimates a tile
draws 37.3 mW, so the top's figure is low by about that share.

The inserted-port entry was taken out again, since sign-off accepts only top
ports there. The 16 tile scan inputs then differ from the RTL, as in run 05,
and stay open until the top's scan segments are stitched behind the tile
chains, where the RTL leaves them.
