=============================================================================
release-06: the derivative for a turned slot's sign-off with the release bars
=============================================================================

On commit d498aec, in the working checkout, the derivative was built from an empty build folder (``make tall-place tall-final tall-tables``, 398 s, which ran the build's copy and synthesis first), and ``make tall-signoff-run SIGNOFF_ARGS=--release`` (``signoff run signoff/pacarana_mp_tall.toml --out build/signoff_tall --release``) then ran once, in 32 min (13:00 to 13:32 UTC, exit 0 after 1,919 s). The closing ``make signoff`` of a clean clone of the same commit (signoff-11) ran beside it on the same machine, so the machine was loaded above its 15 cores for the whole run.

Sign-off verdict, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  macros       11 of 11 items passed, 142 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  crossings    5 of 5 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  bench        17 of 17 items passed, 388 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 544 s
    PASS  parasitics   3 of 3 items passed, 546 s
    PASS  corners      11 of 11 items passed, 548 s
    PASS  slack        36 of 36 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  rtl          6 of 6 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1232 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  power        5 of 5 items passed, 1241 s
    PASS  routing      6 of 6 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  clocks       13 of 13 items passed, 1911 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    PASS  constrained  19 of 19 items passed, 1911 s
    PASS  sdc          22 of 22 items passed, 1913 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run, and no check was left out (its list of checks not run is empty). The goals are power_mw 71.16 against at most 73.0 and a die of 20,645 um2 against at most 21,000, beside the workload's rate, throughput and two latencies. The record check compared the figures with those that tall-01's run 6 wrote to runs/signoff.csv (commit 99b3ed8) and found all 24 equal: setup +127.6 ps in func at SS, hold +10.9 ps at FF in shift. The other figures of the report: hold in func +43.7 ps at SS, +24.9 ps at TT and +11.8 ps at FF (shift the same at SS and TT), clock slew 49.8 ps at TT, 40,765 placed cells of which 32,092 come from synthesis, 0 DRC markers judged on 44 of the die's 220 windows (30,147 markers in the 13 rules that stock blocks break too, which the command does not judge), line coverage 99.70% and branch coverage 99.60%, and mutants 28 of 30 and 19 of 20 caught.

This run was made in the working checkout, not in a clean clone, so that it could run beside the closing ``make signoff``; its layout was built by the same rules from the same commit, and signoff-11's record check compares the clean clone's rebuilt layout with the same figures.

The project's own items in signoff/pending are not checks of the sign-off command and did not enter this verdict.
