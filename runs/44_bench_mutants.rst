Run 44: sign-off again with benches that catch two more mutants
===============================================================

Run 42's mutation runs left two mutants alive that can change a result:
``carry_q[747]`` held at 0 in the tile, and in the top's tile 5 the term
update of root-table entry 34 forced on for every registered request that
is not a merge. Commit b79ee79 adds shots that catch both (design review,
section Mutants left alive). The RTL is release 3.1's, so this run signs
the same layouts off again with the new benches.

Benches
-------

Each mutant was first made by hand in a copy of the RTL and run in the
project's simulator:

* The tile bench's ``clusters`` run decodes the eleven carry-path shots,
  which moved into the bench package so that ``check-carry-path`` uses the
  same ones. With the path bit held at 0, three shots decode wrongly::

      ERROR: result 0250, model 0251 (logical 0/1 ...) at cycle 9351
        shot row 7 west, group 0: tag 5, 8 rounds, flip 0, faults X(r7,c0,t3) ... X(r7,c8,t4)

* The top bench's ``patterns`` run gives every tile a two-round window of
  53 seeds, taken from the first dense shot of the tile bench that failed
  with the same mutant in a copy of the tile. A
  form of the mutant that rewrote the contact bit as well was caught by the
  old bench, so the hand copy changes the term alone, as sign-off's does::

      ERROR: tile 5 result 3520, model 3521 (logical 0/1 ...) (cycle 165124)

  Giving every entry the later merge of the tile bench's entry roles
  (``entry_role_shots(1)``) did not catch it, and was not kept.

Every run of both benches passed on the RTL before the commit.

Release run
-----------

A clean clone at b79ee79 with an empty ``build/`` (a new folder under
``/var/cache``) ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` from
02:14:34 to 04:03:13 (108 min 39 s) with exit status 0. Seeded DRC draws
of the top ran beside it at low priority. Excerpt::

    PASS  mutants      2 of 2 items passed, 1510 s
          note: survivor 3 (all): rtl/tile/tile_seq.sv:606: u_reset.rst_n stuck at 1 ...
          note: survivor 26 (all): rtl/tile/growth_lane.sv:409: g_lane[1].u_lane.done_word[19] stuck at 1 ...
          note: survivor 28 (all): rtl/tile/growth_lane.sv:238: g_lane[1].u_lane.growth_q[37] stuck at 0 ...
          note: survivor 97 (control): rtl/tile/edge_log.sv:41: u_log.ram_we stuck at 1
    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 3464 s
          note: survivor 0 (all): rtl/tile/growth_lane.sv:336: u_tile_6.g_lane[1].u_lane.east_dirty_q stuck at 0
          note: survivor 8 (all): rtl/tile/tile_ingest.sv:213: u_tile_2.u_ingest.expand_phase_q inverted ...
          note: survivor 12 (all): rtl/top/axi_regs.sv:193: u_axi_regs.s_axi_bresp[1] inverted ...
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 42 (1fbab27)
     - run 44 (b79ee79)
   * - tile mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - top mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - coverage, lines / branches, tile and top
     - 99.7 / 98.9%, 98.5 / 95.6%
     - the same
   * - bench time in sign-off's simulator, all runs, tile / top
     - 4.1 / 23.6 s
     - 5.2 / 33.4 s

The bench times were measured with the DRC draws running beside the run,
and sign-off's bench check passed at both levels. The final DEF, netlist
and GDS of both levels equal release 3.1's (``scripts/layout_digest.py
--check runs/release_3_1.sha256``: six files passed), so every layout,
timing, power and IR figure is run 42's, and the run wrote no new figure
to ``runs/signoff.csv``. Every own check passed, ``check-carry-path`` on
the shots from the package among them.

Not changed: the seven survivors left have their reasons in the design
review, and none can change a result.
