Release run 1.1
===============

The release run of 1.1 rebuilt everything from a clean clone of the
repository at commit 2377494, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is release 1.0 from commit 50071cc by its own make, held to its
recorded checksums; the tile by the tree's own flow; the 1.1 top by
synthesis and the functional ECO on release 1.0's routed top, then fill and
GDS; the sign-off command on each level with ``--record``; and the
project's own checks. It started at 04:20:56 and ended at 05:57:46 with exit
status 0 (5,810 s, 96 min 50 s). The checkout was not changed while it ran.
Release 1.1 is 2377494.

Sign-off
--------

::

    PASS  frozen       27 of 27 items passed, 116 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 86 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - 1.1 tile to GDS and views, release 1.0 rebuilt and its checksums
       checked
     - 04:20:56
     - 04:24:20
   * - tile sign-off
     - 04:24:20
     - 04:44:13
   * - 1.1 top: synthesis, ECO, fill and GDS (beside the tile's sign-off)
     - 04:24
     - 04:25:36
   * - top sign-off (DRC the longest, 4,368 s; mutants 3,110 s)
     - 04:44:13
     - 05:57:01
   * - own checks
     - 05:57:01
     - 05:57:46

The record check reads N/A because the run wrote its figures to
``runs/signoff.csv`` itself. The tile's 15 figures came out as release
1.0's, and the top's changed as the table below gives.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS
     - +60.6 ps
     - +200.2 ps (release 1.0: +225.5 ps)
   * - hold slack, FF
     - +11.0 ps
     - +17.0 ps (release 1.0: +19.2 ps)
   * - static IR drop, VDD / VSS
     - 0.51% / 0.33%
     - 1.23% / 1.39%
   * - power
     - 37.5 mW
     - 362.1 mW (each tile at 37.48 mW, PHY 60 mW)
   * - die
     - 120.96 x 170.64 um, 20,641 um2
     - 542.16 x 410.40 um, 222,502 um2
   * - synthesized cells
     - 28,633
     - 6,529 (release 1.0: 6,340)
   * - readout cycles, worst pattern
     - 4,653
     - 4,664
   * - mutants caught, all / control
     - 96.7% (29 of 30) / 95% (19 of 20)
     - 93.3% (28 of 30) / 90% (18 of 20)
   * - frozen
     - 27 of 27 items, 0 cells added, removed, resized or moved, 0 nets rerouted (fill excepted)
     - 6 of 6 items, 247 cells added, 51 removed, 0 resized, 0 moved, 512 nets rerouted

The tile's frozen check starts from release 1.0's routed tile before its
final stage and excepts the fill cells that the final stage adds, so every
other kind it keeps is compared: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order, outline and M1 to M9. The top's
frozen check starts from release 1.0's final top and keeps placement, clock
tree, pins, pin order and outline, with the removed cells and the new clock
sinks that the ECO wrote in ``flow/ldec_top/eco_except.toml``.

The top's worst setup path runs from ``core_in_reset`` into
``u_axi_regs.s_axi_rdata[15]`` through the read multiplexer that the ECO
rebuilt. Its worst hold path runs from the port ``s_axi_wstrb[1]`` into
``u_axi_regs.wstrb_byte1``, the flop that the change added behind the new
port buffer. The mutant survivors are the six of the review's section
Mutants left alive.

The final DEF, GDS and netlist of the top, the ECO netlist and the
synthesized netlist of this run are byte for byte those of run 14 and of
the development build on which run 13 and the DRC draws of run 16 were
made.

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed:

* ``tile-check``: 7 passed (utilization 54.5%, widest macro channel
  10.71 um, orientations MY R0 MY R0 MY, keep-outs, 150 pins on the north
  edge, nothing above M6, chains of 1,408 to 1,409).
* ``top-check`` on the final layout: 4 passed (die 542.160 x 410.400 um,
  1.321:1; tile rows; widest channel 11.664 um; the PHY's place).
* ``check-scan-tile``: four chains of 1,408 to 1,409 flops.
  ``check-scan-top``: 16 chains of 2,932 to 2,972 flops (chain 7 2,972,
  chain 14 2,933 after the ECO), 256 bits shifted through each.
* ``check-reset``: tile RTL, top RTL (release 1.1) and tile netlist, every
  control output known from the end of the minimum resets.
* ``check-slvt``: tile 1.9% (616 of 31,726 cells), top 6.0% (690 of
  11,541), chip 2.1% (5,618 of 265,349), against 28%.
* ``check-flat-timing``: func and shift at SS and FF over 522,479 cells.
  Func: setup +69.2 ps at SS, hold +11.0 ps at FF (+30.5 ps at SS); shift:
  setup +265.4 ps at SS. ``clk`` insertion 399.2 to 448.1 ps at SS over
  46,776 flop, 40 SRAM and the PHY's clock pins (the PHY's 434.1 ps with
  its own 110 ps), skew 49.0 ps (65.1 ps at FF); ``axi_clk`` 410.9 to
  419.0 ps over 184 flops, skew 8.1 ps.
* ``check-latency``: 7 cycles from W3 on ``rx_data`` to the ingest
  register.
* ``check-phy-ir``: 4.65 mV (0.66%) on VDD and 9.72 mV (1.39%) on VSS at
  ``u_phy``, against 2.0%.
* ``tile-digest``: the tile's final DEF and GDS equal release 1.0's
  recorded checksums.
* ``eco-equiv``: the final top netlist equal to release 1.1's RTL with
  ``scan_en`` at 0 (exit 0).

After the run, on its build
---------------------------

* ``make handoff`` at 2377494 failed its clock share check: the figures
  held no latency at the tile pins, because no top timing report had been
  written on that build. With the fix of ee29a4f (the figures depend on the
  report) ``make handoff`` on the same build gave ``169 passed, 0 failed``;
  the top's latency at the tile pins is 202.8 to 229.0 ps against its
  255 ps share, and the tile's tree 212.4 ps at 40 ps slew against 235 ps.
* ``make top-report`` (run by the hand-off): func setup +181.4 ps and hold
  +50.0 ps at SS, setup +282.0 ps and hold +18.4 ps at FF; at the PHY,
  ``rx_data`` setup +795.1 ps (SS) and hold +39.0 ps (FF), its controls
  +595.2 ps and +89.4 ps; 11,541 cells, 6.0% SLVT.
* ``make tile-images top-images``: all three pictures came out byte for
  byte as committed.
* ``runs/signoff.csv``: the tile's figures unchanged, the top's as the
  table above, the same as run 14's.

CI
--

``.ci/run`` on a clean clone at 986a87c (2377494 with the hand-off fix and
the records) with an empty HOME: ``22 passed, 0 failed`` in 12 min 38 s.

Not checked here
----------------

* DRC in each sign-off run checks a fifth of the windows; run 16 took the
  coverage to 59% of the tile's windows and 60% of the top's.
* The record check did not compare: the run wrote the figures. No second
  sign-off without ``--record`` was run on this build.
* The SRAM timing views exist only at the typical corner, and the SRAM and
  PHY power figures are estimates, so every figure that touches them is an
  estimate too.
