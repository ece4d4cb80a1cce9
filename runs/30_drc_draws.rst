Run 30: DRC draws on the 2.1 layouts
====================================

Seeded draws ran on run 27's build, whose final DEF and GDS run 28 repeats
byte for byte (``runs/release_2_1.sha256``), each with its own ``--out``,
beside runs 27 to 29, at lower priority::

    signoff run signoff/ldec_tile.toml --only drc --seed N -j 2 --out <drc>/tile_seedN
    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out <drc>/top_seedN

``scripts/drc_windows.py`` counts the windows as in run 25, with run 28's
own draw (no seed) added to each level's.

Disk full
---------

At about 01:10 the disk filled. Each tile draw keeps about 540 MB and a
top draw over 2.5 GB, and two tile queues, a top queue, three release
builds, two CI builds and the ECO trial stood on one disk beside older
builds. Tile draw 19, the top draws 1 and 2, and every tile draw queued
after seed 20 stopped at once (``ERROR drc`` or no verdict), and so did
the first top sign-off of run 29 (``ERROR drc``, then a crash in mutants),
which run 29 repeated. The failed draws count as drawing nothing. The old
builds, the ECO trial and the CI build of 4111b2e were removed, and the
draws went on with one queue for each level.

Tile
----

Seeds 1 to 18 and 20 to 23 passed (22 draws, 810 to 1,280 s each), with
``PASS drc 3 of 3 items``, and so did run 28's own draw.

* 153 of 234 windows drawn, by both counts (placed on the grid and
  by their exact extents).
* Content windows: 153 of 230 drawn, **77 not drawn and not
  checked**. Other windows: 0 of 4 drawn.
* The last draws still added 1 to 4 windows each (seeds 20 to 23): the
  count was still rising slowly. Most windows not drawn lie in the south
  half, over the SRAMs and their pin channels, and in the north-west
  corner.

Covered windows (``#`` content drawn, ``o`` content not drawn, ``+`` other
drawn, ``.`` other not drawn), north at the top::

    ooo#o######oo
    oooooo#######
    o#ooooo######
    o############
    #############
    #############
    ############o
    ###########o#
    ############o
    o###o#######o
    ########oo##o
    oo###o##oo#oo
    ###oo#o###ooo
    oo####o#ooo#o
    o##ooo##ooo#o
    oo##oo##ooo#o
    o.##oo##o.ooo
    o.#oooo##.##o

Top
---

Only run 28's own draw counts: 462 windows, all placed on the grid. The
seeded draws 1 and 2 stopped when the disk filled, and a new draw of seed
1, started at 01:24 at the lowest priority beside run 29, had not ended
when the session's time ran out and is not counted.

* Content windows: 452 of 2,236 drawn, **1,784 not drawn and
  not checked**. Other windows: 10 of 74 drawn.
* Run 25 reached 1,908 content windows of the 2.0 top with ten draws. The
  2.1 top differs from it in the spine's cells and wiring, so those draws
  say nothing of the 2.1 layout.
