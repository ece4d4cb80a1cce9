Power
=====

A tile draws most of its power in its five SRAMs. Their Liberty charges 1.345 pJ on each edge
of ``clk`` whether ``ce_in`` is high or not (0.013 pJ on a toggle of ``ce_in`` or a data pin), so
the Liberty share of each, about 2.83 mW at 1.0 GHz, follows the clock. Sign-off adds the rest of
the estimates as fixed power (Tile budgets, section Power estimates). Next come the 5,633 flops
and their clock tree. ASAP7 has no flop with an enable, so a register with an enable is a
multiplexer in front of a plain ``SDFHx1`` whose clock pin toggles in every cycle. In run 35 such a
flop draws about 1.22 uW on a running clock whether it loads a new value or not, and 0.0003 uW
on a stopped one. The logic draws little apart from the nets that enable the lanes' registers.

In the top, the PHY counts at its 68.6 mW estimate (60 mW of Liberty leakage and 8.6 mW added by
sign-off), each tile at the power of its own run, and the top's 1,896 flops with their logic and
clock tree draw 2.6 mW.

The workload is the testbench's ``+test=workload`` at 1.0 GHz. On the tile it runs eleven shots in
21,908.5 ns, and the tile decodes in 97% of that time (the enable of ``u_gate_lanes`` and
``u_gate_table`` is high 0.973 of it). On the top it runs two waves of eight shots in 13,772.5 ns.

Release 2.2
-----------

All figures are from run 35. Release 2.2 was rebuilt at d1be17d, and each level was measured
with ``signoff run signoff/NAME.toml --only power --out build/power/NAME_22``. No other check
was run. The breakdown was made from the run's instance table and the level's final netlist::

  scripts/power_breakdown.py build/power/tile_22/power/instances.tsv \
      build/ldec_tile/final/ldec_tile.v tile --report build/power/tile_22/report.json \
      --adder fakeram_256x128=4.05 --adder fakeram_256x64=0.62
  scripts/power_breakdown.py build/power/top_22/power/instances.tsv \
      build/ldec_top/final/ldec_top.v top --report build/power/top_22/report.json \
      --adder rx_phy=8.6 --block ldec_tile=build/power/tile_22/report.json

A flop or macro belongs to the unit its instance name names, and any other cell to the unit of
most of the flops, clock gates and macro pins its output reaches first (``bank_xbar`` for cells
that reach only the SRAM inputs of the node banks). The class figures equal those of the reports.

.. table:: Power by class, run 35 (mW)

   ==========================  ======  ======
   class                       tile    top
   ==========================  ======  ======
   internal                    21.876   1.800
   switching                    3.763   0.794
   leakage                      0.679  60.014
   clock                        3.442   1.045
   sequential                   6.710   1.261
   combinational                2.014   0.293
   macro                       30.972  68.608
   fixed adders, inside macro  16.820   8.600
   total                       43.138  71.208
   ==========================  ======  ======

Internal, switching and leakage are the Liberty figures, without the adders. The top in run 35
counts the tiles at zero, because that run had no tile run to take their power from. A full
sign-off run counts each tile at the 43.14 mW of the tile run, and release 2.2 then draws
71.2 + 8 x 43.14 = 416.3 mW. Of that, 203.2 mW are fixed estimates (the SRAM adders of eight tiles
and the PHY) that no change of activity can move.

.. table:: Tile power by unit, run 35 (mW)

   ============  ==========  =====  =============  ======  ======
   unit          sequential  clock  combinational  macro   total
   ============  ==========  =====  =============  ======  ======
   tile_ingest        0.587                 0.005           0.592
   node banks                                      27.532  27.532
   bank_xbar                                0.127           0.127
   growth lanes       4.374                 1.784           6.158
   root table         0.998                 0.029           1.028
   edge log           0.009                 0.003   3.440   3.453
   peel               0.018                                 0.018
   sequencer          0.434                 0.063           0.497
   registers          0.286                 0.003           0.289
   reset              0.003                                 0.003
   clock tree                3.442                          3.442
   total              6.710  3.442          2.014  30.972  43.138
   ============  ==========  =====  =============  ======  ======

