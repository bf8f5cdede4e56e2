==========================================================================
release-07: the lower-power build's second layout with the release bars
==========================================================================

In signoff-12's clone of commit bbc511b at ``/work/close12``, after ``make signoff`` had ended, ``signoff run signoff/pacarana_mp_lp.toml --release --out build/signoff_lp_release`` ran once on the layout that signoff-12 built, in 9 min 13 s (20:13 to 20:22 UTC, exit 0 after 553 s), with nothing else on the machine.

Sign-off verdict, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  crossings    5 of 5 items passed, 77 s
    PASS  macros       11 of 11 items passed, 82 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  bench        17 of 17 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 365 s
    PASS  drc          3 of 3 items passed, 369 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  power        5 of 5 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 426 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  constrained  19 of 19 items passed, 549 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  clocks       13 of 13 items passed, 549 s
    PASS  sdc          22 of 22 items passed, 550 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared all 24 recorded figures with runs/signoff.csv, whose rows for the build lp-02 wrote with ``--record``, and found them equal: setup +103.1 ps in func at SS, hold +13.3 ps at FF, power_mw 71.69, a die of 20,651 um2, 32,092 cells from synthesis and 345,622 um of wire among them. The release bars left nothing open. The DRC deck judged 44 of the die's 220 windows, the configured draw, and the SRAM views are typical only.
