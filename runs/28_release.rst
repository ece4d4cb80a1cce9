Run 28: release run of 2.1, SIGNOFF PASS at both levels
========================================================

The release run of 2.1 rebuilt both levels from a clean clone of the
repository at commit 790d402, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is the tile and the top by the tree's own flow from synthesis to GDS
and views, with the spare stage at both levels, the sign-off command (1.6d)
on each level with ``--record``, and the project's own checks. It started
at 23:00:05 and ended at 00:42:09 with exit status 0 (102 min 4 s). The
checkout was not changed while it ran. Run 27's end, seeded DRC draws and
CI ran beside it.

Sign-off
--------

Excerpt of the run's output (times are seconds from each level's start)::

    PASS  bench        15 of 15 items passed, 795 s
    PASS  coverage     3 of 3 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  mutants      2 of 2 items passed, 1199 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 3410 s
    PASS  drc          3 of 3 items passed, 4664 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that can judge the design passed at both levels. Record is
N/A because the run wrote its figures, and run 29 checks them.

* Tile: bench 15 of 15 items; coverage 99.7% of lines and 98.9% of
  branches; mutants 29 of 30 (96.7%) and 19 of 20 in control logic (95%),
  the survivors the two tile rows of the review's table of mutants left
  alive; gatesim passes on both netlists from every start, with the spare
  flops in the final netlist.
* Top: bench 16 of 16 items; coverage 98.5% of lines, 95.6% of branches;
  mutants 28 of 30 (93.3%) and 18 of 20 (90%), release 1.1's four
  survivors; levels reads the tile's report as PASS.
* The final DEF and netlists of both levels equal run 27's byte for byte,
  and so do the GDS files with their header dates zeroed
  (``runs/release_2_1.sha256``, written by ``scripts/layout_digest.py``).
  Every figure of both sign-off reports equals run 27's but the RTL
  simulation time. The run changed the tile's and the top's lines of
  ``runs/signoff.csv`` for cell area, setup, hold, power and wire length.

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed:

* ``tile-check``: 7 passed, utilization 55.1% of the core, 54.8% without
  the 520 spare cells (68.8 um2); ``top-check``: 4 passed.
* ``check-scan-tile``: four chains of 1,408 to 1,409 flops;
  ``check-scan-top``: 16 chains of 2,934 to 2,936 flops; 256 bits shifted
  through each. Excluded, not scanned: 80 spare flops in the tile and 36
  in the top.
* ``check-slvt``: tile 5.4% (1,808 of 33,185 cells, 520 spares counted),
  top 6.1% (727 of 11,866), chip 5.5% (15,191 of 277,346).
* ``check-flat-timing``: func setup +49.7 ps at SS, hold +10.4 ps at FF;
  shift setup +257.0 ps at SS. ``clk`` insertion 388.4 to 433.8 ps over
  46,776 flop, 40 SRAM and the PHY's clock pins, skew 45.4 ps at SS and
  69.1 ps at FF; ``axi_clk`` 403.4 to 412.0 ps, skew 8.6 ps.
* ``check-latency``: 7 cycles. ``check-phy-ir``: 0.76% on VDD and 1.59% on
  VSS at ``u_phy``. ``check-reset`` and ``check-bench-tile`` passed.
* ``check-spares``: tile 40 groups, largest flop-to-group distance
  24.33 um; top 18 groups, 24.41 um; every spare where the spare stage
  placed it, fixed, with its inputs on its group's tie-low.

CI
--

``.ci/run`` on a clean clone at 790d402 with an empty HOME, beside this
run, passed: ``25 passed, 0 failed`` in 909 s.

Release 2.0 against 2.1
-----------------------

Figures from the sign-off reports (``report.json``) and own checks of run
23 (2.0) and this run (2.1). Slack is at SS for setup and FF for hold.

