Run 32: release run of 2.2, SIGNOFF PASS at both levels
========================================================

The release run of 2.2 rebuilt everything from a clean clone of the
repository at commit d1be17d, beside the lock, with an empty ``build/`` (a
new folder under ``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is release 2.1 rebuilt from 790d402 by its own make and held to its
digests, the tile by this tree's flow, the patched RTL's synthesis, the
metal-only ECO on release 2.1's final top, fill, checks and GDS, the
sign-off command on each level with ``--record``, and the project's own
checks. It started at 04:47:46 and ended at 06:16:59 with exit status 0
(5,353 s, 89 min 13 s). The checkout was not changed while it ran. Seeded
DRC draws ran beside it at low priority, and CI on a clean clone of the
same commit for 13 minutes.

A first release run at a8bbd3a had reached the top's sign-off without the
top's synthesis or the patched sources, which the metal ECO's layout does
not need: every check that reads them stopped with an error (the tile had
passed). d1be17d makes ``signoff-top`` build both first.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - tile to GDS and views
     - 04:47:46
     - 04:49:44
   * - release 2.1 rebuilt from 790d402, beside the tile
     - 04:47:46
     - 04:51:38
   * - patched synthesis, metal ECO, fill, checks, GDS
     - 04:51:38
     - 04:52:39
   * - tile sign-off
     - 04:49:44
     - 05:11:12
   * - top sign-off (DRC the longest, 3,844 s; mutants 2,986 s)
     - 05:11:12
     - 06:15:22
   * - own checks
     - 06:15:22
     - 06:16:59

Sign-off
--------

::

    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       21 of 21 items passed, 79 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  crossings    8 of 8 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 2986 s
    PASS  drc          3 of 3 items passed, 3844 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: antenna, rebuilt, faults, record

* Tile: every figure of its report is release 2.1's (run 28), and its
  final DEF, netlist and GDS equal release 2.1's digests. Its lines of
  ``runs/signoff.csv`` did not change.
* Top: frozen holds ports, placement, base layers, clock tree (the one
  new sink, ``spare_g04_flop_0``, excepted), pins, pin order, outline and
  the layers V0 and V4 to Pad against release 2.1's final DEF, with
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  0 and ``nets_rerouted`` 14. Equivalence with the patched RTL's synthesis
  and the RTL check pass. Bench 16 of 16 items, coverage 98.5% of lines
  and 95.6% of branches, mutants 28 of 30 (93.3%) and 18 of 20 in control
  logic (90%), the same four survivors as release 2.1.
* ``runs/signoff.csv`` changed for the top's setup slack (0.149932 to
  0.105266 ns), power (416.313 to 416.315 mW), timed endpoints (9,074 to
  9,080), wire length (197,034 to 197,435 um) and synthesis cells (6,535
  to 6,525, the patched RTL's).
* ``runs/release_2_2.sha256`` holds the final layouts and netlists of both
  levels. The top's equal run 31's build byte for byte, so the seeded DRC
  draws of run 34, run on that build, hold for them.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (2.1)
     - run 32 (2.2)
   * - setup, top (sign-off, SS)
     - +149.9 ps
     - +105.3 ps
   * - setup, flat (``check-flat-timing``, SS)
     - +49.7 ps
     - +49.7 ps
   * - hold, top (sign-off, FF)
     - +19.1 ps
     - +19.1 ps
   * - hold, flat (FF)
     - +10.4 ps
     - +10.4 ps
   * - ``clk`` insertion, flat, SS
     - 388.4 to 433.8 ps, 46,776 flop pins
     - 388.4 to 433.8 ps, 46,777 flop pins
   * - ``clk`` skew, flat, SS / FF
     - 45.4 / 69.1 ps
     - 45.4 / 69.1 ps
   * - ``axi_clk`` skew, flat, SS
     - 8.6 ps
     - 8.6 ps
   * - new sink ``spare_g04_flop_0/CLK``, and its leaf (top-eco-clock)
     - tied low; leaf 405.2 to 406.1 ps at SS
     - 407.8 ps late at SS; leaf 405.9 to 407.4 ps
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - 
     - 14
   * - layers changed (``top-eco-changes``)
     - 
     - M1, M2, M3, M4, V1, V2, V3
   * - spares used
     - 
     - 5 of group ``g04`` (``flop_0``, ``inv_0``, ``ao22``, ``ao32``,
       ``oa332``); every flop within 24.76 um of a complete group
   * - static IR, top (sign-off) / at the PHY (``check-phy-ir``)
     - 1.59% / 0.76% VDD, 1.59% VSS
     - 1.59% / 0.76% VDD, 1.59% VSS
   * - power, top with the tiles
     - 416.3 mW
     - 416.3 mW

One margin fell by more than 5 ps. The top's setup fell by 44.6 ps because
STATUS [17]'s read path is now its worst: from ``core_in_reset`` through
the read-address decode, ``_07668_`` (``OA332x1``, 111.8 ps, now driving
the wire to group ``g04``), ``spare_g04_ao22`` (97.8 ps, driving the wire
back) and ``_07669_`` into ``u_axi_regs.s_axi_rdata[17]``, +105.3 ps. The
next is bit 0's read path through the spare ``OA332`` (+146.5 ps), and the
worst path that the change does not touch, from
``u_result_collect.tile_ready[4]`` into ``u_tile_4``, stands at +148.8 ps
(release 2.1's worst was +149.9 ps; its path was not recorded). The group
lies about 35 um from the read logic, and it was chosen because it is the
one group there whose loss keeps every function flop within 30 um of a
complete group (run 31). The flat figures did not change, since the flat
worst path lies inside a tile.

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed, among them:

* ``base-digests``: the tile here and both levels of the rebuilt base
  equal release 2.1's digests.
* ``top-eco-changes``: 0 cells changed, 5 nets made, 14 rerouted, layers
  M1 to M4 and V1 to V3.
* ``check-spares``: the base top 24.41 um; the 2.2 top lists
  ``g04: ao22, ao32, flop_0, inv_0, oa332`` and 24.76 um over 17 complete
  groups; the tile 24.33 um.
* ``check-scan-top``: 16 chains of 2,934 to 2,936 flops shift; 36 spare
  flops excluded, one of them (``spare_g04_flop_0``) used by the ECO and
  holding function state without scan.
* ``check-flat-timing``, ``check-slvt`` (5.4 / 6.1 / 5.5%), ``check-phy-ir``,
  ``check-reset``, ``check-latency`` (7 cycles), ``check-bench-tile``,
  ``tile-check``, ``top-check``.

Not checked in this run
-----------------------

DRC checks a fifth of the windows in each draw; the seeded draws and the
windows of the rerouted nets are in run 34. The second sign-off of each
level, for the record check, is run 33.
