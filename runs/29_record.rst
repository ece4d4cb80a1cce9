Run 29: record check on the release build of 2.1
================================================

A second sign-off of each level on run 28's build, without ``--record``,
each with its own ``--out``, from the release clone at 790d402 with run
28's ``runs/signoff.csv`` (the figures that run 28 wrote)::

    signoff run signoff/ldec_tile.toml -j 4 --out <build>/signoff_29/ldec_tile
    signoff run signoff/ldec_top.toml -j 4 --out <build>/signoff_29/ldec_top

The tile ran from 00:02 to 00:23, beside run 28's top sign-off, once run 28
had written the tile's figures. The top first ran from 00:40, once run 28
had written the top's, and stopped when the disk filled at about 01:10
(run 30): ``ERROR drc`` (``deck.drc stopped early: no output``) and a crash
in the mutants check. Every check that had ended before passed. It ran
again from 01:23 on the same build, with space freed, and ended at 02:46:09
with exit status 0. Sign-off 1.6d.

::

    PASS  drc          3 of 3 items passed, 1126 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 3557 s
    PASS  drc          3 of 3 items passed, 4944 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed again at both levels, with the same verdicts as
run 28. The record check compared this run with the figures that run 28
wrote to ``runs/signoff.csv``, in 17 items at each level, and passed.
