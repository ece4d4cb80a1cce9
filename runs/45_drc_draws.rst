Run 45: seeded DRC draws of the top on the 3.1 layouts
======================================================

Seeded draws ran on the release clone of run 42 (commit 1fbab27), whose
final DEF, netlist and GDS run 44 repeats byte for byte
(``runs/release_3_1.sha256``), each with its own ``--out``, at low
priority beside runs 43 and 44 and after them::

    signoff run signoff/ldec_top.toml --only drc --seed N -j 3 --out <drc>/top_seedN

``scripts/drc_windows.py`` counts the windows as in runs 25, 30, 34 and 39,
with run 42's own draw (no seed) added.

Every draw passed (``PASS drc 3 of 3 items``, 4,195 to 5,953 s each), seeds 1 to 8.

.. list-table::
   :header-rows: 1

   * - draws
     - windows drawn
     - content windows drawn
     - content windows not drawn and not checked
   * - run 42's own
     - 462 of 2,310
     - 449 of 2,209
     - 1,760
   * - with seeds 1 and 2
     - 995
     - 964 of 2,209
     - 1,245
   * - with seeds 1 to 4
     - 1,364
     - 1,320 of 2,209
     - 889
   * - with seeds 1 to 8
     - 1,827
     - 1,761 of 2,209
     - **448**

Each seed added fewer new windows (310, 225, 189, 181, 150, 122, 102 and
90). Windows (0, 23) to (3, 23), at the PHY's west end, are counted as not
drawn, because the draws that hold them cannot be placed one to one on the
grid, and so are eleven windows of seeds 5 to 7 that fit a cell only
together with another window of their run. Seeds 3 and 4 of a first start
were stopped after ten minutes to free cores for run 44 and drew nothing
that is counted.

The tile's count stays that of run 42's own draw and the eight seeded
draws on the same layout that the README names: 128 of 234 windows, 127
of its 226 content windows.