Tile (``ldec_tile``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, run 23
     - 2.1, run 28
   * - standard cells, placed (without spares)
     - 32,771
     - 33,185 (32,665)
   * - spares by function
     -
     - 80 ``INVx1``, 40 each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
       ``AO32x1``, ``OA332x1``, ``XOR2x2``, ``AO22x1``, ``TIELOx1``,
       ``TIEHIx1``, 80 ``SDFHx1``: 520 in 40 groups
   * - cell area
     - 4,733.4 um2
     - 4,795.5 um2
   * - utilization of the core, placed (without spares)
     - 54.7%
     - 55.1% (54.8%)
   * - setup, tile alone
     - +40.4 ps
     - +43.3 ps
   * - hold, tile alone
     - +9.7 ps
     - +10.4 ps
   * - clock latency, skew (tile alone, SS)
     - 194.0 ps, 15.0 ps
     - 195.6 ps, 13.2 ps
   * - SLVT share
     - 6.3%
     - 5.4%
   * - static drop, VDD / VSS
     - 0.35% / 0.28%
     - 0.45% / 0.36%
   * - power (TT, workload)
     - 42.90 mW (clock 3.18 mW)
     - 43.14 mW (clock 3.44 mW)
   * - DRC, router violations
     - 0, 0
     - 0, 0

Top (``ldec_top``, its own logic):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, run 23
     - 2.1, run 28
   * - standard cells, placed (without spares)
     - 11,901
     - 11,866 (11,632)
   * - spares by function
     -
     - 36 ``INVx1``, 18 each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
       ``AO32x1``, ``OA332x1``, ``XOR2x2``, ``AO22x1``, ``TIELOx1``,
       ``TIEHIx1``, 36 ``SDFHx1``: 234 in 18 groups
   * - cell area
     - 1,547.3 um2
     - 1,564.9 um2
   * - setup, top / flat
     - +68.3 / +55.8 ps
     - +149.9 / +49.7 ps
   * - hold, top / flat
     - +18.9 / +9.7 ps
     - +19.1 / +10.4 ps
   * - ``clk`` insertion, flat, SS
     - 397.3 to 452.2 ps
     - 388.4 to 433.8 ps
   * - ``clk`` skew, flat, SS / FF
     - 54.9 / 49.0 ps
     - 45.4 / 69.1 ps
   * - ``axi_clk`` skew, flat, SS
     - 5.4 ps
     - 8.6 ps
   * - SLVT share, top / chip
     - 6.6% / 6.3%
     - 6.1% / 5.5%
   * - static drop, VDD / VSS
     - 1.41% / 1.59%
     - 1.42% / 1.59%
   * - power (TT, workload, eight tiles and the PHY)
     - 414.44 mW
     - 416.31 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

Two margins fell by more than 5 ps:

* Flat setup, from +55.8 to +49.7 ps (6.1 ps). The worst flat path lies
  inside ``u_tile_5``, from ``u_seq.round_q[0]`` to ``u_seq.read_base_q[31]``
  through the read base adder. Its launch clock arrives at 390.4 ps and its
  capture clock at 340.4 ps, and reconvergence gives back 43.9 ps of the
  difference. The tile was placed again around its spare groups, with a
  second legalization, so this path and its leaf clocks moved. The tile
  timed alone gained 2.9 ps on the same layout, and in the flat run the
  path shows the copy whose tile clock pin and leaf arrivals combine worst.
* Flat ``clk`` skew at FF, from 49.0 to 69.1 ps, a loss of 20 ps of the
  100 ps limit, not of slack. The latest pin is the PHY's, hung on the tree
  by hand 110 ps ahead of the capture flops' mean (Top floorplan, section
  Clock), which arrives at 320.9 ps with its own 110 ps. At SS the skew
  fell from 54.9 to 45.4 ps.

The top's setup gained 81.6 ps: 2.0's worst top path, from
``core_in_reset`` to the AXI4-Lite read data, reads +193.4 ps here.

Not checked here
----------------

DRC in each level's sign-off drew a fifth of the windows; run 30 counts
the seeded draws. The SRAM timing, power and IR figures rest on the
typical-only SRAM views and the SRAM and PHY estimates.
