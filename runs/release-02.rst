==============================================================
release-02: release 1.1's sign-off with the release bars
==============================================================

After signoff-04, in the same clone of commit 0ad9e58 and on the ECO's layout that it had built, ``signoff run signoff/pacarana_mp_eco.toml --release --out build/signoff_release`` ran once, in 23 min 38 s. The clone's runs/signoff.csv held the figures that signoff-04 had just recorded.

Sign-off verdict::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 377 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run, and no check was left out. Its figures equal those of signoff-04.

Release 1.1 is tagged v1.1 on the commit that adds these records and the recorded figures of runs/signoff.csv to 0ad9e58. The sources, scripts and configurations are those of 0ad9e58, so a ``make signoff`` from the tag rebuilds the same layouts and its record check compares them with the figures recorded here.

The project's own item in signoff/pending, the read throughput at 128 cycles port to port (24.85 GB/s against 25.6), is not a check of the sign-off command and did not enter this verdict. It stays open, and the design is therefore not signed off in full.
