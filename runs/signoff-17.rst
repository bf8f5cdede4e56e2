=====================================================================
signoff-17: make signoff of release 1.11, six configurations
=====================================================================

``make signoff`` ran in a fresh clone of commit 5406126 at ``/work/close17``, beside the lock folder, with an empty build folder and home folder, at the layouts' fixed thread counts, from 20:48 UTC, in 2 h 26 min 24 s (8,784 s; signoff-16 took 4,557 s on a faster machine, on which CI also took about half as long), with exit status 0. It laid out all six configurations from their sources, ran the six sign-offs without ``--record``, so that each record check compared the run's main figures with ``runs/signoff.csv`` as signoff-16 renewed it, and then the project's own checks. Nothing else ran on the machine.

Verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults          (record 24 of 24)
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults              (record 24 of 24)
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults            (record 24 of 24)
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults     (record 24 of 24)
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults     (record 25 of 25)
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults       (record 24 of 24)

All six final DEFs equal signoff-16's byte for byte (release 1.0 d8d07eaf3a48..., 1.1 bb3af5716f27..., 1.2 e94e92859d25..., the grade 94d4f66c4d1c..., the build aafc1921534f..., the derivative 3428edb3ed11...), as they must with no RTL, constraint or layout change. The figures of the README's targets table are signoff-16's, and these runs' main figures match them (the record check); the worst setup slack in func is +122.1, +140.8, +98.0, +38.6, +139.8 and +128.8 ps and the worst hold slack +9.0, +9.1, +9.1, +10.3, +11.7 and +12.8 ps for releases 1.0, 1.1, 1.2, the grade, the build and the derivative.

Sign-off's bench in each run took release 1.11's testbench, whose core_reset run now sends memory answers in the two cycles before the synchronized reset (bench-12): bench 16 of 16 items for release 1.0 and 17 of 17 for the others.

Own checks after the sign-offs (``make -k``), status 0, with 123 lines of ``as it must`` from the bad inputs, and none of a bad input passed:

- the own checks of releases 1.1, 1.2, 1.3, 1.6 and 1.7 (four-state run, scan shift through all 16 chains, clock report, utilization and aspect, SLVT share, idle power, figures), each with its bad inputs: ``checks passed`` five times;
- the hand-off checks (Liberty views at three corners, abstract LEF, pins on tracks, SPEF) and comparisons (views against the block, delivered constraints against the own ones) of releases 1.1, 1.2, 1.3, 1.6 and 1.7: ``hand-off checks passed`` and ``hand-off comparisons passed`` five times each, with their bad inputs;
- the idle clock-gate rules of releases 1.1, 1.2, 1.3, 1.6 and 1.7 (``PASS idle_gates`` five times) and their bad inputs; release 1.0's rule ran in CI and in bench-12;
- the mutant cases, ``mutant cases: 71 cases, all caught``, the five of bench-12 among them, and their bad input;
- the abstract comparisons of releases 1.2 and 1.7, the floorplan checks of the grade, the build and the derivative, the bench checks of all six descriptions, the build's equivalence with release 1.2 through the netlists and the equivalence route of the build and the derivative, each with its bad input.

Trunk arrival spread at the regional gates, SS, TT and FF (clock report of the own checks): release 1.1 13.0, 11.2, 10.6 ps; release 1.2 13.0, 11.1, 10.5 ps; the grade 17.4, 15.1, 14.0 ps; the build 12.6, 10.6, 9.9 ps; the derivative 11.8, 9.0, 8.4 ps, each equal to signoff-16's on the same layouts; release 1.0's own checks were not run, as ``make signoff`` does not run them for release 1.0.

Not run: no run with the release bars; seeds 2 to 4 of the mutant draws were not drawn again; no ``--record`` run, since no figure was to change.
