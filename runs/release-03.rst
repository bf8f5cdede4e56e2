==============================================================
release-03: release 1.2's sign-off with the release bars
==============================================================

After signoff-06, in the same clone of commit 269a9f4 on the new machine and on release 1.2's layout that it had rebuilt, ``signoff run signoff/pacarana_mp_metal.toml --release --out build/signoff_release`` ran once, in 28 min 28 s (12:25 to 12:54 UTC). The clone's runs/signoff.csv held the figures that signoff-05 had recorded from a clean clone of bffa3a5 (see signoff-06 for why the run was made there).

Sign-off verdict::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 483 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  rtl          6 of 6 items passed, 814 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run, and no check was left out (its list of checks not run is empty). Its figures equal those of signoff-05 and signoff-06: setup +114.0 ps in func at SS, hold +10.0 ps at FF, 0 cells added, removed, resized or moved, the die and core of release 1.1.

Release 1.2 is tagged v1.2 on the commit that adds these records to 269a9f4. The sources, scripts and configurations are those of bffa3a5, so a ``make signoff`` from the tag rebuilds the same layouts and its record checks compare them with the figures recorded by signoff-05, as signoff-06 did.

The project's own item in signoff/pending, the read throughput at 128 cycles port to port (24.85 GB/s against 25.6), is not a check of the sign-off command and did not enter this verdict. It stays open, and the design is therefore not signed off in full.
