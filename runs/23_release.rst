Run 23: release run of 2.0, SIGNOFF PASS at both levels
========================================================

The release run of 2.0 rebuilt both levels from a clean clone of the
repository at commit f77c37d, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is the tile and the top by the tree's own flow from synthesis to GDS
and views, the sign-off command (1.6d) on each level with ``--record``,
and the project's own checks. It started at 16:17:32 and ended at 17:46:54
with exit status 0 (89 min 22 s). The checkout was not changed while it
ran. DRC draws of run 25 ran beside it at lower priority.

Sign-off
--------

Excerpt of the run's output (times are seconds from each level's start)::

    PASS  bench        15 of 15 items passed, 884 s
    PASS  coverage     3 of 3 items passed, 858 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1170 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 2850 s
    PASS  drc          3 of 3 items passed, 3962 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that can judge the design passed at both levels: lock, size,
design, structure, equiv, rtl, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, bench, coverage, mutants,
gatesim, goals, and levels at the top. The not-applicable ones give their
reasons above; record is N/A because the run wrote its figures, and run 24
checks them.

* Tile: bench 15 of 15 items, with ``+test=resets`` passing at 1.0 ns;
  coverage 99.7% of lines (943 of 946) and 98.9% of branches (353 of 357);
  mutants 29 of 30 (96.7%) and 19 of 20 in control logic (95%), the
  survivors the two tile rows of the review's table of mutants left alive;
  gatesim passes on both netlists from every start (seed1, seed2, seed3,
  ones).
* Top: bench 16 of 16 items; coverage 98.5% of lines, 95.6% of branches;
  mutants 28 of 30 (93.3%) and 18 of 20 (90%), release 1.1's four
  survivors; gatesim passes from every start; levels reads the tile's
  report as PASS.

Figures
-------

From the run's reports, at SS (0.63 V, 100 C) for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack (func, SS)
     - +40.4 ps
     - +68.3 ps
   * - hold slack (func, FF)
     - +9.7 ps
     - +18.9 ps
   * - scan shift setup (SS)
     - +266.2 ps
     - +262.8 ps
   * - synthesized cells
     - 29,500
     - 6,519
   * - placed cells (sign-off)
     - 32,771
     - 11,901
   * - cell area
     - 4,733.4 um2
     - 1,547.3 um2
   * - die
     - 120.96 x 170.64 um, 20,641 um2
     - 542.16 x 410.40 um, 222,502 um2
   * - power (TT, workload)
     - 42.90 mW
     - 414.44 mW (eight tiles and the PHY)
   * - static IR
     - 0.35% VDD, 0.28% VSS
     - 1.41% VDD, 1.59% VSS (at ``u_phy``)
   * - readout cycles, worst pattern
     - 4,653
     - 4,664
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

Against run 19 every figure is the same but the power, which moved by
0.002 mW at the tile (42.899 to 42.8975) and 0.012 mW at the top (414.457
to 414.445): sign-off takes the activity from the bench's workload run,
and the new drives change when the pins move inside a cycle. Those are the
two lines of ``runs/signoff.csv`` that this run changed.

Same layouts
------------

``runs/release_2_0.sha256``, written by ``scripts/layout_digest.py`` from
this run's build, holds the SHA-256 of the final DEF, GDS (header dates
zeroed) and netlist of both levels. Run 19's build is no longer on this
machine (it was lost with the machine it ran on, as run 20 records), so
the comparison is with run 20's build, a clean rebuild of the same flow
inputs at eaada19: ``scripts/layout_digest.py --check
runs/release_2_0.sha256`` passes on all six files there. The raw GDS files
differ only in their header dates, and the tile DEF's raw digest equals
the one in run 20's sign-off report. The bench feeds no stage of the
layout, as expected.

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed, with the
same figures as run 19:

* ``tile-check``: 7 passed (utilization 54.7% of the core, widest macro
  channel 10.71 um, orientations MY R0 MY R0 MY, keep-outs, 150 pins on
  the north edge on M3 and M5, nothing above M6, chains of 1,408 to 1,409).
* ``top-check``: 4 passed (die 542.160 x 410.400 um, 1.321:1; tile rows;
  widest channel 11.664 um; the PHY's place).
* ``check-scan-tile``: four chains of 1,408 to 1,409 flops;
  ``check-scan-top``: 16 chains of 2,934 to 2,936 flops; 256 bits shifted
  through each.
* ``check-reset``: tile RTL, top RTL and tile netlist, every control output
  known from the end of the minimum resets.
* ``check-slvt``: tile 6.3% (2,069 of 32,771 cells), top 6.6% (787 of
  11,901), chip 6.3% (17,339 of 274,069), against 28%.
* ``check-flat-timing``: func setup +55.8 ps at SS, hold +9.7 ps at FF;
  shift setup +262.2 ps at SS. ``clk`` insertion 397.3 to 452.2 ps over
  46,776 flop, 40 SRAM and the PHY's clock pins (PHY 403.5 ps with its own
  110 ps), skew 54.9 ps; ``axi_clk`` 434.9 to 440.3 ps over 184 flops,
  skew 5.4 ps.
* ``check-latency``: 7 cycles from W3 on ``rx_data`` to the ingest register.
* ``check-phy-ir``: 5.32 mV (0.76%) on VDD and 11.12 mV (1.59%) on VSS at
  ``u_phy``, against 2.0%.
* ``check-bench-tile``: ``+test=resets`` at 1.0 ns in the project's
  simulator, BENCH PASS on the RTL, the synthesized and the final netlist.
