Run 22: the tile bench's drives, at seven periods in both simulators
=====================================================================

Commits 18f5ace (the tile bench's inputs driven through delayed continuous
assignments) and f77c37d (``make bench-periods``), on 2026-12-24 from
16:05. Sign-off 1.6d. The RTL is release 2.0's, unchanged.

Before and after, in sign-off's simulator at 1.0 ns
---------------------------------------------------

``signoff run signoff/ldec_tile.toml --only bench`` on the old bench
(3dc58c8) and on the new one (18f5ace), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - bench
     - bench check
     - ``+test=resets``
     - INITIALDLY warnings in the bench's build log
   * - old (3dc58c8)
     - OPEN, 14 of 15 items
     - BENCH FAIL: result 0a0a, model 0a02 at cycle 12,081
     - 31
   * - new (18f5ace)
     - PASS, 15 of 15 items, 45 s
     - BENCH PASS, 17 results checked
     - 0

The readout figure is the same for both, 4,653 cycles. The fix is at the
cause: the old bench's delayed drives add up in that simulator, the new
bench has none left in procedural code.

Every bench run at seven periods
--------------------------------

``make bench-periods`` (4 min 5 s): every plusargs run of
``designs/ldec_tile.json`` and ``designs/ldec_top.json`` (12 each) on the
RTL at 0.8, 0.9, 1.0, 1.1, 1.142, 1.2 and 1.5 ns, in the project's
simulator and, by replaying the ``run.*.log.cmd`` files of a ``signoff run
--only bench`` with ``+period_ns`` changed, in sign-off's. These are the
periods at which run 19 saw the old drives pass or fail.

.. list-table::
   :header-rows: 1

   * - simulator
     - design
     - passed at each of the seven periods
     - total
   * - project's
     - ``ldec_tile``
     - 12 of 12
     - 84 of 84
   * - project's
     - ``ldec_top``
     - 12 of 12
     - 84 of 84
   * - sign-off's
     - ``ldec_tile``
     - 12 of 12
     - 84 of 84
   * - sign-off's
     - ``ldec_top``
     - 12 of 12
     - 84 of 84

The old bench in sign-off's simulator, by the same script: 78 of 84 runs
passed; ``+test=resets`` failed at 0.8, 0.9, 1.0, 1.1, 1.2 and 1.5 ns and
passed at 1.142 ns only (``runs/22/periods_signoff_old_bench.csv``).
``make bench-periods-bad`` replays the old bench at 1.0 ns and sees the
script fail on ``+test=resets``.

The tile's inputs, cycle by cycle
---------------------------------

In the project's simulator, which follows the standard's scheduling, each
of the 84 tile runs was made twice, with the new bench and with the old
one (3dc58c8), with ``scripts/benches/tile_input_trace.sv`` recording every
tile input at the first rising edge and at every change after it, with the
edge count and the time since the edge. The two records are equal in all
84 runs (188 to 1,958 changes each, 85,820 in all), and the old bench's
runs passed too (84 of 84). So the new bench gives the tile the same
inputs at the same edge and the same offset, a fifth of the period, as the
old bench gave it under the standard. Before the first edge the two
differ: the new bench's pins are X until ``drive_ns`` (0.16 to 0.3 ns),
where the old bench's ports held their start values; no edge falls in
that time.

The top bench
-------------

The top bench is locked and did not change. Its build log in sign-off has
99 INITIALDLY warnings, all on nonblocking assignments without delay in
its tasks; its pins follow through delayed continuous assignments, so no
drive depends on them, and its runs pass at all seven periods in both
simulators.

Tile coverage and mutants at 1.0 ns
-----------------------------------

``signoff run signoff/ldec_tile.toml --only coverage,mutants -j 4`` on
18f5ace's tree, before the release run:

* coverage: PASS, lines 99.7% (943 of 946), branches 98.9% (353 of 357);
* mutants: PASS, 29 of 30 caught (96.7%) and 19 of 20 in control logic
  (95%), 222 s. Run 15 (release 1.1, 1.142 ns) caught the same 29 of 30
  and 19 of 20. The survivors are the two tile rows of the review's table
  of mutants left alive (``tile_seq``: the reset of ``active``;
  ``edge_log``: ``ram_we`` stuck at 1), whose reasons stand: neither
  changes a result, register or port that the specification defines, so
  no test was added.

Files
-----

``runs/22/periods_project.csv`` and ``runs/22/periods_signoff.csv`` are the
summaries that ``scripts/bench_periods.py`` wrote in this run (the folder
column left out), and ``runs/22/periods_signoff_old_bench.csv`` the old
bench's. They are generated files.
