====================================================================
signoff-15: make signoff of release 1.9, six configurations
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit e648590 at ``/work/close15``, beside the lock folder, with empty build and home folders, at eight threads, from 16:42 UTC, in 2 h 4 min 4 s (7,444 s), with exit status 2. Release 1.0's own checks (``make checks``) ran beside it in the working checkout for its first 15 minutes. It laid out all six configurations from their sources with release 1.9's mend, ran the six sign-offs with ``--record``, so that each record check wrote its figures to ``runs/signoff.csv`` instead of comparing them, and then the project's own checks.

Verdicts::

    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL pacarana_mp_metal (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.2's failure, in both modes at SS::

    FAIL  electrical   11 of 13 items passed, 264 s
            fail slew/func/SS: 19 pins over; worst spare_0_2_bufx2_2/A 0.327 ns (at most 0.32), eco_cell_271/A2 0.3266 ns (at most 0.32)

All 19 pins lie on one net of the ECO, ``eco_net_47``, which the ECO's own sign-off passes. The metal-only change taps that net through the spare buffer ``spare_0_2_bufx2_2`` (``build/metal/patch/assign.txt``), and the buffer's input and its wire take the net 7 ps over the limit. A metal-only change cannot resize the ECO's driver (``eco_cell_47``), and the ECO's routed slew repair of signoff-14's fix keeps only a 5% margin. The miss stands in ``signoff/pending`` (``pacarana_mp_metal:electrical``). Two mends are open for the next release: a wider margin in the ECO's routed slew repair, so that its nets leave room for later metal-only loads, or a tap that the metal-only change takes from a spare next to the net's driver. Neither was tried, since either needs a new closing run.

Release 1.0's and release 1.1's final DEFs equal those that the working checkout built for route-07 and after signoff-14's fix byte for byte, so release 1.0's own checks there stand for this layout.

Own checks after the sign-offs (``make -k``), with 118 lines of ``as it must`` from the bad inputs:

- passed: the own checks of releases 1.1, 1.2, 1.3 and 1.7 (four-state run, scan shift through all 16 chains, clock report, utilization and aspect, SLVT share, idle power, figures) with their bad inputs, the idle clock-gate rules of all six with ahb_reset_ready and stray_answer, the abstract comparisons of releases 1.2 and 1.7, the floorplan checks of the grade, the build and the derivative with their bad inputs, the mutant cases, the bench checks of all six descriptions, the build's equivalence with release 1.2 through the netlists and the equivalence route of the build and the derivative with their bad inputs;
- failed: ``tall-checks``, whose clock report finds the trunk arrivals at the derivative's regional gates spread 37.6 ps at SS, 32.3 ps at TT and 31.0 ps at FF against 30 (release 1.6: 12.2 ps), and ``handoff-check`` and ``handoff-compare`` of releases 1.1, 1.2, 1.3, 1.6 and 1.7. The Liberty check reads "hresetn has no setup against hclk (the timer found setup on none)" at every corner, and the comparison finds the delivered functional constraints differing from the block's own at some port checks at every corner, by up to 214 ps in the derivative. Both began with release 1.9's path from hresetn through its gate to hreadyout. Neither was traced in this release.

The misses stand in ``signoff/pending`` (``pacarana_mp_metal:electrical``, ``trunk_arrivals_tall``, ``handoff``). Release 1.0's own checks, which ``make signoff`` does not run, passed in the working checkout on the same layout (insertion 306.4 ps at SS, 321.7 ps with the derate, skew 27.9 ps, spread 13.0 ps, idle power 6.8%, SLVT 1.2%). All six final DEFs equal those of the working checkout byte for byte (release 1.0 d8d07eaf..., 1.1 5cb9ccd7..., 1.2 c426f50f..., the grade 571bad91..., the build 05d1e514..., the derivative aa04e0df...).

No run with the release bars was made for release 1.9, and seeds 2 to 4 of the mutant draws were not run again. The figures of the README's targets table are this run's.
