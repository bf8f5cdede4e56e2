=================================================================
signoff-10: make signoff of release 1.5, with the new testbench
=================================================================

``make signoff`` (without ``--record``) ran in a fresh clone of commit 883e981 at ``/work/close10``, beside the lock folder, with empty build and home folders, at eight threads, in 2 h 26 min 23 s (02:51 to 05:17 UTC). It rebuilt release 1.0 from its frozen sources, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, and the 1 GHz grade and the lower-power build from synthesis, each to GDS with its views and tables, and ran the five sign-offs one after the other with release 1.5's testbench. Each record check compared its figures with runs/signoff.csv, unchanged since signoff-09 but for the grade's new figure bench_read_gbps_at_160 (bench-06). The draws of seeds 2, 3 and 4 (bench-09) ran beside it on a second clean clone of the same commit, two at a time with three threads each, so the machine was loaded above its 15 cores for the first hour.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       24 of 24 items passed (the grade: 25 of 25)

``make signoff`` ended with status 0 (``exit 0 after 8783 s``). The own checks passed on the layouts of releases 1.1 to 1.4 and refused each of their bad inputs, as in signoff-09. The idle clock-gate check refused all nine of its power-only bad inputs, each naming its gate, and the build's write-strobe gate check refused both of its own, slot 3's capture gate opening without a request among them. ``make mutant-cases`` caught all 64 cases and passed every run on the clean copies (``mutant cases: 64 cases, all caught``), and its bad input was refused. The build's equivalence with release 1.2 through the netlists ended EQUIVALENT (9,224 registers paired, 20,890 compare points), and its bad input was proved different (NOT-EQUIVALENT, exit 1).

Every layout was rebuilt the same: the final DEF of each of the five is equal byte for byte to signoff-09's, and the figures are signoff-09's, setup in func at SS +143.8, +138.6, +114.0, +30.4 and +142.5 ps for releases 1.0 to 1.4 (signoff-09 gave the build's +142.548 ps as +142.6), hold at FF +9.8, +10.0, +10.0, +10.3 and +12.4 ps, and each record check passed 24 of 24 items (the grade 25 of 25 with bench_read_gbps_at_160). The testbench's figures are new:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench runs
     - lines covered, before and after
     - branches covered, before and after
     - mutants, all and control, before and after
   * - release 1.0
     - 11
     - 99.22% to 99.69%
     - 98.35% to 99.59%
     - 27 and 19 to 28 and 19
   * - release 1.1
     - 12
     - 99.24% to 99.69%
     - 98.41% to 99.60%
     - 27 and 19 to 28 and 19
   * - release 1.2
     - 12
     - 99.24% to 99.70%
     - 98.41% to 99.60%
     - 27 and 19 to 28 and 19
   * - release 1.3
     - 12
     - 99.24% to 99.70%
     - 98.41% to 99.60%
     - 26 and 19 to 28 and 19
   * - release 1.4
     - 12
     - 99.24% to 99.70%
     - 98.39% to 99.60%
     - 27 and 19 to 28 and 19

The "before" figures are signoff-09's. The workload's figures are unchanged at 800 MHz (25.6 GB/s at an occupancy of 128 cycles, 24.85 GB/s at 128 cycles port to port, 6 and 5 cycles of latency), and the grade's second workload run gave 25.09 GB/s with the memory at 160 cycles. Every run passed on the synthesized and the final netlist from the four starts (gatesim), the test-mode part of core_reset included.

The project's own items in signoff/pending, the read throughput at 128 cycles port to port, the grade's throughput at 160 ns and the build's latest clock sink with the derate, are not checks of the sign-off command. They stay open, and the design is therefore not signed off in full.
