Run 35: power breakdown of release 2.2
======================================

Release 3.0 starts from the power of release 2.2, which had been measured
but never broken down. Run 35 rebuilt release 2.2 from d1be17d (the tile
by its flow, the top by its metal flow on release 2.1's base) and ran only
sign-off's power check on each level, each with its own ``--out``::

    signoff run signoff/ldec_tile.toml --only power --out build/power/tile_22
    signoff run signoff/ldec_top.toml --only power --out build/power/top_22

The rebuilt final DEF, netlist and GDS of both levels equal release 2.2's
digests (``runs/release_2_2.sha256``, all six PASS). The tile gave
``power_mw=43.138`` in 205 s, as in run 32. The top gave 71.208 mW, which
is the top without its tiles: a run of the top alone has no tile report to
take their power from, and a full run adds 8 x 43.14 = 345.1 mW, which
gives release 2.2's 416.3 mW.

``scripts/power_breakdown.py`` groups the runs' instance tables by unit
and class. The tables are in the power notes (Power, section Release 2.2);
the class figures equal the reports'.

.. list-table::
   :header-rows: 1

   * - figure, mW
     - tile
     - top without tiles
   * - power
     - 43.138
     - 71.208
   * - internal / switching / leakage
     - 21.876 / 3.763 / 0.679
     - 1.800 / 0.794 / 60.014
   * - clock / sequential / combinational
     - 3.442 / 6.710 / 2.014
     - 1.045 / 1.261 / 0.293
   * - macro (fixed adders inside)
     - 30.972 (16.820)
     - 68.608 (8.600)
   * - workload
     - 21,908.5 ns, 945.1 nJ
     - 13,772.5 ns, 980.7 nJ

What decided the changes of release 3.0:

* The SRAMs' Liberty charges each clock edge (1.345 pJ on each rise and
  fall) whether ``ce_in`` is high or not. ``ce_in`` was high in 0.79 to
  0.83 of the cycles on the banks and 0.083 on the log, so 4.61 mW of
  a tile went to edges without an access.
* Of the flops' clock edges, 0.70% changed a value. Registers with an
  enable, or none, loaded in every cycle: 5.70 mW of the tile's 6.71 mW
  of sequential power, plus most of its 3.44 mW clock tree, and the
  ``advance`` and ``stage_en`` enable nets drew 1.49 mW.
* The top's own logic draws 2.6 mW of its 71.2 mW; the rest is the PHY's
  fixed 68.6 mW. The top's figure follows the tile's almost entirely.

Not done in this run: no timing, and no check but power.
