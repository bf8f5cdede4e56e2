==============================================================
release-04: the 1 GHz grade's sign-off with the release bars
==============================================================

After signoff-07, in the same clone updated to commit 8a9113e (the two mended rules of 4b38379 and signoff-07's recorded figures) and on the grade's layout that signoff-07 had built, ``signoff run signoff/pacarana_mp_1ghz.toml --release --out build/signoff_release_ghz`` ran once, in 37 min 38 s (17:14 to 17:52 UTC). A clean clone of 8a9113e was running ``make signoff`` beside it on the same machine (signoff-08).

Sign-off verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  rtl          6 of 6 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1545 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  clocks       13 of 13 items passed, 2250 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run, and no check was left out (its list of checks not run is empty). Its figures equal those of signoff-07: setup +30.4 ps in func at SS, hold +10.3 ps at FF in both modes, die 22,015 um2 against the goal of 23,800.

Release 1.3 is tagged v1.3 on the commit that adds these records to 8a9113e. Its sources, scripts and configurations are those of a50bab2 with the two rules of 4b38379, so a ``make signoff`` from the tag rebuilds the same layouts, and its record checks compare them with the figures that signoff-07 recorded.

The project's own items in signoff/pending, the read throughput of both grades and the grade's surviving mutant, are not checks of the sign-off command and did not enter this verdict. They stay open, and the design is therefore not signed off in full.
