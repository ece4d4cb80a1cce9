Run 26: spare cells in both levels, development layouts
========================================================

Release 2.1 adds spare cells to release 2.0 (Tile floorplan and budgets,
section Spare cells). Run 26 is the series of development layouts on which
the spare stage was written and judged, built stage by stage with
``make tile-final tile-gds tile-views tile-report`` and
``make top-final top-gds top-report`` on a build that started from release
2.0's (run 23). Each step below changed the stage script and rebuilt both
levels from the floorplan. Every layout stage takes two to three minutes
at a level, so no step was judged at placement alone.

First choice of places
----------------------

The first version chose places on rows as OpenROAD lists them, one row a
height. The tile's rows are cut at the macros, so the group's upper row was
often the segment west of a macro, and no place lay in the pin channels::

    spares: 1862 candidate places
    Error: spares.tcl, 146 spares: 147 flop bins lie beyond reach of any free place

The flops left over all stood in the two pin channels (x from 21 to 27 um
and from 66 to 72 um). A group in one row was also 6.4 um wide, wider than
the 7.8 um between a channel's endcaps less the 1 um clearance. The fix
put a group in two rows, 3.19 um wide, and pairs each row segment with
every segment above it that overlaps it. The tile then had 8,609 places,
and the cover needed 22 groups for its 5,633 flops.

Review
------

The plan was reviewed as ``doc/design_review.rst`` rows S1 to S5 show.
Two of its findings changed the flow: the functional ECO flow stopped on
the spare flops and would have removed every spare (S1), and the tile's
channel east of the log SRAM had no group (S3).

Top: places chosen on the placer's spread
------------------------------------------

With the top's new spread setting, one bin of flops at (43.5, 205.3) um,
over the PHY, was out of reach of every place. The placer leaves cells over
macros and out of their regions. In the next layout, whose cover was met
on the placer's spread, legalization moved a spine stage flop
(``u_spine_west_4.out_valid``) from (105.5, 216.8) to (98.0, 226.8) um, and
the final top failed its own rule::

    FAIL distance: largest flop-to-group distance 39.93 um (limit 30) over 1896 function flops,
      at u_spine_west_4.out_valid$_SDFF_PP0_ to group g06

The spare stage now legalizes first and chooses places from the legal
flop positions. The next stage legalizes again around the fixed groups.
That layout is the one that run 27 rebuilt from a clean clone.

.. list-table::
   :header-rows: 1

   * - layout
     - tile groups (needed)
     - tile distance
     - top groups (needed)
     - top distance
   * - places on the placer's spread
     - 40 (22)
     - 23.81 um
     - 20 (20)
     - 24.52 um
   * - spread groups anywhere in the tile
     - 40 (22)
     - 23.81 um
     - 18 (18)
     - 39.93 um, FAIL
   * - legalized first
     - 40 (25)
     - 24.33 um
     - 18 (18)
     - 24.41 um

Sign-off on the first layout
----------------------------

Before the review's changes, ``signoff run --only`` on the first layouts
passed every check it ran: equiv, rtl, structure, crossings, placement,
grid, slack, clocks, electrical, sdc, constrained and exceptions at the
tile (setup +42.6 ps, hold +10.6 ps), and equiv, structure, placement,
grid, slack, clocks, electrical, constrained and exceptions at the top
(setup +143.4 ps, hold +18.6 ps). The equivalence proof of the placed tile
and of the placed top, with the spares in, ended with exit 0. The scan
trace listed the 80 spare flops of the tile as excluded, and both levels'
chains shifted. Those layouts are not the release's, and run 27 gives the
release figures.

Not done here
-------------

No metal-only fix was made on these layouts. The ECO path was run on the
final commit's layouts afterwards (run 27, section Functional ECO).
