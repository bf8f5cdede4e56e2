==================================================================
release-05: the lower-power build's sign-off with the release bars
==================================================================

On commit 26575ad, in the working checkout and on the build's layout of lp-01's run 13, whose figures that commit recorded in runs/signoff.csv, ``signoff run signoff/pacarana_mp_lp.toml --release --out build/signoff_lp_release`` ran once, in 37 min 27 s (22:13 to 22:50 UTC). Release 1.2's pin places, which one rebuilt item compares, were built first in that checkout (``make metal-tables pin-places``). The closing ``make signoff`` of a clean clone of the same commit (signoff-09) and a clean clone running ``.ci/run`` ran beside it on the same machine.

Sign-off verdict::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 501 s
    PASS  bench        17 of 17 items passed, 618 s
    PASS  rtl          6 of 6 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 1383 s
    PASS  power        5 of 5 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1490 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  clocks       13 of 13 items passed, 2240 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run, and no check was left out (its list of checks not run is empty). The goals are power_mw 71.42 against at most 73.0 and a die of 20,651 um2 against at most 21,000, beside the workload's rate, throughput and two latencies. The figures equal those that lp-01's run 13 recorded: setup +142.6 ps in func at SS, hold +12.4 ps at FF in both modes.

This run was made in the working checkout, not in a clean clone, so that it could run beside the closing ``make signoff``; its layout is the one whose figures the commit holds, and signoff-09's record check compares the clean clone's rebuilt layout with the same figures.

The project's own items in signoff/pending for this build, the latest clock sink with the derate (350.8 ps against 350) and the equivalence with release 1.2's RTL that the checker could not prove, are not checks of the sign-off command and did not enter this verdict. They stay open, and the design is therefore not signed off in full.
