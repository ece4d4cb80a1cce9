Run 38: record check on the release build of 3.0
================================================

The second sign-off of each level ran on run 37's build without
``--record``, each with its own ``--out``, so that the record check
compares its figures with those that run 37 wrote to ``runs/signoff.csv``::

    signoff run signoff/ldec_tile.toml -j 3 --out build/signoff_record/ldec_tile
    signoff run signoff/ldec_top.toml -j 4 --out build/signoff_record/ldec_top

The tile's ran from 09:55 to about 10:24 beside run 37's top, the top's from
11:18 to 12:44 beside CI and the DRC draws of run 39::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 3731 s
    PASS  drc          3 of 3 items passed, 4911 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS again, with every recorded figure within its
tolerance of run 37's: power 26.914 and 286.57 mW, setup +38.3 and
+148.9 ps, hold +13.0 and +19.2 ps. The mutation runs leave the same
survivors as run 37. The DRC draws are run 37's own windows, so they add no
window to run 39's count.
