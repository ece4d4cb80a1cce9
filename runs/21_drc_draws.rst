DRC draws on the 2.0 layouts
============================

Sign-off's DRC check runs the kit's deck on a fifth of the die's windows
in each run (47 of the tile's 234, 462 of the top's 2,310), and ``--seed``
draws others. Further draws ran with ``--only drc`` on the build of run 20
(the release layouts of runs 19 and 20), each with its own ``--out``,
several side by side, from 11:47. ``scripts/drc_windows.py`` reads the
window GDS files in each run's ``drc`` folder, names each window by its
centre and counts the union with the release run's own draw.

Every draw passed.

Tile
----

::

    signoff run signoff/ldec_tile.toml --only drc --seed N -j 2 --out build/drc/tile_seedN

Seeds 1 to 8 and 9 to 16 ran as two queues side by side, beside the top's
draws.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - result
     - windows covered so far
   * - run 20's own (no seed)
     - in run 20
     - pass
     - 47
   * - seed 1
     - 822 s
     - pass
     - 75
   * - seed 2
     - 902 s
     - pass
     - 85
   * - seed 3
     - 779 s
     - pass
     - 95
   * - seed 4
     - 715 s
     - pass
     - 106
   * - seed 5
     - 783 s
     - pass
     - 111
   * - seed 6
     - 709 s
     - pass
     - 115
   * - seed 7
     - 757 s
     - pass
     - 118
   * - seed 8
     - 689 s
     - pass
     - 121
   * - seed 9
     - 831 s
     - pass
     - 124
   * - seed 10
     - 862 s
     - pass
     - 125
   * - seed 11
     - 745 s
     - pass
     - 130
   * - seed 12
     - 691 s
     - pass
     - 133
   * - seed 13
     - 782 s
     - pass
     - 137
   * - seed 14
     - 742 s
     - pass
     - 138
   * - seed 15
     - 746 s
     - pass
     - 141
   * - seed 16
     - 643 s
     - pass
     - 143 of 234 (61.1%)

Covered windows of the tile (``#``), 13 columns by 18 rows of the
120.96 x 170.64 um die, north at the top (``--map 120.96 170.64 13 18``)::

    ...#.######..
    ......#######
    .#.....######
    .############
    #############
    ############.
    .###########.
    ###########.#
    ############.
    ..##..######.
    .###..##..#..
    ..###.##..#..
    ###...####...
    ..###.##.....
    .##...##...#.
    ..#....#...#.
    ..##..##.....
    ..#....##.#..

Coverage still rose, by one to five windows a draw over the last eight,
when the last draw ended. As on release 1.1's
layouts (run 16), the windows that no draw reached lie almost all in the
south half, over the five SRAMs, whose GDS cells are empty, so those
windows hold only the grid and the wires that pass over the macros. The
rows of logic in the north half are nearly all covered. The 91 windows not
drawn were not checked.

Top
---

::

    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out build/drc/top_seedN

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - result
     - windows covered so far
   * - run 20's own (no seed)
     - 4,298 s in run 20
     - pass
     - 462
   * - seed 1
     - 3,814 s
     - pass
     - 771
   * - seed 2
     - 3,824 s
     - pass
     - 996
   * - seed 3
     - 4,129 s
     - pass
     - 1,181
   * - seed 4
     - 4,087 s
     - pass
     - 1,362
   * - seed 5
     - 3,996 s
     - pass
     - 1,512
   * - seed 6
     - 4,130 s
     - pass
     - 1,629 of 2,310 (70.5%)

Seeds 1 and 2 ran side by side from 11:47, seeds 3 to 6 side by side from
14:19. The script names 461 windows in seed 5's draw and 459 in seed 6's,
of 462 drawn: where two windows' small shapes have the same centre it
counts them as one, so the count may be low by a few windows. Coverage was
still rising, by 117 to 309 windows a draw, when the last draw ended. The
681 windows not drawn were not checked.
