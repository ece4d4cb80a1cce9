Release run 2.0
===============

The release run of 2.0 rebuilt both levels from a clean clone of the
repository at commit e3c8423, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

That is the tile and the top by the tree's own flow from synthesis to GDS
and views, the sign-off command on each level with ``--record``, and the
project's own checks. It started at 07:18:14 and ended at 08:52:45 with
exit status 0 (94 min 31 s). The checkout was not changed while it ran.
The final DEF and netlist of both levels are byte for byte those of run
18's development build.

Sign-off
--------

::

    OPEN  bench        14 of 15 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ldec_tile (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 3171 s
    PASS  drc          3 of 3 items passed, 4316 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN ldec_top (not signed off): 28 passed; open: levels;
        not applicable: frozen, antenna, rebuilt, faults, record

Release 2.0 is therefore not signed off. The tile's four open checks rest
on one bench run, ``+test=resets``, which sign-off's simulator fails::

    fail run/test=resets: BENCH FAIL, after: ERROR: result 0a0a, model 0a02
        (logical 0/0 raw 1/1 ovf 0/0 err 1/0 tag 0/0 disc 0/0 seeds 10/10) at cycle 12081

The bench, locked as release 1.1's, drives every input with ``x <=
#(drive_ns) v`` from initial blocks, and the simulator that sign-off runs
executes those as blocking delays (its INITIALDLY warning, 31 of them in
the build log). In the item ``access_first_cycle`` five drives follow one
another (``reg_write``, ``reg_addr``, ``reg_req``, ``in_valid``,
``in_data``), each a fifth of a period, so the last lands on the next
rising edge. The tile takes round beat 0 in two cycles, finds a repeated
round and sets the result's error flag, as the specification requires for
a lost round. The delays are rounded to 1 ps, so at 1.142 ns the five
drives end 2 ps before the edge and the run passes. It fails at 0.8, 0.9,
1.0, 1.1, 1.2 and 1.5 ns, passes at 1.136 ns and fails in another way at
1.138 ns, as that rounding predicts. The project's simulator, which
runs the drives as the standard says, passes the run at 1.0 ns and at
1.142 ns. With the run failing, sign-off measures no coverage and judges
no mutant on the tile, and gatesim fails that run on both netlists from
every start. Each check has a ``tool:`` row in ``tb/pending``, and the
top's levels check is open because the tile's run is.

Every other check passed at both levels. The top caught 28 of 30 mutants
and 18 of 20 in control logic; its four survivors are release 1.1's (the
review's section Mutants left alive). The record check reads N/A because
the run wrote its figures to ``runs/signoff.csv``.

A second sign-off on the same build without ``--record`` (each level with
its own ``--out``) gave, for the tile, ``PASS record 17 of 17 items
passed`` and ``SIGNOFF OPEN ldec_tile: 25 passed``. The top's second run
did not finish: the machine it ran on was replaced, and its build went
with it, so no result of it is recorded. Run 20 repeated the whole
sign-off without ``--record`` on a new clean clone, and the record check
passed there at both levels.

Own checks
----------

All ran inside the release run (``signoff-checks``) and passed:

* ``tile-check``: 7 passed (utilization 54.7% of the core, widest macro
  channel 10.71 um, orientations MY R0 MY R0 MY, keep-outs, 150 pins on
  the north edge, nothing above M6, chains of 1,408 to 1,409).
* ``top-check``: 4 passed (die 542.160 x 410.400 um, 1.321:1; tile rows;
  widest channel 11.664 um; the PHY's place).
* ``check-scan-tile``: four chains of 1,408 to 1,409 flops.
  ``check-scan-top``: 16 chains of 2,934 to 2,936 flops, 256 bits shifted
  through each.
* ``check-reset``: tile RTL, top RTL and tile netlist, every control output
  known from the end of the minimum resets.
* ``check-slvt``: tile 6.3% (2,069 of 32,771 cells), top 6.6% (787 of
  11,901), chip 6.3% (17,339 of 274,069), against 28%.
* ``check-flat-timing``: func and shift at SS and FF, on sign-off's
  extraction of both levels. Func: setup +55.8 ps at SS, hold +9.7 ps at
  FF; shift: setup +262.2 ps at SS. ``clk`` insertion 397.3 to 452.2 ps at
  SS over 46,776 flop, 40 SRAM and the PHY's clock pins (the PHY's
  403.5 ps with its own 110 ps), skew 54.9 ps (49.0 ps at FF);
  ``axi_clk`` 434.9 to 440.3 ps over 184 flops, skew 5.4 ps. Run 18's
  flat figures (+46.2 ps, +10.3 ps) came from the same layouts with the
  tile's parasitics from the flow's own extraction, since no tile sign-off
  had run on that build; the release run reads sign-off's.
* ``check-latency``: 7 cycles from W3 on ``rx_data`` to the ingest register.
* ``check-phy-ir``: 5.32 mV (0.76%) on VDD and 11.12 mV (1.59%) on VSS at
  ``u_phy``, against 2.0%, with the PHY at 68.6 mW.
* ``check-bench-tile``: the tile bench's ``+test=resets`` at 1.0 ns in the
  project's simulator, BENCH PASS on the RTL, the synthesized netlist and
  the final netlist.

Release 1.1 at 875 MHz against release 2.0 at 1.0 GHz
-----------------------------------------------------

Release 1.1's figures are run 15's, release 2.0's run 19's, from sign-off
at both levels (setup at SS, hold at FF, power and leakage at TT on each
level's workload, as sign-off's [power] defaults), the flat check and the
final DEFs (cells by threshold voltage, counted without taps, fill and
macros). The top's power holds its eight tiles and the PHY, and its leakage
the PHY's estimate, which its Liberty gives as leakage (60 mW; release 2.0
adds 8.6 mW as a macro figure).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 tile
     - 2.0 tile
     - 1.1 top
     - 2.0 top
   * - clock
     - 1.142 ns
     - 1.000 ns
     - 1.142 / 2.284 ns
     - 1.000 / 2.000 ns
   * - setup slack
     - +60.6 ps
     - +40.4 ps
     - +200.2 ps
     - +68.3 ps
   * - hold slack
     - +11.0 ps
     - +9.7 ps
     - +17.0 ps
     - +18.9 ps
   * - synthesized cells
     - 28,633
     - 29,500
     - 6,529
     - 6,519
   * - placed cells: LVT / RVT / SLVT
     - 1,593 / 29,517 / 616
     - 3,621 / 27,081 / 2,069
     - 279 / 10,572 / 690
     - 365 / 10,749 / 787
   * - SLVT share
     - 1.9%
     - 6.3%
     - 6.0%
     - 6.6%
   * - standard-cell area
     - 4,669.0 um2
     - 4,733.4 um2
     - 1,518.2 um2
     - 1,547.3 um2
   * - utilization (sign-off, cells and macros over the core)
     - 55.5%
     - 55.8%
     - 77.6%
     - 77.6%
   * - power
     - 37.5 mW
     - 42.9 mW
     - 362.1 mW
     - 414.5 mW
   * - leakage
     - 0.66 mW
     - 0.68 mW
     - 60.01 mW
     - 60.01 mW
   * - static IR, worst rail
     - 0.51%
     - 0.35%
     - 1.39%
     - 1.59%
   * - clock insertion (sign-off, mean at the level's own registers)
     - 194.7 ps
     - 194.0 ps
     - 405.6 ps
     - 420.9 ps
   * - clock skew (sign-off)
     - 19.2 ps
     - 15.0 ps
     - 40.7 ps
     - 33.0 ps

.. list-table::
   :header-rows: 1

   * - flat figure
     - 1.1
     - 2.0
   * - setup, SS / hold, FF
     - +69.2 / +11.0 ps
     - +55.8 / +9.7 ps
   * - ``clk`` insertion, SS
     - 399.2 to 448.1 ps
     - 397.3 to 452.2 ps
   * - ``clk`` skew, SS / FF
     - 49.0 / 65.1 ps
     - 54.9 / 49.0 ps
   * - SLVT share of the chip
     - 2.1%
     - 6.3%

The tile's power rose by 14.5%, close to the 8/7 of the clock, and its
standard-cell area by 1.4%, from the sizing and the SLVT cells that the
repair stages chose. The tile's average drop rose with its power (0.19 to
0.22 mV on VDD), while its worst node, which follows the densest cluster
of the placement, fell from 3.54 to 2.42 mV. The top's drop rose with the
tiles' and the PHY's power, on VSS at the PHY's pins.

After the run, on its build
---------------------------

``make handoff`` ran on this build after the release run and gave ``169
passed, 0 failed``, with the top's late latency at the tile pins 213.7 to
236.5 ps against its 265 ps share and the tile model's tree 209.1 ps at
40 ps slew against 235 ps. ``make top-report`` on the same build gives the
PHY interface slack in both modes at SS and FF: ``rx_data`` setup +638.5 ps
(SS) and hold +47.7 ps (FF), controls setup +420.1 ps and hold +125.5 ps.

DRC in each sign-off run covers a fifth of the windows; the further draws
are in run 20.

Note, after run 22
------------------

The account of the failing run above is corrected by run 22
(``runs/22_bench_drives.rst``) and the release run 23
(``runs/23_release.rst``): the fault was the bench's, not the sign-off
command's. The bench's delayed nonblocking drives counted on the
standard's scheduling, which sign-off's simulator, as its help names it,
does not give. The tile bench now drives its inputs through delayed
continuous assignments, its runs pass at every period in both
simulators, and the ``tool:`` rows have left ``tb/pending``. The figures
and verdicts above stand as they were measured.
