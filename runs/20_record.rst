Second sign-off of release 2.0, without --record
================================================

Run 19's build was lost with its machine before the top's second sign-off
had finished, so the whole release sign-off ran again, this time without
``--record``: ``make -j2 signoff`` on a clean clone at eaada19 (run 19's
commit e3c8423 with run 19's records added; no file that a stage reads
changed), with ``build/`` a link to an empty folder under ``/var/cache``.
It ran from 10:28:18 to 12:00:08 (91 min 50 s) and ended with exit
status 0. The sign-off command was version 1.6d, later than run 19's.

Verdicts
--------

* ``ldec_tile``: ``SIGNOFF OPEN ldec_tile (not signed off): 25 passed;
  open: bench, coverage, mutants, gatesim``. ``record`` passed 17 of 17
  items against ``runs/signoff.csv`` from run 19.
* ``ldec_top``: ``SIGNOFF OPEN ldec_top (not signed off): 29 passed; open:
  levels``. ``record`` passed 17 of 17 items; ``drc`` took 4,298 s and
  ``mutants`` 3,093 s of the run.

The tile's open items are the same run of the locked bench as in run 19,
``+test=resets``, with the same message (``result 0a0a, model 0a02`` at
cycle 12,081), so the ``tool:`` rows of ``tb/pending`` were tried again
with sign-off 1.6d and still stand. A bench-only run of the development
checkout with the same version (``--only bench``) failed the same way.

Figures
-------

The record check compares the figures of both levels with run 19's and
passed; the layouts are those of run 19 (the flow repeats at a fixed
thread count). Tile: 29,500 synthesized cells, cell area 4,733.4 um2,
power 42.9 mW. Top: 6,519 synthesized cells, cell area 1,547.3 um2,
power 414.5 mW.

Own checks, all passed in the same run:

* ``check-flat-timing``: ``clk`` insertion 397.3 to 452.2 ps, skew
  54.9 ps; ``axi_clk`` 434.9 to 440.3 ps, skew 5.4 ps; func and shift at
  SS and FF passed, as in run 19.
* ``check-slvt``: tile 6.3% (2,069 of 32,771), top 6.6% (787 of 11,901),
  chip 6.3% (17,339 of 274,069).
* ``check-phy-ir``: 5.32 mV (0.76%) on VDD, 11.12 mV (1.59%) on VSS.
* ``tile-check``: utilization 54.7% of 20,015 um2, widest macro channel
  10.71 um; ``top-check``: die 542.160 x 410.400 um (1.321:1), widest
  channel 11.664 um.
* ``check-scan-tile``: 4 chains of 1,408 to 1,409 flops;
  ``check-scan-top``: 16 chains of 2,934 to 2,936 flops, 256 bits shifted
  through each.
* ``check-reset``, ``check-latency`` and ``check-bench-tile`` (the resets
  run in the project's simulator on the RTL, the synthesized and the final
  netlists: ``BENCH PASS`` on each).

``make handoff`` was not run on this build; it ran on run 19's
(169 passed, 0 failed).

The log stays on the build machine (``/var/cache/rel20b/signoff.log``)
and is not committed.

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
