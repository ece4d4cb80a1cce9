Release run 1.1, first candidate
================================

The first release run of 1.1 rebuilt everything from a clean clone at
commit 1946047 with an empty ``build/`` (a new folder under ``/var/cache``,
linked by hand) and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

It started at 02:40:00 and ended at 04:12:11 with exit status 0 (92 min).
Every check of both levels passed but two, and every own check passed.
Release 1.1 is not this run: run 15 is.

Sign-off
--------

::

    OPEN  frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself
    SIGNOFF OPEN ldec_tile (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
            fail ldec_tile: build/signoff/ldec_tile/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN ldec_top (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The tile's configuration froze it against release 1.0's final DEF. The 1.1
tile is built by the tree's own tile flow from release 1.0's inputs, so its
final DEF is byte for byte release 1.0's, and sign-off refuses a start that
is byte for byte the final layout. The commit had a pending row for this
(``ldec_tile:frozen``, reason starting ``tool:``), so the tile's verdict was
OPEN, and the top's levels check, which needs the tile's PASS, was OPEN with
it. The top's own frozen check passed (6 of 6).

The cause is the choice of start, not the tool. Release 1.0's routed tile
before its final stage (``route/5_2_route.def`` of the rebuilt release) is
a database of release 1.0 that differs from the final one only by the fill
cells that the final stage adds. With it as start and the fill cells
excepted, the frozen check compares every kind that the tile's
configuration keeps (ports, netlist, clock tree, logic, placement, base
layers, pins, pin order, outline and M1 to M9) and passed, 27 of 27 items,
on the same layout. ``make tile-digest`` still holds the final DEF and GDS,
fill included, to release 1.0's checksums. The pending row was removed in
2377494, and run 15 repeated the release run there.

Figures
-------

The layouts of this run are byte for byte those of the development build
on which the ECO record (run 13) and the extra DRC draws were made (final
DEF, GDS and netlist of the top, the ECO netlist and the synthesized
netlist compared by ``scripts/layout_digest.py``), and those of run 15.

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
     - 362.1 mW
   * - synthesized cells
     - 28,633
     - 6,529 (release 1.0: 6,340)
   * - mutants caught, all / control
     - 96.7% / 95%
     - 93.3% (28 of 30) / 90% (18 of 20)
   * - frozen figures of the top
     -
     - 247 cells added, 51 removed, 0 resized, 0 moved, 512 nets rerouted

The top's new worst setup path runs from ``core_in_reset`` into
``u_axi_regs.s_axi_rdata[15]`` through the read multiplexer that the ECO
rebuilt, and its new worst hold path from the port ``s_axi_wstrb[1]`` into
``u_axi_regs.wstrb_byte1``, the flop that the change added behind the port
buffer. The top's mutants drew a new survivor in the code that release 1.1
added (``s_axi_bresp[1]`` inverted on entering FLAGS_CLEAR), made by hand
and passed by every bench run; the review's section Mutants left alive
gives why no test can catch it.

CI
--

``.ci/run`` on a clean clone at 19b0b38 with an empty HOME failed one of
22 targets: ``ci-tile-function`` lost the race with the flow lane for the
stamp of the patched sources (``mv: cannot stat
'build/eco/stamps/src.new'``). After the fix in 63403dc (the sources are
made before the lanes start, and every content stamp uses its own
temporary file) a clean clone at 63403dc gave ``22 passed, 0 failed`` in
13 min 58 s.
