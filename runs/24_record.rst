Run 24: record check on the release build
=========================================

A second sign-off of each level on run 23's build, without ``--record``,
each with its own ``--out``, from the release clone at f77c37d with run
23's ``runs/signoff.csv`` (the figures that run 23 wrote)::

    signoff run signoff/ldec_tile.toml -j 4 --out <build>/record/ldec_tile
    signoff run signoff/ldec_top.toml -j 4 --out <build>/record/ldec_top

Both ran side by side from 17:58, beside ``make handoff`` (169 passed, 0
failed, 155 s), CI and DRC draws; the top ended at 19:10 with exit status
0. Sign-off 1.6d.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 4243 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed again at both levels, with the same verdicts as
run 23. The record check compared this run with the figures that run 23
wrote to ``runs/signoff.csv``, in 17 items at each level, and passed.
