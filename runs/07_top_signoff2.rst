Second sign-off run of the top
==============================

The whole sign-off of the top ran again on the layout of run 06, with the
configuration fixes from run 05 and the top bench that waits for reset in its
monitors (commit aba7825). The run was still in its DRC check when this
record was written, so that verdict, and those of levels, goals and record,
are not known from it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, crossings, electrical,
       parasitics, slack, corners, bench, power, constrained, clocks,
       exceptions, sdc, grid, macros, gatesim, routing, coverage, lvs, ir,
       mutants (27 of 30 and 17 of 20 caught)
     - pass
   * - equiv, rtl
     - error: the entry that named the tiles' scan pins as inserted ports
       matches no top port
   * - drc, levels, goals, record
     - not finished

From the report::

    PASS  crossings    5 of 5 items passed
            note: declared related, and left to timing where the SDC times them together: axi_clk, clk
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    ERROR equiv        error run: [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist

The static drop was 0.72% on VDD and 1.21% on VSS against 2.0%, with each
tile at the 22.77 mW of its own run. That run counts the SRAMs at their
Liberty power (about 2.5 mW each); with the specification's estimates a tile
draws 37.3 mW, so the top's figure is low by about that share.

The inserted-port entry was taken out again, since sign-off accepts only top
ports there. The 16 tile scan inputs then differ from the RTL, as in run 05,
and stay open until the top's scan segments are stitched behind the tile
chains, where the RTL leaves them.
