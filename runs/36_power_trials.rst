Run 36: the tile's power changes, each on a routed tile
=======================================================

Each change of release 3.0 was first built alone from a copy of ``rtl/``
into its own folder (``make tile-final TILE_RTL_DIR=... TILE_BUILD=...``),
routed, and measured with sign-off's power check on that layout, each with
its own ``--out``::

    signoff run signoff/ldec_tile.toml -D tile_build=build/exp/A/ldec_tile \
        --only power --out build/power/tile_A

The RTL of each trial passed the tile bench (``--only bench``, 15 of 15)
before layout. The trials let the outline follow the netlist, as release
2.2's flow did, so C, AC and ABC were 164.16 um high; the release keeps
170.64 um.

* A: the SRAM clock gates (commit d11732d).
* C: the register clock gates alone, on release 2.2's SRAM wrappers.
* AC: both.
* ABC: both and the write-back of changed words only (d631999). That change
  saves power only where the bank clock follows ``ce_in``, so it was
  measured on top of A and C.

.. list-table::
   :header-rows: 1

   * - trial
     - power mW
     - gain mW
     - sequential
     - clock
     - comb.
     - macro
     - final cells
     - route setup / hold (SS / FF)
   * - release 2.2 (run 35)
     - 43.138
     -
     - 6.710
     - 3.442
     - 2.014
     - 30.972
     - 33,185
     - +37.9 / +10.4
   * - A
     - 38.226
     - 4.912 on 2.2
     - 6.695
     - 3.117
     - 2.052
     - 26.363
     - 32,422
     - +29.2 / +11.0
   * - C
     - 35.397
     - 7.741 on 2.2
     - 2.462
     - 1.396
     - 0.569
     - 30.970
     - 29,552
     - +28.6 / +13.2
   * - AC
     - 30.789
     - 4.608 on C
     - 2.456
     - 1.413
     - 0.561
     - 26.360
     - 29,012
     - +24.6 / +10.5
   * - ABC
     - 26.864
     - 3.925 on AC
     - 2.450
     - 1.422
     - 0.555
     - 22.436
     - 29,904
     - +30.8 / +13.6

Final cells are the standard cells of the final layout without fill and
taps, spares included. The gains add up: A's 4.91 mW alone and 4.61 mW on C, since C moves
none of the SRAM power. C takes 4.25 mW of sequential, 2.05 mW of clock
tree and 1.45 mW of combinational power out, the last mostly the enable
multiplexers and the ``advance`` and ``stage_en`` buffer trees that fed
them. B, the write-back rule, takes the bank writes from 0.42 of the
cycles to those that change a word. The workload was 21,908.5 ns in every
trial, equal to release 2.2's.

Timing at the router stayed met, 7 to 13 ps below release 2.2's at SS
setup. The tree's skew inside the tile rose from 45 to 61 ps in ABC
(``report_clock_skew`` after the tree), since the gated branches sit one or
two gates deep.

Not judged here: any check but power; the trials are not the release's
layouts.
