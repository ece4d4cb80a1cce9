Run 34: DRC draws on the 2.2 top, the rerouted nets' windows first
====================================================================

Release 2.2 changes the top's M1 to M4 and V1 to V3 around 14 rerouted
nets. Their wires and vias touch 22 of the top's 2,310 windows of 10 um
(``scripts/drc_windows.py --nets``, from the final DEF). Each sign-off run
draws a fifth of the windows (462), and seeded draws draw others, so the
draws were picked to reach every one of those 22.

Seeded draws ran on run 31's build, whose final DEF, netlist and GDS run
32 repeats byte for byte (``runs/release_2_2.sha256``), each with its own
``--out``, at low priority beside runs 32 and 33::

    signoff run signoff/ldec_top.toml --only drc --seed N -j 2 --out <drc>/top_seedN

A draw writes its windows' GDS files within minutes of its start. Once a
draw had written them, its windows were counted against those already
drawn; a draw that added none of the 22 was stopped and deleted, and its
windows count as not drawn. Seeds 2, 3, 4, 6, 7 and 81 to 88 were stopped
so; seeds 1, 5, 8 and 41 ran to the end. The tile is release 2.1's, so run
30's tile draws stand for it.

Draws
-----

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - time
     - windows of the 22 that it adds
   * - run 32's own (and run 31's trial, the same windows)
     - PASS drc 3 of 3
     - 3,844 s
     - 16
   * - seed 1
     - PASS drc 3 of 3
     - 6,287 s
     - 3
   * - seed 5
     - PASS drc 3 of 3
     - 5,459 s
     - 1
   * - seed 41
     - PASS drc 3 of 3
     - 5,286 s
     - 1
   * - seed 8
     - PASS drc 3 of 3
     - 5,177 s
     - 1

Count
-----

::

    <cache>/drc/top_seed8: 462 windows, 462 placed, 170 new
    not placed, counted as covering none: <cache>/drc/top_seed1/drc/window188.gds, fits [(3, 18), (3, 19)]
    not placed, counted as covering none: <cache>/drc/top_seed5/drc/window277.gds, fits [(2, 18), (2, 19)]
    not placed, counted as covering none: <cache>/drc/top_seed41/drc/window262.gds, fits (3, 23), with another window of its run
    not placed, counted as covering none: <cache>/drc/top_seed41/drc/window93.gds, fits (3, 23), with another window of its run
    distinct windows drawn, by their exact extents: 1372 of 2310
    doubtful, counted as not drawn: window (0, 23)
    doubtful, counted as not drawn: window (1, 23)
    doubtful, counted as not drawn: window (2, 23)
    covered: 1362 of 2310 windows, 59.0%
    content windows: 1328 of 2236 covered, 908 not drawn
    other windows: 34 of 74 covered, 40 not drawn
    windows with wires of the listed nets: 22 of 22 covered, 0 not drawn
    not drawn (column, row): none

Every draw passed, and **all 22 windows that hold wires or vias of the
rerouted nets were drawn** at least once: 16 by sign-off's own draw, the
rest by seeds 1, 5, 41 and 8. Over the whole top, 1,362 of 2,310 windows
were drawn; of the windows that hold standard cells or routing (the tiles'
contents included), **908 of 2,236 were not drawn and are not checked**.
Four windows of the seeded draws could not be placed on the grid and count
as drawing none, and three cells on the PHY's row are doubtful and count
as not drawn. The tile's windows stand as in run 30 (153 of 234, 77 of 230
content windows not drawn), since its layout is release 2.1's.

The draws' outputs were deleted after counting, so that the disk kept
about 35 GB free.