The growth lanes include the carry buffer. Spares, fill, taps, output buffers and four unloaded
buffers on a tie cell, which reach nothing, draw under 1 uW together.

.. table:: Top power by unit, run 35 with the tiles at their own run (mW)

   ========================  ==========  =====  =============  =======  =======
   unit                      sequential  clock  combinational  macro    total
   ========================  ==========  =====  =============  =======  =======
   rx_capture                     0.063                 0.004             0.067
   lane_align                     0.181                 0.027             0.208
   lane_deskew                    0.195                 0.042             0.237
   frame_check                    0.147                 0.081             0.227
   tile_router                    0.015                 0.004             0.019
   spine_stage                    0.031                 0.016             0.046
   result_collect                 0.058                 0.002             0.060
   link counters and flags        0.268                 0.034             0.302
   axi_regs                       0.064                 0.001             0.064
   tile_reg_bridge                0.234                 0.062             0.296
   resets and synchronizers       0.005                                   0.005
   tiles                                                0.020  345.107  345.127
   PHY                                                          68.608   68.608
   clock tree                            1.045          0.001             1.046
   total                          1.261  1.045          0.293  413.715  416.315
   ========================  ==========  =====  =============  =======  =======

The link counters and flags are the flops of ``ldec_top`` itself (``count``, ``core_status``,
``result_flags`` and their steps). The tiles' row holds the buffers that drive the tiles' inputs,
and the spares' 1 uW is the spare flop that release 2.2's metal-only change used for ALIGN_LOST.

Activity the function does not need
-----------------------------------

Over the tile's 5,633 flops, 0.70% of the clock edges change a flop's value (toggles of ``QN``
against rising edges of ``CLK`` in run 35's activity). The register groups below, read from
release 2.2's RTL, draw 5.70 mW of the tile's 6.71 mW. Had their clocks run only in the cycles
that need a load, about 4.3 mW of it would not be drawn, before the cost of the gates.

.. table:: Tile registers clocked in every cycle, run 35

   ===============================================  =====  =====  =============================
   registers                                        flops  mW     cycles that need a load
   ===============================================  =====  =====  =============================
   lane window and ``carry_done_q``                 1,401  1.683  0.43 (``advance``)
   lane stage registers (``growth_q`` ...)            840  0.992  0.44 (``stage_en``)
   lane ``read_q``                                    440  0.526  0.37 to 0.39 (``rd_capture``)
   carry buffer (``carry_q``, ``carry_act_q``)        920  1.080  about 0.04 for each word
   root table entries (``root_q``, ``par_q`` ...)     640  0.726  0.023 (``req_valid_q``)
   root table queue and ``log_rec``, no enable        162  0.195  0.023 (a request passing)
   ingest staging (``buf_events``, ``data_q`` ...)    409  0.493  0.025 (``in_valid``) at most
   ===============================================  =====  =====  =============================

* SRAM clock edges without an access. ``ce_in`` is high 0.83, 0.80, 0.79 and 0.79 of the cycles
  on the four node banks and 0.083 on the edge log, while their ``clk`` runs at every edge. The
  edges without an access carry 0.47, 0.54, 0.57 and 0.57 mW of Liberty power on the banks and
  2.47 mW on the edge log, which is 4.61 mW a tile and 36.9 mW over eight tiles.
* SRAM writes of unchanged words. Each lane writes back every valid word it steps over, in 0.37
  to 0.39 of the cycles on its bank, at no cost beyond pin toggles while the SRAM clock runs in
  every cycle. With a clock that follows ``ce_in`` a write costs 2.69 pJ, up to 1.05 mW a bank.
  Pin activity does not tell a changed word from an unchanged one, and that share was not measured.
* Enable nets. ``advance`` and ``stage_en`` drive the multiplexers of 1,401 and 840 flops and
  toggle 0.87 times a nanosecond. Their trees of 300 buffers and inverters (77 of them x6 or
  larger) draw 1.49 mW, which is 74% of the tile's combinational power.
* Idle lanes. A lane holds no valid word in about a tenth of the stepping cycles (``lane_here_q``
  is high 0.75 to 0.79 of the time, the lanes step in at least 0.87) and then loads zeros into
  ``east_q``. The logic of all four lanes draws 0.34 mW and ``bank_xbar`` 0.13 mW, which puts
  the idle share near 0.03 mW.
* Clock tree. The tile's tree has 298 SLVT buffers (86 ``BUFx4``, 160 ``BUFx8``, 47 ``BUFx12``,
  4 ``BUFx16f``) and draws 2.02 mW switching, 1.42 mW internal and 0.007 mW leakage. The branch
  behind ``u_gate_lanes`` has 161 buffers for 3,681 flops (2.10 mW), the one behind
  ``u_gate_table`` 33 for 870 flops (0.50 mW), and the root 104 for 1,082 flops and the five SRAMs
  (0.83 mW). Leakage is 0.2% of the tree. The Vt of the buffers does not matter for power, but
  the number of leaf pins switched does (0.61 uW of tree for each flop).
