Run 39: DRC draws on the 3.0 layouts
====================================

Seeded draws ran on the development build whose final DEF, netlist and
GDS equal run 37's byte for byte (``runs/release_3_0.sha256``), each with
its own ``--out``, at lower priority beside runs 37 and 38::

    signoff run signoff/ldec_tile.toml --only drc --seed N -j 2 --out <drc>/tile_seedN
    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out <drc>/top_seedN

``scripts/drc_windows.py`` counts the windows as in runs 25, 30 and 34, with
run 37's own draw (no seed) added to each level's.

Tile
----

Seeds 1 to 10 passed (``PASS drc 3 of 3 items``, 836 to 1,203 s each), and
so did run 37's own draw.

* 126 of 234 windows drawn, by both counts.
* Content windows: 125 of 225 drawn, **100 not drawn and not checked**.
  Other windows: 1 of 9 drawn.
* The draws stopped adding windows: seeds 5 to 9 added 3 or 4 each and
  seed 10 none. As in run 30, most windows not drawn lie over the SRAMs and
  their pin channels and in the north-west corner.

Covered windows (``#`` content drawn, ``o`` content not drawn, ``+`` other
drawn, ``.`` other not drawn), north at the top::

    ooo#o######oo
    oooooo#o###o#
    o##ooo######o
    oo###########
    #o###########
    ############o
    ############o
    ###########oo
    o###########o
    oo##ooo#####o
    o###oo##ooooo
    oo##oo##oo#oo
    #o#oo#o#o#ooo
    o.#oooo#ooooo
    o+#ooo##o.o#o
    o.#oooo#o.ooo
    o.##ooo#o.ooo
    o.o#ooo##.ooo

Top
---

Seeds 1 and 2 passed (4,622 and 4,513 s), and so did the draws of runs 37
and 38, which draw the same windows (no seed).

* 988 of 2,310 windows drawn (990 by their exact extents).
* Content windows, the tiles' contents included: 961 of 2,215 drawn,
  **1,254 not drawn and not checked**. Other windows: 27 of 95 drawn.
* Three windows of seed 1 could not be placed on the grid and count as
  drawing none.

Release 2.2's count (run 34, 908 of 2,236 content windows not drawn) came
from the draws of several releases on one top. This release's layouts are
new, so only these four draws count for them, and about 80 minutes for
each further top draw would be needed to reach that coverage.

Every draw passed. The draws' outputs were deleted after counting.
