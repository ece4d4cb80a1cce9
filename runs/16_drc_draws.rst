DRC draws on the 1.1 layouts
============================

Sign-off's DRC check runs the kit's deck on a fifth of the die's 10 um
windows in each run (47 of the tile's 234, 462 of the top's 2,310), and
``--seed`` draws others. To cover most windows of release 1.1's layouts,
further draws ran with ``--only drc``, each with its own ``--out`` and
several side by side, on the development build, whose final DEF and GDS
are byte for byte those of the release runs 14 and 15. Each window is
named by ``scripts/drc_windows.py``, which reads the window GDS files in
each run's ``drc`` folder and counts the union.

Every draw passed: no violation outside the rules that the kit's stock
blocks also break.

Tile
----

::

    signoff run signoff/ldec_tile.toml --only drc --seed N -j J --out build/signoff/drc_tile_seedN

Seeds 1 to 4 ran with ``-j 4``, 5 to 8 with ``-j 3`` and 9 to 12 with
``-j 2``, two to four side by side.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - result
     - windows covered so far
   * - the release run's own (no seed; the same draw as in run 12)
     - 1,075 s in run 15
     - pass
     - 47
   * - seed 1
     - 413 s
     - pass
     - 75
   * - seed 2
     - 440 s
     - pass
     - 81
   * - seed 3
     - 429 s
     - pass
     - 97
   * - seed 4
     - 421 s
     - pass
     - 108
   * - seed 5
     - 622 s
     - pass
     - 112
   * - seed 6
     - 626 s
     - pass
     - 119
   * - seed 7
     - 631 s
     - pass
     - 122
   * - seed 8
     - 598 s
     - pass
     - 125
   * - seed 9
     - 845 s
     - pass
     - 128
   * - seed 10
     - 876 s
     - pass
     - 130
   * - seed 11
     - 842 s
     - pass
     - 134
   * - seed 12
     - 813 s
     - pass
     - 138 of 234 (59.0%)

Covered windows of the tile (``#``), north at the top; the five SRAMs take
the south half, below the row of logic::

    ...#.#######.
    ......#######
    .#...#######.
    ..##########.
    ############.
    ############.
    .###########.
    #############
    ############.
    ..##...#####.
    .###..##..#..
    ..###.##..#..
    #.#...####...
    ..#.#..#.....
    .##...##...#.
    ..#....#.....
    ..##..##.....
    ...#...##....

The windows that no draw reached lie almost all over the five SRAMs in the
south half of the tile, whose GDS cells are empty, so those windows hold
only the grid and the wires that pass over the macros. The draws seem to
favour windows with more shapes: two draws share about 20 to 28 of their
47 windows, against about 9 for draws at random, so each later draw adds
only three or four new windows.

Top
---

::

    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out build/signoff/drc_top_seedN

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - result
     - windows covered so far
   * - the release run's own (no seed; the same draw in runs 14 and 15)
     - 4,125 s in run 14
     - pass
     - 462
   * - seed 1
     - 4,029 s
     - pass
     - 773
   * - seed 2
     - 4,019 s
     - pass
     - 1,003
   * - seed 3
     - 3,906 s
     - pass
     - 1,202
   * - seed 4
     - 3,877 s
     - pass
     - 1,386 of 2,310 (60.0%)

Covered windows of the top (``#``), a character for each window, north
at the top; the spine of top logic is the band in the middle, the tiles
above and below it::

    .#..#....#.#.###..#####.##.#.#..#...#.#.#.##########..#
    ###..#####.#..#.####..##.###.#..##.#####.#.#..#.####..#
    .#..##.###..###.#...###..###.#....##..#.##.#...##.###.#
    ..#.#..###..##.####.##..##.#...#....#.##.#.##..##...#.#
    ....#.#...##.#...##.##...#.#...#.#.#......###..#.#.###.
    ##.##.##.#..###.###..###...#.##..#.##..#...#.#.##....##
    ###.#.######.#.###...##...##.#..###.###..#..#..#.#####.
    ###....#...###..#.#.#.#.###..###..#..#..#..#.#.##.##.##
    ####.#.#....#..#..##...#..##...#.##.#.#..#.##.#....####
    #..#.#....###.###.####.#.#.##.....#..###.#..###...###.#
    ####.#..##....####.#.#....###.#.#.##....#....##...#..##
    .####..####......#.####..###...##.###.##.#.#.#####.####
    ###.#.####.#.#######.#..#..#####..#.###..######..##.###
    .#.##.####..###..#..###...#.##.##.#.##.#.#.###.###.##.#
    ##.#.###.###.#.##...#...#.#.#####.##..#####.#####.##.##
    #....#.##..#.#....##........#.##..###..#####..#.#.#.##.
    ..##..#..#.#.####....#.##..##.#.####..##...#.#.####..##
    .###.#####.####..####...#..#########..###.#...#...#####
    ###.#####.#.##############.########################.#..
    #....#.#.##.####.##########..############.#############
    ............###.###########################.########..#
    .....##...##.##.##########..############.#.############
    ..#.#####.#.##########################.########.##.####
    ####.#######....####..........####....#.###..#.....#..#
    ..##.##...###..###.##.#....##.#.##.#....##.....###.#.##
    ..#...###.#.##.###.##.##.##..##.#.#.#.#.#....######.#.#
    .#.######.....##.#.##.....#.#.#.######.#.#.######...#.#
    .##.########..##.#..#..#...#.#.##.#..#.##.#...##...##..
    ########.#.#.###.##.###..##.##.##..#.....#..#####.##.#.
    ##...#####.####.##.##.#####..##..#..###.#.####.#..#.###
    .##....###.#..#.#...###.######.#...####.##.#.######...#
    ##..##.#.#...#.###..#########..#.####.#.#..#####.#####.
    ...#.#.#.....#.##.#..#.#####.##.##..#######.#..##.#.##.
    #.##...#.##...##.##.###..#.#.#....#.#....##.#...#.#.#..
    ##.#.##...###.#.#...#.#..###.##....##.#.#.#..#.#.###..#
    .##...#####..###.#..#.###..#.#....#...#..#.#.#.....#...
    ...#####.####....#..#....###.#.#.##..##.###..#.####.#.#
    #.#.#..#####.#.#....#..##.##..##.####.#...#.##.###...##
    #####.#.#..##...###.#.#..#.#..##.###.....#.#.#.#.#..##.
    #.###.####.###..######.#.###.##..####.####..#.###.#.#..
    .#####.#..#...#..#.###..#.###.#############.##..##.#.##

Release 1.0's layouts were checked only by the draws of their own release
runs.
