Release run, second try (cut off)
=================================

The second release run rebuilt both levels from a clean clone at 29cbe48
(the structural scan-mux trace) with an empty ``build/`` under
``/var/cache`` and ran ``make -j2 signoff SIGNOFF_FLAGS=--record``. It
started at 18:05. The machine was shut down at about 20:10, while the top's
sign-off was still running, and the build folder went with it, so none of
its logs or reports remain; what is written here was read from the log
while the run went on.

Sign-off
--------

* ``ldec_tile``: ``SIGNOFF PASS``, 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record.
* ``ldec_top``: had passed the checks from lock to power, ir (1,879 s) and
  gatesim (1,970 s) when it was cut off; mutants, DRC, LVS and the rest had
  not ended. No verdict.

Other results on its build
--------------------------

* The final layout gave the same clock, pin and scan figures as run 10's,
  as expected from the same inputs at the same thread count.
* ``make handoff`` on its build: 167 passed, 0 failed, in 288 s.
* ``make top-report``: func setup +226.4 ps at SS and hold +59.4 ps; setup
  +282.0 ps and hold +19.5 ps at FF; PHY ``rx_data`` setup +795.1 ps and
  hold +39.0 ps at FF, its controls +595.5 ps and +89.1 ps; 11,345 cells,
  SLVT 6.1%.
* CI (``.ci/run``) on a clean clone at 50071cc with an empty HOME:
  ``22 passed, 0 failed`` in 1,092 s (18 min 12 s).

What it decided
---------------

The tile signs off on the release inputs, and the top's sign-off passes
IR and gate-level simulation on them. The top's verdict and the own checks
are left to the next run (run 12), which starts again from an empty
``build/``.
