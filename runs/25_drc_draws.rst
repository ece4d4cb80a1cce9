Run 25: more DRC draws on the 2.0 layouts
=========================================

Seeded draws continued run 21's, on run 20's build, whose final DEF and
GDS run 23 repeats byte for byte (``runs/release_2_0.sha256``), each with
its own ``--out``, beside runs 22 to 24, from 16:20 to 20:42, at lower
priority::

    signoff run signoff/ldec_tile.toml --only drc --seed N -j 2 --out build/drc/tile_seedN
    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out build/drc/top_seedN

Every draw passed (``PASS drc 3 of 3 items``). The draws stopped at 20:42
for the session's time, not by the rule below; the top's seed 10 was
stopped unfinished and is not counted.

``scripts/drc_windows.py`` (commits 3c2ca11 and 85c238c) counts the windows.
It places each drawn window on sign-off's grid of 10 um windows (13 x 18
on the tile, 55 x 42 on the top) from its wires, and classes every window
from the final DEF: *content* when its box touches a standard cell (fill
and taps included) or a regular net's wire or via, else *other* (over a
macro with power straps only, or empty). Routing crosses most of the
SRAMs, so 231 of the tile's 234 windows and 2,231 of the top's 2,310 hold
content. The counts below include run 20's own draw and runs 23's and
24's (no seed; they draw the same windows as run 20's).

Tile
----

Seeds 1 to 33, 41 to 55 and 71 to 75 (53 draws, 860 s each on average;
1 to 16 are run 21's), three queues side by side.

* 178 of 234 windows drawn (76.1%), by both counts (placed on the grid
  and by their exact extents).
* Content windows: 176 of 231 drawn, **55 not drawn and not checked**;
  39 of them lie in rows 0 to 8, over the SRAMs, whose GDS cells are
  empty. Other windows: 2 of 3 drawn, 1 not drawn.
* The rule "three draws in a row add none" was met in seed order at seeds
  53, 54 and 55, but the queues ran side by side, and later seeds 72 to
  74 added one window each, so the count was still rising slowly (0 to 4
  windows a draw since seed 17).

Covered windows (``#`` content drawn, ``o`` content not drawn, ``+``
other drawn, ``.`` other not drawn), north at the top::

    #oo#o######oo
    ##ooo########
    o#ooooo######
    #############
    #############
    #############
    ############o
    #############
    ############o
    o###########o
    ########oo##o
    oo#######o#oo
    ##########ooo
    o########oo##
    ###ooo##ooo#o
    #o##o###ooo#o
    oo##o###o+ooo
    o+#oo####.###

Top
---

Seeds 1 to 9 and 21 (10 draws, 3,814 to 4,490 s each; 1 to 6 are run
21's), two queues side by side from 19:11.

* 1,975 distinct windows drawn by their exact extents (85.5%); 1,962
  (84.9%) placed on the grid.
* Content windows: 1,908 of 2,231 drawn, **323 not drawn and not
  checked**. Other windows: 54 of 79 drawn, 25 not drawn.
* 12 window files over the PHY, which hold only M7 straps and one cell at
  the PHY's edge, could not be placed (they fit two rows, or two of a run
  fit one cell) and count as covering none; the cells (0 to 3, 23) that
  the runs placed differently count as not drawn. So the placed count is
  the lower one.
* The last draws still added 60 to 90 windows each: the rule was not
  met.

Run 21 named windows by the centre of their shapes and gave 1,629 of the
top's windows after seed 6; on the grid the same draws place 1,628, with
the five unplaced windows of seeds 5 and 6 counted as none.

Covered windows, as above::

    o####o##o#o#o####################oo#################oo#
    ##+####o#+.###o+#######+######o###o#++####+####o##+####
    ##########+####+#o#####+#############+####.##o####+####
    #o####o###+###o+#####################+o#o#####o##o#####
    o##o###o##+##oo+######o######oo######+oo##############o
    ########o##########o###########o##o###o##o####o##o#####
    ###o########o#o##########o####o#########oooo###########
    ####oo##o#o###o####o#o###########o#o##o##oo############
    ######o#o##o########o########oo#########o#o##o####o####
    #oo#o#o##o###o###o####o######o##o###o###o#o####o#####o#
    ############oo########oo#####o#######ooo####o######oo##
    #####oo#######o###############o##o######o#o#oo#########
    #####o###########o#######o#########o###o#######oo######
    o####oo###o#######o####ooo#o#####o#o####o#####o######o#
    ##o#o########o####o####o#o#################o#####o##o##
    #o############o########o##o#####oo##########o##########
    oo##oo###########o####o###o##o##########oo##o#o########
    o########oo####oo####################o#####o###########
    oooo###############################################o###
    o...++.+++#############################################
    o...++.+.+#############################################
    o....++...####################o########################
    #+.+.++++###############################o###o##########
    #######################################################
    ####o########oo########oo#o#################o##o####o##
    ####o################oo########o####o########oo##o#####
    ###o#####o#o##o############o###o#####o###o#############
    o########oo#######o##o########o####################o#o#
    o##o########oo##o########oo###o############o#o##o######
    ################o##o###oo#########o###o#o##o###########
    ###o########################o#####o####################
    ###o##o########o###o############oo#####o###############
    ######o#o#####o####o#########o#######o#o########o###o##
    #o######o#o#o#o####o####o##################o##o####o###
    #o##o#o####ooo##o#######o#####o##o#o##o######oo##o#####
    ##o####o##o####o#o#o####o#######oo#####oo##############
    ####o####################o#o#######o########o#o##o###oo
    ##########+####+##############o####o#+#################
    #o###oo###+#o##+#oo###o##o#o#o#o#####.###o#o########o##
    #########++###o.#######.##o##o######.+#o##+#######+####
    #o+######++####+######o+o#######o###+.####+#######+##oo
    ########o####o##o#o###o#######################o########
