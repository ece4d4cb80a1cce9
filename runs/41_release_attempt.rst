Run 41: release run at cec0e9a, both levels signed off, one own check failed
============================================================================

The first release run of 3.1 rebuilt both levels from a clean clone at
commit cec0e9a, with an empty ``build/`` (a new folder under ``/var/cache``),
and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

It started at 21:29:45 and ended after 5,654 s with exit status 2.

* Tile: ``SIGNOFF PASS ldec_tile: 28 passed``.
* Top: ``SIGNOFF PASS ldec_top: 29 passed``.
* Own checks: every one passed but ``check-bench-tile``, which runs the tile
  bench's ``resets`` run in the project's simulator on the RTL and on the
  synthesized and final netlists. It passed on the RTL and failed on both
  netlists::

    bench_tile/synth: ITEM res_valid_falls_with_reset at cycle 12246
    bench_tile/synth: ERROR: res_valid 1 after rst_n fell, before the next clock edge
    bench_tile/synth: BENCH FAIL

Cause: the project's cell models give every flop output 10 ps, and the
item read ``res_valid`` 10 ps after the reset pin fell. In the netlists the
reset synchronizer's flop clears 10 ps after the pin, and ``res_valid``
falls in that same time step, so the read saw it still high. Sign-off's own
netlist simulation (gatesim) passed, since it has no such delay.

Fix (commit 1fbab27): both benches read ``res_valid``, BVALID and RVALID
50 ps before the next rising edge of their clock, which is the
specification's rule. On the previous RTL every one of these items still
fails. No design file changed, and the layouts of the next release run
(run 42) equal this run's: the final DEFs and netlists of both levels have
the same digests.

The build served as the development build of the release for the seeded
DRC draws of the tile (run 42) and the figures of its records: tile power
36.20 mW, top 360.87 mW, setup +32.8 and +122.1 ps, hold +12.9 and +19.4 ps,
tile IR 0.31%, top 1.58%.
