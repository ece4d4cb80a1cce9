Release run
===========

The release run rebuilt both levels from a clean clone of the repository
with an empty ``build/`` (a new folder under ``/var/cache`` linked by hand)
and ran ``make -j2 signoff SIGNOFF_FLAGS=--record``: synthesis to GDS of
the tile and the top, the sign-off command on each level with ``--record``,
then the project's own checks. It started at commit 332209d at 14:54 and
took 2 h 30 min (150 min, to the end of the top's sign-off) in all.

The checkout was pulled forward twice while the run went on, and make
reran nothing, since no layout input changed:

* at 15:20 and 15:31, before the top's sign-off began, to 60b9f32, which
  adds bench tests and review notes only (``tb/``, ``doc/``). The tile's
  sign-off had started on the benches of 332209d; of the later changes only
  a comment in ``tb/ldec_bench_pkg.sv`` reaches the tile's bench.
* at 16:02, to 197ea6f, which removes the pending row of the top's record
  check, because this run records the top's figures.

Release 1.0 is 197ea6f, the commit the run ended on. The commit after it
adds only this record, the README's figures, the recorded figures in
``runs/signoff.csv`` and the closed rows of the pending list.

Sign-off
--------

::

    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldec_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check reads N/A because the run wrote ``runs/signoff.csv``
itself; the tile's earlier whole run on the same layout (in a development
checkout at c64b946) passed its record check against the file as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS
     - +60.6 ps
     - +225.5
   * - hold slack, FF
     - +11.0 ps
     - +19.2
   * - static IR drop
     - 0.51%
     - 1.39
   * - power
     - 37.5 mW (SRAMs at 6 and 3 mW)
     - 362
   * - die
     - 120.96 x 170.64 um, 20,641 um2
     - 542.16 x 410.40 um, 222,502 um2
   * - mutants caught (all, control)
     - 96.7%, 95%
     - 96.7%, 90%

Own checks
----------

make stopped after the top's sign-off failed, so ``signoff-checks`` did
not run inside the release run. The checks were run by hand on its build:

* ``check-flat-timing``: PASS in func and shift at SS and FF. Setup +69.2 ps
  (SS), hold +11.0 ps (FF), insertion 399.1 to 448.1 ps at SS over 46,738
  flop, 40 SRAM and the PHY's clock pins, skew 49.0 ps at SS and 65.1 ps
  at FF, every tile copy annotated (200 of 200 sampled nets).
* ``check-phy-ir``: PASS, 4.65 mV (0.66%) on VDD and 9.72 mV (1.39%) on VSS
  at ``u_phy``, against 2.0%.
* ``check-scan-tile``: PASS, four chains of 1,408 to 1,409 flops.
* ``check-scan-top``: FAIL. The trace from ``scan_out[2]`` reaches
  ``u_reset_sync_core.rst_n``, a flop with an asynchronous reset whose scan
  mux is gone: the placed netlist after stitching has four scan muxes
  (``3_1_place_scan.v``), the netlist after placement repair only three
  (``3_2_place.v``). Chain 2 is therefore broken in this layout. The cause
  inside the repair step is not found yet.
* ``check-reset``, ``check-slvt``, ``check-latency``: not run on this build.

CI
--

``.ci/run`` on another clean clone at 60b9f32, with an empty HOME, while
the top's sign-off ran beside it: ``22 passed, 0 failed`` in 21 min 34 s.

Not checked here
----------------

* The SRAM timing views exist only at the typical corner, and the SRAM and
  PHY power figures are estimates, so every figure that touches them is an
  estimate too.
* ``make handoff`` was not run on the release layouts; it was checked on an earlier layout only (see the integration notes).

Later runs
----------

Run 12 (``runs/12_release.rst``) rebuilt the same layout from a clean clone
at 50071cc and signed it off at both levels, with every own check passing.
