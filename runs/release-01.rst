==============================================
release-01: sign-off with the release bars
==============================================

After signoff-03, in the same clone of the release commit cebcbcb and on the layout that it had built, ``signoff run signoff/pacarana_mp.toml --release --out build/signoff_release`` ran once, in 26 min 57 s.

Sign-off verdict::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The report marks the run as a release run, and no check was left out. The clone had no lock folder beside it, so the lock check had nothing to compare, as in signoff-03. Its figures equal those of signoff-02 and signoff-03.

The project's own item in signoff/pending, the read throughput at 128 cycles port to port (24.85 GB/s against 25.6), is not a check of the sign-off command and did not enter this verdict. It stays open, and the design is therefore not signed off in full.
