Run 42: release run of 3.1, SIGNOFF PASS at both levels
=======================================================

The release run of 3.1 rebuilt both levels from a clean clone of the
repository at commit 1fbab27, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is both levels by the plain flow from synthesis to GDS and views, the
sign-off command (1.6d) on each level with ``--record``, and the project's
own checks. It started at 23:15:19 and ended after 6,076 s (101 min 16 s) with exit
status 0. Run 41, the same run at cec0e9a, had failed one own check on
a bench item's timing; the layouts of both runs are the same.

Sign-off
--------

Excerpt of the run's output (times are seconds from each level's start)::

    PASS  power        3 of 3 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 1385 s
    figures: ... power_mw=36.204 period_ns=1 setup_slack_ns=0.032796 hold_slack_ns=0.012939 ...
    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 3270 s
    PASS  drc          3 of 3 items passed, 4439 s
    figures: ... power_mw=360.87 period_ns=1 setup_slack_ns=0.12212 hold_slack_ns=0.019382 ...
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* Tile: bench 15 of 15 items, coverage 99.7% of lines and 98.9% of
  branches, mutants 26 of 30 (86.7%) and 19 of 20 in control logic (95%),
  gatesim on both netlists, equivalence, crossings and the static drop
  (0.31% on VDD, 0.18% on VSS) pass. A new survivor, a member term of the
  lanes' request list, is in the design review with the reason no test can
  catch it.
* Top: bench 16 of 16 items, coverage 98.5% of lines and 95.6% of branches, mutants 27 of 30 (90%) and 19 of 20 in control logic (95%); the
  top's survivors are release 3.0's. Levels reads the tile's report as
  PASS, and each tile counts at its own 36.2 mW.
* Record is N/A because the run wrote its figures; ``runs/signoff.csv``
  changed for the figures of both levels that the release changed.
* ``runs/release_3_1.sha256`` holds the final DEF, netlist and GDS of both
  levels. The development build on which the pictures, the hand-off and
  the seeded DRC draws ran equals them.

Own checks
----------

Every own check passed (excerpts)::

    PASS every SRAM at or above its estimate
    u_log.u_ram (fakeram_256x64): 0.358 mW Liberty + 3.10 mW added = 3.458 mW, estimate 3.43 mW, ok
    SRAM derate -late: read arc 239.8 ps, 218.0 ps without, ratio 1.100 (expected 1.10)
    flat: mode func, corner SS, 525811 cells
    setup: WNS 40.1 ps, TNS 0.0 ps
    insertion clk: 459.5 to 514.9 ps (limit 595.0)
    skew clk: 55.4 ps (limit 100.0)
    PASS VSS at u_phy/VSS: 11.04 mV, 1.58% (limit 2.0%)
    latency: PASS latency 7 cycles from W3 on rx_data to the ingest register of u_tile_5
    bench_tile/final: BENCH PASS
    PASS distance: largest flop-to-group distance 23.49 um (limit 30) over 5680 function flops

The flat check reads the tile as sign-off extracted it. Its hold is
+13.0 ps at FF and +31.5 ps at SS, and shift-mode setup +259.6 ps.

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 37 (3.0)
     - run 42 (3.1)
   * - readout cycles, bench's slowest window (LAST_CYCLES + 1)
     - 4,653 (no slow window in the workload)
     - 5,143
   * - merge-heavy window, LAST_CYCLES
     - 6,056 (run 40)
     - 4,737
   * - power, tile / top (TT, workload)
     - 26.91 / 286.57 mW
     - 36.20 / 360.87 mW
   * - SRAM fixed parts in a tile
     - 16.82 mW
     - 25.30 mW
   * - tile workload
     - 21,908.5 ns
     - 37,165.5 ns
   * - setup, tile / top (sign-off, SS)
     - +38.3 / +148.9 ps
     - +32.8 / +122.1 ps
   * - hold, tile / top (sign-off, FF)
     - +13.0 / +19.2 ps
     - +12.9 / +19.4 ps
   * - setup / hold, flat (``check-flat-timing``)
     - +53.3 / +13.0 ps, SRAMs at 5%
     - +40.1 / +13.0 ps, SRAMs at 10%
   * - ``clk`` insertion, flat, SS
     - 436.6 to 492.3 ps
     - 459.5 to 514.9 ps
   * - ``clk`` skew, flat, SS / FF
     - 55.7 / 77.8 ps
     - 55.4 / 45.8 ps
   * - tile clock tree path at 40 ps slew (hand-off)
     - 249.1 ps
     - 275.1 ps
   * - static IR, tile / top / PHY pins
     - 0.21% / 1.56% / 0.75% VDD, 1.56% VSS (SRAMs below their estimates)
     - 0.31% / 1.58% / 0.75% VDD, 1.58% VSS
   * - tile synthesis cells / utilization at placement
     - 24,619 / 52.5%
     - 26,443 / 53.6%

Margins lost by more than 5 ps, with their causes:

* Tile setup fell by 5.5 ps (38.3 to 32.8 ps), on the register port's
  input paths (``reg_addr[0]`` to ``u_regs.flags_q[1]``), which the change
  does not touch. The tile's tree is longer (275.1 against 249.1 ps at
  40 ps of input slew), since the tree builder put one more buffer level
  above and one below ``u_gate_lanes``, and the port budgets follow the
  tree.
* Top setup fell by 26.8 ps: the worst path now runs from ``core_in_reset`` (``clk``) to ``u_axi_regs.s_axi_rdata[12]`` (``axi_clk``), through the read-data logic of ``axi_regs``, which was synthesized and placed again around the changed response valids. The run does not show which part of the change moved it.
* The tile's clock tree took 26 ps of the shares' margin, so the shares
  were derived again (top 255 ps, tile 305 ps, 35 ps of margin; Tile
  budgets).

Not run here: the hand-off (``make handoff``) ran on the development
build, and the top's seeded DRC draws are in the README.