* SLVT cells. Outside the clock tree the tile has 1,510 SLVT cells, which draw 0.24 mW with
  0.020 mW of leakage. All its standard cells leak 0.035 mW, and swapping the SLVT cells would
  save about 0.02 mW. The top has 609, with 0.044 mW and 0.008 mW of leakage. The slack of these
  cells was not read, because no timing run was made for this note.
* Top registers. The 1,112 flops outside the spine stages draw 1.23 mW. The link counters and
  flags change on 0.7% of their edges, ``tile_reg_bridge`` on 1.6%, ``axi_regs`` and
  ``result_collect`` on under 0.05%. The spine stages' 784 flops, 768 of them behind clock gates,
  draw 0.031 mW.
* Tiles in the top. Each tile counts at 43.14 mW, measured while it decodes 97% of the time. In
  the workload of the top a tile decodes 36% of the time on average (the bench log of run 35),
  and the tile power at that activity was not measured.

Changes in release 3.0
----------------------

Each change answers one line above, and was measured alone on a routed tile with sign-off's
power check before it was combined (run 36). The tile's function, cycle counts and ports do not
change.

* SRAM clock gates, for the SRAM clock edges without an access. ``node_bank`` and ``edge_log``
  gate their macro's clock with ``ce``, so a macro sees an edge only when it is accessed. Alone,
  43.14 to 38.23 mW.
* Register clock gates, for the registers clocked in every cycle and their enable nets. The lanes'
  read, stage and window registers, each word of the carry buffer, the root table's entries,
  selects and active bits, and ingest's staging registers take a gated clock whose enable is the
  old load condition, and lose their enable multiplexers (about 5,000 cells). Alone, 43.14 to
  35.40 mW; with the SRAM gates, 30.79 mW.
* Write-back of changed words only, for the SRAM writes of unchanged words. A lane writes a word
  back only if seeding, a join or growth changed it. On top of both gates, 30.79 to 26.86 mW.

We left the rest as it was. Swapping the tile's SLVT cells would save about 0.02 mW at TT, the
top's own logic draws 2.6 mW of its 71.2 mW, and the clock tree shrank with the gates. The
fixed SRAM and PHY adders, 16.82 mW a tile and 8.6 mW, stay as the estimates give them.

Release 3.0
-----------

The release run (run 37) measured the tile at 26.91 mW, 37.6% below release 2.2, in the same
workload of 21,908.5 ns. The release keeps release 2.2's outline, so its figure differs from
the last trial's (26.86 mW on a shorter die) by the longer wires.

.. table:: Tile power by class, runs 35 and 37 (mW)

   ==========================  =======  =======
   class                       2.2      3.0
   ==========================  =======  =======
   internal                    21.876    8.076
   switching                    3.763    1.333
   leakage                      0.679    0.685
   clock                        3.442    1.450
   sequential                   6.710    2.453
   combinational                2.014    0.575
   macro                       30.972   22.436
   fixed adders, inside macro  16.820   16.820
   total                       43.138   26.914
   energy of the workload, nJ  945.1    589.6
   ==========================  =======  =======

