=====================================================================
signoff-07: make signoff of release 1.3 from a clean clone
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a50bab2 at ``/work/release13``, beside the lock folder, with an empty build folder and an empty home folder, at eight threads, in 2 h 0 min (15:06 to 17:06 UTC). It built the 1 GHz grade from synthesis to GDS with its views and tables in the background, while it rebuilt release 1.0, made release 1.1's ECO and release 1.2's metal-only change and ran their three whole sign-offs in turn. The grade's whole sign-off followed release 1.2's, beside the project's own checks, the idle clock-gate check, the read-back and comparison of the views and the closing paths on the layouts of releases 1.1, 1.2 and 1.3, each with its bad inputs.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pacarana_mp_metal: 30 passed; not applicable: antenna, levels, faults, record

    pacarana_mp_1ghz (release 1.3)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 1092 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  exceptions   3 of 3 items passed, 1811 s
    PASS  clocks       13 of 13 items passed, 1812 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacarana_mp_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of releases 1.0, 1.1 and 1.2 equal those of signoff-05, and their rows of runs/signoff.csv were written again unchanged. The grade's figures equal those of ghz-01, run 3, in all 113 figures but the simulator's run time. Its committed clock, pin and spare tables and the pin places that its flow keeps equalled those built in the run (rebuilt, 4 of 4).

``make signoff`` ended with status 2, after all four sign-offs had passed, because two of the rules that follow them failed. Neither touches a layout or a sign-off:

- ``metal-closing-paths`` stopped in its shift session at SS. The closing paths had gained the paths of the review's list (G1), which name core_clk and hclk, and in shift only scan_clk exists (``[ERROR STA-0511] find_timing_paths has nothing to report on``). The grade's closing paths, which time shift for hold alone, passed.
- ``ghz-flow-check`` and ``ghz-flow-check-bad`` found no placed DEF of the grade. That file is written by the placement target's report, and make signoff built the grade with ``ghz-final`` alone.

Commit 4b38379 mended both: the G1 paths are reported in func only, and make signoff runs ``ghz-place`` ahead of ``ghz-final``. In the same clone, updated to 8a9113e (4b38379 and this run's figures), ``make metal-closing-paths`` then passed, and ``make ghz-place ghz-flow-check ghz-flow-check-bad`` found every stage unchanged, wrote the placed DEF, passed the floorplan check (utilization 50.4% placed, 16 chains, 43 spare flops apart, 903 pins in release 1.2's order) and refused both bad inputs, the flipped counter macro and two west pins that trade places.

The other rules passed on the grade's layout: the own checks (scan shift through all 16 chains, 576 or 577 flops each, 43 spare flops counted apart; four-state reset; clock report; utilization and aspect; SLVT; idle power; figures), each refusing its bad input; the idle clock-gate check over 14 runs at 1.0 ns (5,453 idle cycles); the read-back of the views; and the comparison of the delivered constraints with the project's own, within 0.01 ps at every mode and corner.

Release 1.3's figures
=====================

.. list-table::
   :header-rows: 1

   * - item
     - signoff-05 (release 1.2, 800 MHz)
     - signoff-07 (release 1.3, 1 GHz)
   * - setup at SS, func / shift
     - +114.0 ps / +4,530 ps
     - +30.4 ps / +4,492 ps
   * - hold at SS / FF, both modes
     - +36.6 ps / +10.0 ps
     - +43.5 ps / +10.3 ps
   * - core_clk insertion at SS, TT, FF
     - 317.4, 245.0, 208.5 ps
     - 305.2, 238.1, 203.4 ps
   * - skew at SS, TT, FF
     - 25.2, 17.7, 16.4 ps
     - 26.8, 22.5, 22.6 ps
   * - trunk spread at SS, TT, FF
     - 14.5, 11.3, 10.0 ps
     - 14.8, 12.8, 12.1 ps
   * - clock slew, sign-off at TT
     - 45.2 ps
     - 48.6 ps
   * - idle standard-cell power
     - 6.5% (1.27 of 19.4 mW)
     - 6.6% (1.58 of 24.0 mW)
   * - power, sign-off's workload run
     - 76.4 mW
     - 94.5 mW
   * - static IR drop
     - 0.72% (5.0 mV), 2.5 mW a macro
     - 1.02% (7.1 mV), 3.125 mW a macro
   * - placed cells, utilization
     - 51,062, 53.7%
     - 51,550, 53.0%
   * - die
     - 21,676 um2
     - 22,015 um2 (goal at most 23,800)
   * - SLVT share
     - 1.9%
     - 1.4%
   * - wire length
     - 410,578 um
     - 402,437 um
   * - bench at 1.25 ns and 1.0 ns, memory of 128 cycles
     - 25.6 GB/s, 24.85 GB/s at 128 cycles port to port
     - 32 GB/s, 31.06 GB/s at 128 cycles port to port
   * - mutants, all / control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The grade's setup slack is 3.0% of its period, on a count increment (``u_regs.increment[5][0]`` to ``u_regs.count[5][30]``), beside the lookups from ``lkp_slice_valid`` at +30.6 ps. Its closing paths and the paths of the review's list are in ghz-01.

The grade's mutant run left one survivor more than release 1.2's on the same RTL: mutant 19 (``pmp_tracker.sv`` line 195, ``take_cancel | line_lost`` inverted in the no-data answer of a tracker entry), which the bench kills at 1.25 ns and not at 1.0 ns. At 1.25 ns one run alone caught it in each release, lookup_sweep in release 1.0 and count_aliases in releases 1.1 and 1.2 (``mutants/mutants.csv`` of each sign-off). The AHB accesses of these runs keep their 5 ns hclk, so at 1.0 ns they meet other core cycles, and no run then takes tracker entry 52 through the cancelled or lost answer that shows the fault. This is reasoned from the draw's table and was not traced in simulation. The testbench is locked for this release, so it stands in signoff/pending as an open item of the grade's bench.

A clean clone of fc18473, whose rules are those of a50bab2, ran ``.ci/run`` green in 19 min 32 s beside the grade's sign-off runs.
