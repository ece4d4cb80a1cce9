Release run 1.0
===============

The release run rebuilt both levels from a clean clone of the repository at
commit 50071cc, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

that is synthesis to GDS and views of the tile and the top, the sign-off
command on each level with ``--record``, and then the project's own checks
(``signoff-checks``). It started at 20:43:14 and ended at 22:15:36 with exit
status 0: 5,542 s (92 min 22 s). The checkout was not changed while it ran.
Release 1.0 is 50071cc.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - tile, synthesis to GDS and the three timing views
     - 20:43:14
     - 20:44:45
   * - top, synthesis to GDS (beside the tile's sign-off)
     - 20:44, after the tile's views
     - 20:46:18
   * - tile sign-off
     - 20:44:45
     - 21:07:15
   * - top sign-off (DRC the longest, 4,060 s; mutants 3,133 s)
     - 21:07:15
     - 22:15:01
   * - own checks
     - 22:15:01
     - 22:15:36

Sign-off
--------

::

    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check reads N/A because the run wrote the figures to
``runs/signoff.csv`` itself. The file came out byte for byte as committed
(15 figures a level): this run measured the same figures as run 10.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS
     - +60.6 ps
     - +225.5 ps
   * - hold slack, FF
     - +11.0 ps
     - +19.2 ps
   * - static IR drop, VDD / VSS
     - 0.51% / 0.33%
     - 1.23% / 1.39%
   * - power
     - 37.5 mW (SRAMs at 6 and 3 mW)
     - 362.1 mW (each tile at 37.48 mW, PHY 60 mW)
   * - die
     - 120.96 x 170.64 um, 20,641 um2
     - 542.16 x 410.40 um, 222,502 um2
   * - synthesized cells
     - 28,633
     - 6,340
   * - readout cycles, worst pattern
     - 4,653
     - 4,664
   * - mutants caught, all / control
     - 96.7% (29 of 30) / 95% (19 of 20)
     - 96.7% (29 of 30) / 90% (18 of 20)

The surviving mutants are the five of the review's section Mutants left
alive: ``tile_seq`` reset of ``active`` and ``edge_log`` ``ram_we`` stuck at
1 in the tile's run; ``tile_ingest`` ``expand_slot_q`` stepping and the two
``growth_lane`` ones (``down_join``, ``own_act_q``) in the top's.

The top's die area was first given as 222,504 um2 here, in the record of
run 10 and in the project's overview. That figure does not match the
outline. 542.16 x 410.40 um is 222,502 um2, which is what sign-off reports
(``die_area_um2``, 222,502.464 um2) and wrote to ``runs/signoff.csv``, so
all three now give 222,502 um2.

The worst setup and hold paths behind the slack figures, for both levels
and for the flat check, are quoted in Run 12 worst paths.

Second sign-off without ``--record``
------------------------------------

So that the record check compares rather than writes, the sign-off command
ran once more on each level, on the same build and checkout (50071cc), each
with its own ``--out`` folder and side by side (22:45 to 23:50)::

    signoff run signoff/ldec_tile.toml -j 4 --out build/signoff/ldec_tile_verify
    signoff run signoff/ldec_top.toml -j 4 --out build/signoff/ldec_top_verify

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 1,157 s and 4,046 s, and drew the same mutants with the same
survivors.

Layout stage lines (from the log of the run)
--------------------------------------------

::

    tile  5_2_route: route violations: 0
    tile  5_2_route: slack SS: setup 57.0 ps (tns 0.0), hold 30.9 ps (tns 0.0)
    tile  5_2_route: slack FF: setup 279.8 ps (tns 0.0), hold 11.2 ps (tns 0.0)
    top   5_2_route: route violations: 0
    top   5_2_route: slack SS: setup 226.6 ps (tns 0.0), hold 59.3 ps (tns 0.0)
    top   5_2_route: slack FF: setup 282.0 ps (tns 0.0), hold 19.5 ps (tns 0.0)

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed:

* ``tile-check``: 7 passed (utilization 54.5%, widest macro channel
  10.71 um, orientations MY R0 MY R0 MY, keep-outs, 150 pins on the north
  edge, nothing above M6, chains of 1,408 to 1,409).
* ``top-check``: 4 passed (die 542.160 x 410.400 um, 1.321:1 against 1.30
  to 1.37; tile rows; widest channel 11.664 um; the PHY's place).
* ``check-scan-tile``: four chains of 1,408 to 1,409 flops, 256 bits
  shifted through each.
* ``check-scan-top``: 16 chains of 2,932 to 2,933 flops, 256 bits shifted
  through each.
* ``check-reset``: tile RTL, top RTL and tile netlist, every control output
  known from the end of the minimum resets.
* ``check-slvt``: tile 1.9% (616 of 31,726 cells), top 6.1% (689 of
  11,345), chip 2.1% (5,617 of 265,153), against 28%.
* ``check-flat-timing``: func and shift at SS and FF over 521,920 cells,
  every tile copy annotated (200 of 200 sampled nets each). Func: setup
  +69.2 ps at SS, hold +11.0 ps at FF (+30.5 ps at SS); shift: setup
  +265.4 ps at SS. ``clk`` insertion 399.1 to 448.1 ps at SS over 46,738
  flop, 40 SRAM and the PHY's clock pins (the PHY's 434.1 ps with its own
  110 ps), skew 49.0 ps (65.1 ps at FF); ``axi_clk`` 410.7 to 418.6 ps
  over 182 flops, skew 8.0 ps.
* ``check-latency``: 7 cycles from W3 on ``rx_data`` to the ingest
  register.
* ``check-phy-ir``: 4.65 mV (0.66%) on VDD and 9.72 mV (1.39%) on VSS at
  ``u_phy``, against 2.0%.

After the run, on its build
---------------------------

* ``make top-report``: func setup +226.4 ps and hold +59.4 ps at SS, setup
  +282.0 ps and hold +19.5 ps at FF; at the PHY, ``rx_data`` setup
  +795.1 ps (SS) and hold +39.0 ps (FF), its controls +595.5 ps and
  +89.1 ps; 11,345 cells, 6.1% SLVT.
* ``make handoff``: ``167 passed, 0 failed`` in 127 s; ``figures.txt`` has
  the ``top report`` and ``flat check`` lines, quoted in the integration
  notes.
* ``make tile-images top-images``: both pictures came out byte for byte as
  committed.

CI
--

``.ci/run`` on another clean clone at f8e6d8c (50071cc with the run
records and a platform guard in ``.ci/run``), with an empty HOME:
``22 passed, 0 failed`` in 728 s (12 min 8 s). A first try with the whole
environment cleared failed 17 of 22 targets, since FLOW_HOME was unset;
the guard in ``.ci/run`` now stops at once with a message in that case.

Not checked here
----------------

* The SRAM timing views exist only at the typical corner, and the SRAM and
  PHY power figures are estimates, so every figure that touches them is an
  estimate too.
* The tile's own clock tree, from its Liberty model, runs 174.4 to 203.9 ps
  at 0 ps input slew and up to 212.4 ps at 40 ps, against the plan's 200 ps
  share (Tile budgets); the flat insertion, which binds, keeps 147 ps of
  its 595 ps.
