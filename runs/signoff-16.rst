=====================================================================
signoff-16: make signoff of release 1.10, six configurations
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 2454843 at ``/work/close16``, beside the lock folder, with an empty build folder, at the layouts' fixed thread counts, from 21:44 UTC, in 1 h 15 min 57 s (4,557 s), with exit status 0. It laid out all six configurations from their sources with release 1.10's mends, ran the six sign-offs with ``--record``, so that each record check wrote its figures to ``runs/signoff.csv`` instead of comparing them, and then the project's own checks. Release 1.0's own checks (``make checks``) ran beside it in the working checkout for its first 10 minutes.

Verdicts::

    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

All six final DEFs equal those of the working checkout byte for byte (release 1.0 d8d07eaf..., equal to signoff-15's, 1.1 bb3af571..., 1.2 e94e9285..., the grade 94d4f66c..., the build aafc1921..., the derivative 3428edb3...). Release 1.0's layout is therefore the one that release 1.9 signed off, and its own checks in the working checkout stand for this layout: insertion 306.4 ps at SS, 321.7 ps with the derate, skew 27.9 ps, trunk spread 13.0, 11.1 and 10.6 ps, idle power 6.8%, SLVT 1.2%, checks passed.

Own checks after the sign-offs (``make -k``), status 0, with 123 lines of ``as it must`` from the bad inputs and none of a bad input passed:

- the own checks of releases 1.1, 1.2, 1.3, 1.6 and 1.7 (four-state run, scan shift through all 16 chains, clock report, utilization and aspect, SLVT share, idle power, figures), each with its bad inputs: ``checks passed`` five times;
- the hand-off checks (Liberty views at three corners, abstract LEF, pins on tracks, SPEF) and comparisons (views against the block, delivered constraints against the own ones) of releases 1.1, 1.2, 1.3, 1.6 and 1.7: ``hand-off checks passed`` and ``hand-off comparisons passed`` five times each, with their bad inputs, the new one among them;
- the idle clock-gate rules of all six, the abstract comparisons of releases 1.2 and 1.7, the floorplan checks of the grade, the build and the derivative, the mutant cases, the bench checks of all six descriptions, the build's equivalence with release 1.2 through the netlists and the equivalence route of the build and the derivative, each with its bad input.

Trunk arrival spread at the regional gates, SS, TT and FF (clock report of the own checks):

.. list-table::
   :header-rows: 1

   * - configuration
     - spread
     - signoff-15
   * - ``pacarana_mp``
     - 13.0, 11.1, 10.6 ps (working checkout, same layout)
     - 13.0, 11.1, 10.6 ps
   * - ``pacarana_mp_eco``
     - 13.0, 11.2, 10.6 ps
     - 13.0, 11.2, 10.6 ps
   * - ``pacarana_mp_metal``
     - 13.0, 11.1, 10.5 ps
     - 13.0, 11.1, 10.5 ps
   * - ``pacarana_mp_1ghz``
     - 17.4, 15.1, 14.0 ps
     - 13.0, 10.9, 10.3 ps
   * - ``pacarana_mp_lp``
     - 12.6, 10.6, 9.9 ps
     - 23.1, 19.1, 17.8 ps
   * - ``pacarana_mp_tall``
     - 11.8, 9.0, 8.4 ps
     - 37.6, 32.3, 31.0 ps

Hand-off views (release 1.1 at SS, from ``build/eco/handoff_check``): hresetn's latest check is its bounded path to hreadyout, 0.4 ps apart between the view and the block; core_rst_n 250.2 ps, scan_in 134.9 to 226.6 ps and scan_out -355.8 to -331.9 ps apart, the bounds that a view cannot carry. The delivered constraints agree with the own ones within 0.02 ps at every port check, in both modes, at every corner and in every configuration checked.

Release 1.2's slew: sign-off's electrical group passed 13 of 13 items. Its worst slew in func at SS is 0.2744 ns at eco_cell_133/A1 (0.320 allowed, 45.6 ps of slack), on _08542_, the start net of 55 pins that the metal-only change taps (route-08 gives 281.4 ps for that net on the flow's extraction). The figures of the README's targets table are this run's, release 1.0's own figures from the working checkout.

Record check
============

With the record renewed, the six sign-offs ran again in the same clone without ``--record``, each into a folder of its own (``build/plain_*``), two at a time, so that the record check compared each run's main figures with ``runs/signoff.csv``::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults          (record 24 of 24, 1,039 s)
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults              (record 24 of 24, 1,050 s)
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults            (record 24 of 24, 985 s)
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults     (record 25 of 25, 927 s)
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults       (record 24 of 24, 749 s)
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults     (record 24 of 24, 922 s)

A first attempt ran three of them at once; the kernel killed all three (exit 137) when they took the machine's 47 GB, and their partial folders were removed and the runs made again two at a time.


CI: a clean clone of 0ab642b, the last commit before these records, ran ``.ci/run`` with an empty home folder in 533 s with the machine otherwise idle, all six lanes passing (``lane ci-tall: 345 s, failed: none``).

Not run: no run with the release bars; seeds 2 to 4 of the mutant draws were not drawn again.
