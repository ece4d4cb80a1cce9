Run 37: release run of 3.0, SIGNOFF PASS at both levels
========================================================

The release run of 3.0 rebuilt both levels from a clean clone of the
repository at commit 7c19abb, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is both levels by the plain flow from synthesis to GDS and views, with
the spare stage at both levels, the sign-off command (1.6d) on each level
with ``--record``, and the project's own checks. It started at 09:28:37 and
ended at 11:14:06 with exit status 0 (6,329 s, 105 min 29 s). Trial
sign-offs, seeded DRC draws, reviews and CI ran beside it.

Sign-off
--------

Excerpt of the run's output (times are seconds from each level's start)::

    PASS  electrical   13 of 13 items passed, 374 s
    PASS  power        3 of 3 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 1269 s
    figures: ... power_mw=26.914 period_ns=1 setup_slack_ns=0.038287 hold_slack_ns=0.012997 ...
    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 3239 s
    PASS  drc          3 of 3 items passed, 4802 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=286.57 period_ns=1 setup_slack_ns=0.14894 hold_slack_ns=0.019226 ...
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* Tile: bench 15 of 15 items, coverage 99.7% of lines and 98.8% of
  branches, mutants 27 of 30 (90%) and 19 of 20 in control logic (95%),
  gatesim on both netlists from every start, equivalence, crossings and
  the IR drop (0.21%) pass. The survivors are in the design review.
* Top: bench 16 of 16 items, coverage 98.5% and 95.5%, mutants 27 of 30
  (90%) and 19 of 20 (95%); levels reads the tile's report as PASS.
* Record is N/A because the run wrote its figures; run 38 checks them.
  ``runs/signoff.csv`` changed for both levels' power, setup and hold
  slack, cell area, wire length, synthesis cells and timed endpoints.
* ``runs/release_3_0.sha256`` holds the final DEF, netlist and GDS of both
  levels. The development build on which the pictures, the hand-off and
  the seeded DRC draws of run 39 ran equals them byte for byte.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (2.2)
     - run 37 (3.0)
   * - power, tile / top with its tiles (TT, workload)
     - 43.14 / 416.3 mW
     - 26.91 / 286.57 mW
   * - workload energy, tile / top
     - 945.1 / 5,733.7 nJ
     - 589.6 / 3,946.8 nJ
   * - setup, tile / top (sign-off, SS)
     - +43.3 / +105.3 ps
     - +38.3 / +148.9 ps
   * - hold, tile / top (sign-off, FF)
     - +10.4 / +19.1 ps
     - +13.0 / +19.2 ps
   * - setup / hold, flat (``check-flat-timing``)
     - +49.7 / +10.4 ps
     - +53.3 / +13.0 ps
   * - shift setup, flat, SS
     - +257.0 ps
     - +261.9 ps
   * - ``clk`` insertion, flat, SS
     - 388.4 to 433.8 ps
     - 436.6 to 492.3 ps
   * - ``clk`` skew, flat, SS / FF
     - 45.4 / 69.1 ps
     - 55.7 / 77.8 ps
   * - ``axi_clk`` skew, flat, SS
     - 8.6 ps
     - 6.1 ps
   * - tile clock tree path at 40 ps slew (hand-off)
     - 209.1 ps (run 18's build; 2.1 and 2.2 alike)
     - 249.1 ps
   * - static IR, tile / top / PHY pins
     - 0.45% / 1.59% / 0.76% VDD, 1.59% VSS
     - 0.21% / 1.56% / 0.75% VDD, 1.56% VSS
   * - SLVT, tile / top / chip
     - 5.4 / 6.1 / 5.5%
     - 5.8 / 6.5 / 5.8%
   * - tile utilization (``tile-check``)
     - 55.1%, 54.8% without spares
     - 52.5%, 52.2% without spares
   * - spares, tile / top
     - 520, 1.57% / 234, 1.97%
     - 520, 1.72% / 234, 1.91%
   * - function flop to a complete group, tile / top
     - 24.33 / 24.76 um
     - 23.92 / 26.14 um
   * - scan chains, tile / top
     - 1,408 to 1,409 / 2,934 to 2,936 flops
     - 1,412 to 1,413 / 2,942 to 2,944 flops
   * - readout cycles, tile / top; PHY to ingest
     - 4,653 / 4,664; 7
     - 4,653 / 4,664; 7

Margins lost by more than 5 ps, with their causes:

* Insertion: the latest pin moved from 433.8 to 492.3 ps, so 58.5 ps of
  the 595 ps margin went. The tile's gates stand two deep (``u_gate_lanes``
  or ``u_gate_table``, then a register group's gate), and the tree builder
  puts a buffer after each, which takes the tile's tree from 209.1 to
  249.1 ps. The top's tree balances its own flops to the later tile pins,
  so the latest pin is now a spine flop (``u_spine_west_4``). The shares
  of Tile budgets were derived again for this (250 and 275 ps).
* Skew: 10.3 ps more at SS and 8.7 ps more at FF. Inside the tile the
  gated branches are balanced with the free ones only coarsely; the tile's
  own report gives 20.2 ps.
* Tile setup fell by 5.0 ps (43.28 to 38.29 ps), on the register port's
  input paths (``reg_addr[1]`` to ``u_regs.timeout[8]``), which the change
  does not touch; the placement moved with the lighter netlist.

The top's setup rose by 43.6 ps, since STATUS [17]'s read path no longer
detours to a spare group: its worst path is again the result handshake
into ``u_tile_0`` (+148.9 ps), as in release 2.1 (+149.9 ps).

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed:

* ``tile-check`` 7 passed, ``top-check`` 4 passed.
* ``check-scan-tile``: four chains of 1,412 to 1,413 flops; ``check-scan-top``:
  16 chains of 2,942 to 2,944 flops, 256 bits through each; the ALIGN_LOST
  flop is on a chain, and only the 80 and 36 spare flops are excluded.
* ``check-writeback``: all 12 tile runs, 29,690 words written and 450,608
  skipped, each skipped one equal to the bank's word.
* ``check-flat-timing`` in both modes at SS and FF, ``check-slvt``,
  ``check-latency`` (7 cycles), ``check-phy-ir``, ``check-reset``,
  ``check-bench-tile`` (RTL, synthesis and final netlist).
* ``check-spares``: tile 40 groups, 23.92 um; top 18 groups, 26.14 um.

``check-carry-path`` came after this commit (60b2dca). Run on the same
RTL, it passes with its 11 shots equal to the model.

``make bench-periods`` ran on the same RTL before the run, beside the
trials of run 36: every run of both benches at the seven periods from 0.8
to 1.5 ns passed in the project's simulator (252 of 252) and in sign-off's
(168 of 168).

Not checked in this run
-----------------------

DRC checks a fifth of the windows in each draw; the seeded draws are run
39. The second sign-off of each level, for the record check, is run 38.
``make handoff`` ran on the development build that equals this one (179
passed, 0 failed, after the clock shares were derived again).