.. table:: Tile power by unit, runs 35 and 37 (mW)

   ============  ======  ======
   unit          2.2     3.0
   ============  ======  ======
   tile_ingest    0.592   0.072
   node banks    27.532  21.462
   bank_xbar      0.127   0.117
   growth lanes   6.158   1.874
   root table     1.028   0.097
   edge log       3.453   0.987
   peel           0.018   0.018
   sequencer      0.497   0.536
   registers      0.289   0.288
   clock tree     3.442   1.460
   total         43.138  26.914
   ============  ======  ======

Of the 26.91 mW, 16.82 mW are the fixed SRAM adders. The banks' Liberty part fell from 11.3 to
5.3 mW, since a bank now sees an edge only for the reads of a sweep and the few writes that
change a word, and the log's from 2.8 to 0.4 mW. The lanes keep 1.6 mW of flops that load in
half the cycles of a decode, and the tree 1.5 mW, now 349 cells with 28 clock gates, 26 of them
new.

The top draws 286.57 mW in run 37, 31.2% below release 2.2's 416.3 mW, almost all of the
drop from its eight tiles (215.31 mW against 345.11 mW). Its own logic did not change and draws
2.66 mW against 2.60 mW. Its clock tree draws 1.10 mW against 1.05 mW, since it now balances
the tiles' later clock pins.

.. table:: Top power by class with the tiles at their own run, runs 32 and 37 (mW)

   =====================  =======  =======
   class                      2.2      3.0
   =====================  =======  =======
   internal                 1.800    1.846
   switching                0.794    0.801
   leakage                 60.014   60.016
   clock                    1.045    1.100
   sequential               1.261    1.262
   combinational            0.293    0.295
   macro (tiles and PHY)  413.715  283.918
   fixed PHY adder          8.600    8.600
   total                  416.315  286.574
   workload energy, nJ    5,733.7  3,946.8
   =====================  =======  =======

Release 2.2's class figures are run 35's for the top's own cells, which a full run (run 32)
counts alike, and its energy is its power over the 13,772.5 ns workload.

Release 3.1
-----------

Release 3.1 counts every SRAM at no less than its estimate (Tile budgets, section Power
estimates), with fixed parts of 5.55 mW for each bank and 3.10 mW for the log, 25.30 mW a tile
against 16.82 mW. Its tile workload ends with the three slow windows of the Cycle budget and runs
37,165.5 ns. The release run (run 42) measured the tile at 36.20 mW, of which 25.30 mW are fixed,
so with release 3.0's fixed parts the same run gives 27.72 mW. The workloads differ, so the
class figures below do not isolate the cost of the lanes' new checks.

.. table:: Tile power by class, runs 37 and 41 (mW)

   ==========================  =======  =======
   class                       3.0      3.1
   ==========================  =======  =======
   internal                     8.076    8.777
   switching                    1.333    1.440
   leakage                      0.685    0.687
   clock                        1.450    1.460
   sequential                   2.453    2.504
   combinational                0.575    0.722
   macro                       22.436   31.518
   fixed parts, inside macro   16.820   25.300
   total                       26.914   36.204
   energy of the workload, nJ  589.6    1,345.5
   ==========================  =======  =======

The top draws 360.87 mW in run 42 against 286.57 mW in run 37, and the difference is its eight
tiles (289.63 mW against 215.31 mW), since each counts at its own run's power. Its own logic
draws 2.64 mW against 2.66 mW, on the same top workload of 13,772.5 ns.

.. table:: Top power by class with the tiles at their own run, runs 37 and 42 (mW)

   =====================  =======  =======
   class                      3.0      3.1
   =====================  =======  =======
   internal                 1.846    1.825
   switching                0.801    0.793
   leakage                 60.016   60.016
   clock                    1.100    1.075
   sequential               1.262    1.263
   combinational            0.295    0.289
   macro (tiles and PHY)  283.918  358.241
   fixed PHY adder          8.600    8.600
   total                  286.574  360.868
   workload energy, nJ    3,946.8  4,970.1
   =====================  =======  =======

