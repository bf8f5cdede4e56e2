=====================================================================
signoff-08: make signoff of release 1.3 again, with the mended rules
=====================================================================

signoff-07 ended with status 2 on two rules that follow the sign-offs, which 4b38379 mended. To run every rule once from a clean clone, ``make signoff`` (without ``--record``) ran in a fresh clone of commit 8a9113e at ``/work/release13b``, beside the lock folder, with empty build and home folders, at eight threads, in 2 h 0 min (17:14 to 19:15 UTC). release-04 ran beside it in signoff-07's clone for its first 38 minutes. Each sign-off run's record check compared its figures with those that signoff-07 wrote to runs/signoff.csv.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

    each: PASS  record       24 of 24 items passed

``make signoff`` ended with status 0. Every rule that follows the sign-offs passed, the two of signoff-07 among them: release 1.2's closing paths (training loop +277.6 ps), and the grade's floorplan check (903 pins in release 1.2's order) refusing the flipped macro and the two swapped pins. The own checks, the idle clock-gate check and the read-back and comparison of the views passed on the layouts of releases 1.1, 1.2 and 1.3 and refused their bad inputs, and release 1.2's abstract equalled release 1.1's in all 7,314 statements. The figures of all four configurations equal signoff-07's.

