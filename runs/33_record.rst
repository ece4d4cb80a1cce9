Run 33: record check on the release build of 2.2
================================================

A second sign-off of each level on run 32's build, without ``--record``,
each with its own ``--out``, from the release clone at d1be17d with run
32's ``runs/signoff.csv`` (the figures that run 32 wrote)::

    signoff run signoff/ldec_tile.toml -j 4 --out <cache>/record/ldec_tile
    signoff run signoff/ldec_top.toml -j 4 --out <cache>/record/ldec_top

Both started at 06:17:30, side by side, beside the hand-off of run 32's
build and seeded DRC draws (run 34). The tile ended at 06:35:48 and the
top at 07:24:45. Sign-off 1.6d.

::

    PASS  drc          3 of 3 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       21 of 21 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 2983 s
    PASS  drc          3 of 3 items passed, 4036 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_top: 31 passed; not applicable: antenna, rebuilt, faults

Every other check passed again at both levels, with the same verdicts as
run 32. The record check compared this run with the figures that run 32
wrote to ``runs/signoff.csv``, in 17 items at each level, and passed. At
the top that includes the setup slack of +105.3 ps and the power of
416.3 mW that the change moved.
