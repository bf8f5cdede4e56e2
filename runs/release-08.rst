=======================================================
release-08: the build's sign-off with the release bars
=======================================================

``signoff run signoff/pacarana_mp_lp.toml --release --out build/release08`` ran in signoff-13's clone of commit 22050a3 at ``/work/close13``, once the build's layout and sign-off were done, while the rules after the sign-offs still ran. It took 529 s and gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The release flag was set and nothing was left out. Its figures equal signoff-13's for the build: setup +103.1 ps in func, hold +13.3 ps at FF, power_mw 71.71, die 20,651 um2, and the workload's figures that bench-10 recorded (25.6 GB/s, 24.85 GB/s at 128 cycles port to port, 6 and 5 cycles of latency).
