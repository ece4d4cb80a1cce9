Run 27: first release run of 2.1, SIGNOFF PASS at both levels, CI failed
=========================================================================

The first release run of 2.1 rebuilt both levels from a clean clone at
commit 4111b2e, with an empty ``build/`` (a new folder under
``/var/cache``, linked by hand), and ran::

    make -j2 signoff SIGNOFF_FLAGS=--record

It started at 21:56:15 and ended with exit status 0 after 103 min 45 s,
longer than run 23's 89 min because seeded DRC draws, the ECO trial below
and, from 23:37, CI ran beside it.

Sign-off and own checks
-----------------------

Both levels passed, and so did every own check::

    SIGNOFF PASS ldec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The final DEF and netlist of both levels equal, byte for byte, those of
the last development layout of run 26, which was built with the same flow.
Run 28 repeats this run at the commit that fixed CI, and gives the
release's figures.

CI at 4111b2e
-------------

``.ci/run`` on a clean clone at 4111b2e with an empty HOME, beside this run,
ended ``23 passed, 2 failed`` (905 s):

* ``tile-place-check``: the placement check's ``constrained`` item read
  ``There are 80 unclocked register/latch pins.`` Those are the clock pins
  of the tile's 80 spare flops, which the tie-low holds. Sign-off's own
  ``constrained`` check passed on the same layout, because it leaves out
  registers whose clock is a constant. The check now reads the pins that
  the timer lists and allows only clock pins of spare flops whose net is
  their group's tie-low net. The bad case's three unclocked pins still
  fail it.
* ``check-spares-bad``: the spare check stopped with an ``IndexError`` on
  the bad case, whose one group is incomplete, in the line added for the
  distance with a group spent. A stop is a failure, but the bad twin looks
  for ``FAIL distance`` and found none. The distance loop now runs only when
  some group is complete.

Both fixes are in 790d402. Neither touches a layout stage, a constraint or
the sign-off configuration, and CI at 790d402 passed (run 28).

Functional ECO trial
--------------------

``make top-eco ECO_BASE=4111b2e`` with no patch in ``eco/``, on a clone
whose base build was seeded with this commit's layouts, ran to the end
(review row S1)::

    eco netlist: 6799 cells, 1944 scan pins stitched as routed, 4 scan muxes, 0 new flops, 234 spare cells kept
    eco: cells added 0, removed 0, resized 0, moved 0
    eco: detailed route overflow 0.0 edges 0 violations 0 setup 149.47933959960938 hold 19.306777954101562 tns 0.0

``make check-spares ECO_BASE=4111b2e`` on its ``5_3_eco.def`` passed at
both levels. A trial with a real RTL patch was not run.
