====
Runs
====

Each run is named by its stage and number, and the figures in the other documents name these runs. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Hold is the worst hold slack at SS and FF. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bench-01
     - b04b90d
     - testbench on the RTL, eleven runs, mutants and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1 request a cycle, 25.6 GB/s, 6 cycles request to command, 5 cycles return to response
     - `bench-01 <bench-01.rst>`_
   * - bench-02
     - b786b27
     - testbench on the RTL, mutants and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - figures as bench-01; mutants 27 of 30 and 19 of 20
     - `bench-02 <bench-02.rst>`_
   * - synth-01
     - 0a1af77
     - synthesis, TRACKER_ENTRIES 48, 56 and 64
     - +31, estimate
     - 0
     - \-
     - \-
     - \-
     - 40,310 cells at 64, 5,756 um2 of cells and 3,348 um2 of macros
     - `synth-01 <synth-01.rst>`_
   * - place-01
     - f06d681
     - global and detailed placement, scan stitched
     - +178.2, ideal clocks
     - 0
     - \-
     - \-
     - \-
     - 44,174 cells, 52.6% utilization, core 187.4 x 104.2 um
     - `place-01 <place-01.rst>`_
   * - route-01
     - f28f266 and its working tree
     - GDS, whole sign-off run
     - +128 (func)
     - 0
     - -52.5 (shift, SS)
     - 0
     - 0
     - 51,646 cells, 56.1% utilization
     - `route-01 <route-01.rst>`_
   * - route-02
     - 2e2b5fa
     - GDS; slack, clocks, electrical, sdc, constrained and exceptions of sign-off
     - +97.4 (func)
     - 0
     - +12.1 (FF)
     - 32 edges
     - 6
     - 50,244 cells, 55.5% utilization
     - `route-02 <route-02.rst>`_
   * - route-03
     - 87fcd81
     - GDS, whole sign-off run (SIGNOFF PASS), own checks
     - +108.8 (func)
     - 0
     - +11.1 (FF)
     - 3 edges, free tracks
     - 0
     - 49,721 cells, 52.7% utilization
     - `route-03 <route-03.rst>`_
   * - signoff-01
     - 22a36f8
     - make signoff from a clean clone: GDS, whole sign-off run (SIGNOFF PASS), own checks
     - +108.8 (func)
     - 0
     - +11.1 (FF)
     - 3 edges, free tracks
     - 0
     - 49,721 cells, 52.7% utilization
     - `signoff-01 <signoff-01.rst>`_
   * - bench-03
     - 8bdce19
     - testbench on the RTL with the idle clock-gate check, coverage in CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 27 of 30 and 19 of 20 in sign-off, and both clock-gate survivors fail the idle check
     - `bench-03 <bench-03.rst>`_
   * - route-04
     - the trunk and outline parts of 7159f32
     - GDS, own clock check
     - \-
     - \-
     - \-
     - \-
     - 0
     - core 191.5 x 106.4 um, insertion 331.1 ps at SS
     - `route-04 <route-04.rst>`_
   * - route-05
     - 7159f32
     - GDS, whole sign-off run (all passed but the record)
     - +143.8 (func)
     - 0
     - +8.0 (FF)
     - 9 edges, free tracks
     - 0
     - 49,260 cells, 52.9% utilization, insertion 317.0 ps at SS
     - `route-05 <route-05.rst>`_
   * - route-06
     - bba8478
     - GDS, then the slack, sdc, constrained and exceptions checks of sign-off
     - +143.8 (func)
     - 0
     - +9.8 (FF)
     - 9 edges, free tracks
     - 0
     - 49,270 cells, 52.9% utilization
     - `route-06 <route-06.rst>`_
   * - signoff-02
     - 7d29ebe
     - make signoff with --record: GDS, whole sign-off run (SIGNOFF PASS), own checks, views, closing paths
     - +143.8 (func)
     - 0
     - +9.8 (FF)
     - 9 edges, free tracks
     - 0
     - 49,270 cells, 52.9% utilization, die 21,676 um2
     - `signoff-02 <signoff-02.rst>`_
   * - signoff-03
     - cebcbcb (release 1.0)
     - make signoff from a clean clone: GDS, whole sign-off run (SIGNOFF PASS), own checks, views, closing paths
     - +143.8 (func)
     - 0
     - +9.8 (FF)
     - 9 edges, free tracks
     - 0
     - figures equal to signoff-02
     - `signoff-03 <signoff-03.rst>`_
   * - release-01
     - cebcbcb (release 1.0)
     - whole sign-off run with the release bars (SIGNOFF PASS) on signoff-03's layout
     - +143.8 (func)
     - 0
     - +9.8 (FF)
     - \-
     - 0
     - figures equal to signoff-02
     - `release-01 <release-01.rst>`_
   * - bench-04
     - a6a869a to e6e2940
     - release 1.1's testbench on the patched RTL, twelve runs, coverage and mutants; the two count runs fail on the 1.0 RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - 99.2% of lines, 98.4% of branches, mutants 27 of 30 and 19 of 20
     - `bench-04 <bench-04.rst>`_
   * - eco-01
     - f43e8a3 to e611a19
     - ECO on release 1.0's layout, five runs to GDS; whole sign-off of the last (SIGNOFF FAIL on record alone, before its rows existed)
     - +138.6 (func)
     - 0
     - +10.0 (FF)
     - 243 edges, free tracks
     - 0
     - 51,062 cells, 53.7% utilization, die 21,676 um2; 2,803 cells added, 1,011 removed, 0 moved
     - `eco-01 <eco-01.rst>`_
   * - signoff-04
     - 0ad9e58, clean clone
     - make signoff with --record: release 1.0 and its sign-off (SIGNOFF PASS), the ECO and release 1.1's sign-off (SIGNOFF PASS), own checks, views, closing paths
     - +138.6 (func)
     - 0
     - +10.0 (FF)
     - 243 edges, free tracks
     - 0
     - figures equal to eco-01
     - `signoff-04 <signoff-04.rst>`_
   * - release-02
     - 0ad9e58, clean clone
     - release 1.1's whole sign-off run with the release bars (SIGNOFF PASS) on signoff-04's layout
     - +138.6 (func)
     - 0
     - +10.0 (FF)
     - \-
     - 0
     - figures equal to signoff-04
     - `release-02 <release-02.rst>`_
   * - bench-05
     - 97bbd3c to 1c4d7bd
     - release 1.2's testbench on the 1.2 RTL, twelve runs with train_hold after buffer_full, coverage and mutants; train_hold fails on release 1.1's RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - 99.2% of lines, 98.4% of branches, mutants 27 of 30 and 19 of 20
     - `bench-05 <bench-05.rst>`_
   * - metal-01
     - 40ed0e9 to 0d3f08e
     - metal-only change on release 1.1's layout, six runs to GDS; whole sign-off of the last (SIGNOFF FAIL on record alone, before its row existed)
     - +114.0 (func)
     - 0
     - +10.0 (FF)
     - none new (incremental route)
     - 0
     - 51,062 cells, 0 added, removed, resized or moved; 53 spares taken
     - `metal-01 <metal-01.rst>`_
   * - signoff-05
     - bffa3a5, clean clone
     - make signoff with --record: releases 1.0, 1.1 and 1.2 rebuilt and judged, own checks on the layouts of 1.1 and 1.2, views, closing paths
     - +114.0 (func)
     - 0
     - +10.0 (FF)
     - none new (incremental route)
     - 0
     - figures equal to metal-01
     - `signoff-05 <signoff-05.rst>`_
   * - signoff-06
     - 269a9f4, clean clone, new machine
     - make signoff again: releases 1.0, 1.1 and 1.2 rebuilt and judged, record checks against signoff-05, own checks, views, closing paths
     - +114.0 (func)
     - 0
     - +10.0 (FF)
     - none new (incremental route)
     - 0
     - figures equal to signoff-05
     - `signoff-06 <signoff-06.rst>`_
   * - release-03
     - 269a9f4, clean clone, new machine
     - release 1.2's whole sign-off run with the release bars on signoff-06's layout
     - +114.0 (func)
     - 0
     - +10.0 (FF)
     - \-
     - 0
     - figures equal to signoff-05
     - `release-03 <release-03.rst>`_
   * - ghz-01
     - 99a312e to fc18473, working checkout
     - the 1 GHz grade: synthesis at 1.0 ns, placement with the work list of review G1, three layouts to GDS, judged by sign-off (whole for runs 1 and 3), run 3 kept
     - +30.4 (func)
     - 0
     - +10.3 (FF)
     - 173 tracks at global route, 0 markers after detailed routing
     - 0
     - 51,550 placed cells, die 22,015 um2, utilization 53.0%
     - `ghz-01 <ghz-01.rst>`_
   * - signoff-07
     - a50bab2, clean clone
     - make signoff: releases 1.0, 1.1 and 1.2 rebuilt and judged, the 1 GHz grade built and judged, own checks, views, closing paths; status 2 from two rules after the sign-offs, mended in 4b38379 and run again
     - +30.4 (func, grade)
     - 0
     - +10.3 (FF, grade)
     - 173 tracks at global route, 0 markers after detailed routing
     - 0
     - the grade's figures equal ghz-01, run 3; releases 1.0 to 1.2 equal signoff-05
     - `signoff-07 <signoff-07.rst>`_
   * - signoff-08
     - 8a9113e, clean clone
     - make signoff again with the mended rules: four configurations rebuilt and judged, record checks against signoff-07, every own check and rule passed, status 0
     - +30.4 (func, grade)
     - 0
     - +10.3 (FF, grade)
     - 173 tracks at global route, 0 markers after detailed routing
     - 0
     - figures equal to signoff-07
     - `signoff-08 <signoff-08.rst>`_
   * - release-04
     - 8a9113e, signoff-07's clone
     - the grade's whole sign-off run with the release bars on signoff-07's layout
     - +30.4 (func)
     - 0
     - +10.3 (FF)
     - \-
     - 0
     - figures equal to signoff-07
     - `release-04 <release-04.rst>`_
   * - power-01
     - e2ed6f6 with the trunk script being changed, working checkout
     - release 1.2 rebuilt to GDS, sign-off's power check alone on its workload run, the instances' power summed by unit
     - \-
     - \-
     - \-
     - \-
     - \-
     - power_mw 76.4, standard cells 17.0 mW over the run, the 5,216 single-strobe flops 4.22 mW
     - `power-01 <power-01.rst>`_
   * - lp-01
     - 64b3804 to fbc370e, working checkout
     - the lower-power build: synthesis at 1.25 ns, thirteen layouts to GDS and six clock-tree trials, judged by sign-off (whole for runs 5 and 13), run 13 kept
     - +142.6 (func)
     - 0
     - +12.4 (FF)
     - 53 tracks at global route, 0 markers after detailed routing
     - 0
     - 41,425 placed cells, die 20,651 um2, utilization 53.3%, power_mw 71.4
     - `lp-01 <lp-01.rst>`_
   * - signoff-09
     - 26575ad, clean clone
     - make signoff: releases 1.0 to 1.3 rebuilt and judged, the lower-power build built and judged, own checks, views, closing paths; record checks against runs/signoff.csv, status 0
     - +142.6 (func, build)
     - 0
     - +12.4 (FF, build)
     - 53 tracks at global route, 0 markers after detailed routing
     - 0
     - the build's figures equal lp-01, run 13; releases 1.0 to 1.3 equal signoff-07
     - `signoff-09 <signoff-09.rst>`_
   * - release-05
     - 26575ad, working checkout
     - the build's whole sign-off run with the release bars on lp-01's run 13
     - +142.6 (func)
     - 0
     - +12.4 (FF)
     - \-
     - 0
     - figures equal to lp-01, run 13
     - `release-05 <release-05.rst>`_
   * - equiv-01
     - a391e0e, clean clone
     - equivalence of the lower-power build with release 1.2: the direct attempt INCONCLUSIVE, each netlist against its own RTL and the two netlists register by register EQUIVALENT, the bad input NOT-EQUIVALENT
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,224 registers paired, 20,890 compare points, 7.5 s
     - `equiv-01 <equiv-01.rst>`_
   * - bench-06
     - c11b9d6, working checkout
     - the 1 GHz grade's workload with the bench's memory at 160 cycles, by sign-off's bench and record checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25.09 GB/s at 160 cycles (160 ns), 31.06 GB/s at 128 cycles
     - `bench-06 <bench-06.rst>`_
   * - bench-07
     - ad29438 to 087f0bb, working checkout
     - AHB bursts in the errors, ahb_reset and core_reset runs; bench of releases 1.0 to 1.4 and coverage of release 1.0 by sign-off, the bridge's SEQ decode inverted as a mutant case in all five
     - \-
     - \-
     - \-
     - \-
     - \-
     - 99.7% of lines, 99.2% of branches (release 1.0)
     - `bench-07 <bench-07.rst>`_
   * - bench-08
     - 41ffe26 to cc8ffd5
     - testbench on the RTL of releases 1.0 to 1.4: every tracker entry and a full order queue in the cancels run, bench of all five configurations, coverage of releases 1.0 and 1.3, mutants of every configuration
     - \-
     - \-
     - \-
     - \-
     - \-
     - 99.22% and 99.24% of lines, 98.35% and 98.41% of branches; mutants 27 of 30 and 19 of 20 in every configuration
     - `bench-08 <bench-08.rst>`_
   * - bench-09
     - fc9dd02 (before), 883e981 (after), clean clones
     - sign-off's mutants check, configured draw and seeds 2, 3 and 4 of all five configurations, before and after release 1.5's testbench, and the answer to every survivor
     - \-
     - \-
     - \-
     - \-
     - \-
     - every draw passes after (28 of 30 and 19 of 20 in each configured draw); 64 mutant cases caught
     - `bench-09 <bench-09.rst>`_
   * - signoff-10
     - 883e981, clean clone
     - make signoff of releases 1.0 to 1.5, five configurations, with the own checks, mutant cases and the build's equivalence with release 1.2
     - +30.4 (grade), +114.0 (1.2)
     - 0
     - +9.8 (FF)
     - \-
     - 0
     - layouts equal to signoff-09 byte for byte; SIGNOFF PASS in all five
     - `signoff-10 <signoff-10.rst>`_
   * - tall-01
     - 44f01c5 to 99b3ed8, working checkout
     - the derivative for a turned slot: six layouts from the build's netlist, judged at global route, run 6 to GDS and judged by sign-off twice (the second with ``--record``)
     - +127.6 (func)
     - 0
     - +10.9 (FF)
     - 1,610 in run 1, 0 from run 4 on; 0 markers after detailed routing
     - 0
     - 40,765 placed cells, die 20,645 um2, utilization 52.9%, power_mw 71.2, latest sink 313.0 ps with the derate
     - `tall-01 <tall-01.rst>`_
   * - release-06
     - d498aec, working checkout
     - the derivative's whole sign-off run with the release bars on tall-01's run 6, built again
     - +127.6 (func)
     - 0
     - +10.9 (FF)
     - \-
     - 0
     - figures equal to tall-01, run 6
     - `release-06 <release-06.rst>`_
   * - signoff-11
     - d498aec, clean clone
     - make signoff of releases 1.0 to 1.6, six configurations, with the own checks, mutant cases and the build's equivalence with release 1.2
     - +30.4 (grade), +114.0 (1.2), +127.6 (1.6)
     - 0
     - +9.8 (FF)
     - \-
     - 0
     - five layouts equal to release 1.5's byte for byte, the derivative equal to tall-01; SIGNOFF PASS in all six
     - `signoff-11 <signoff-11.rst>`_
   * - lp-02
     - 071eb2e, working checkout (committed in bbc511b)
     - the lower-power build laid out again with the entry-level gates' clock nets weighted in global placement, one run to GDS, judged by sign-off with ``--record`` and with the release bars
     - +103.1 (func)
     - 0
     - +13.3 (FF)
     - 15 edges over the adjusted capacity, all with free tracks; 0 markers after detailed routing
     - 0
     - 41,733 placed cells, die 20,651 um2, utilization 53.3%, power_mw 71.7, latest sink 339.2 ps with the derate
     - `lp-02 <lp-02.rst>`_
   * - equiv-02
     - 071eb2e, working checkout (committed in bbc511b)
     - the routed netlists of the derivative and of the build against the build's synthesized netlist, register by register, with a bad input each
     - \-
     - \-
     - \-
     - \-
     - \-
     - EQUIVALENT for both, 21,561 of 21,561 points; the bad copies NOT-EQUIVALENT
     - `equiv-02 <equiv-02.rst>`_
   * - drc-01
     - 071eb2e, working checkout (committed in bbc511b)
     - sign-off's drc alone with seeds 1 to 4 on the derivative and on the build's second layout
     - \-
     - \-
     - \-
     - \-
     - 0
     - every draw PASS on 44 of 220 windows; 133 and 129 windows judged in all with the configured draws
     - `drc-01 <drc-01.rst>`_
   * - signoff-12
     - bbc511b, clean clone
     - make signoff of releases 1.0 to 1.3, 1.6 and 1.7, six configurations, with the own checks, mutant cases, the build's equivalence with release 1.2 and equiv-02's route
     - +30.4 (grade), +103.1 (1.7), +127.6 (1.6)
     - 0
     - +9.8 (FF)
     - \-
     - 0
     - five layouts equal to signoff-11 byte for byte, the build's equal to lp-02; SIGNOFF PASS in all six
     - `signoff-12 <signoff-12.rst>`_
   * - release-07
     - bbc511b, signoff-12's clone
     - the build's whole sign-off run with the release bars on its second layout
     - +103.1 (func)
     - 0
     - +13.3 (FF)
     - \-
     - 0
     - figures equal to lp-02, run 1
     - `release-07 <release-07.rst>`_
   * - bench-10
     - 22050a3, working checkout and signoff-13's clone
     - release 1.8's testbench: the pipelined and slow AHB runs, the landing write, input digests in both simulators, workload figures recorded again, mutant draws of the configured seed and seeds 2, 3 and 4 in all six configurations
     - \-
     - \-
     - \-
     - \-
     - \-
     - every draw passes (28 of 30 and 19 of 20 in each configured draw); digests equal on seeds 1 and 2; power_mw 0.02 mW up
     - `bench-10 <bench-10.rst>`_
   * - signoff-13
     - 22050a3, clean clone; idle gate rules again at 48d8833
     - make signoff of releases 1.0 to 1.3, 1.6 and 1.7 with release 1.8's testbench, six configurations, with the own checks, mutant cases and bench checks
     - +30.4 (grade), +103.1 (1.7), +127.6 (1.6)
     - 0
     - +9.8 (FF)
     - \-
     - 0
     - six layouts equal to signoff-12 byte for byte; SIGNOFF PASS in all six; the idle gate rules' lists mended and passed in the clone
     - `signoff-13 <signoff-13.rst>`_
   * - release-08
     - 22050a3, signoff-13's clone
     - the build's whole sign-off run with the release bars
     - +103.1 (func)
     - 0
     - +13.3 (FF)
     - \-
     - 0
     - figures equal to signoff-13's
     - `release-08 <release-08.rst>`_
   * - bench-11
     - 7816209, working checkout
     - the two runs of release 1.9, ahb_reset_ready and stray_answer, on the RTL before and after the mend in five trees, with coverage, mutant draws and idle clock-gate rules
     - \-
     - \-
     - \-
     - \-
     - \-
     - both runs fail before the mend and pass after in every tree; configured draws 28 of 30 and 19 of 20 in all five
     - `bench-11 <bench-11.rst>`_
   * - route-07
     - 7816209 and 1cf5523, working checkout
     - the six layouts of release 1.9 from synthesis, two runs
     - +16.0 (grade, the flow's report), +67.7 (1.2), +73.8 (1.1)
     - 0
     - \-
     - \-
     - 0
     - run 1 moved release 1.0's pins and stopped the metal-only change; run 2 kept every released pin and took 57 spare cells
     - `route-07 <route-07.rst>`_
   * - signoff-14
     - 1cf5523, clean clone
     - make signoff of release 1.9, stopped during release 1.2's sign-off
     - +122.1 (1.0), +102.9 (1.1)
     - 0
     - +7.6 (FF, 1.1)
     - \-
     - 0
     - release 1.0 SIGNOFF PASS; the ECO failed electrical, 75 pins over the slew limit (0.385 ns against 0.32)
     - `signoff-14 <signoff-14.rst>`_
   * - signoff-15
     - e648590, clean clone
     - make signoff of release 1.9 with ``--record``, six configurations, with the own checks
     - +35.1 (grade), +107.9 (1.2), +122.1 (1.0)
     - 0
     - +9.0 (FF, 1.0)
     - \-
     - 0
     - SIGNOFF PASS in five, release 1.2 FAIL on slew (0.327 ns at 19 pins); own checks: the derivative's trunk spread 37.6 ps and the hand-off checks of every configuration fail; status 2
     - `signoff-15 <signoff-15.rst>`_
   * - route-08
     - 4343ad3 to e1f1b47, working checkout
     - release 1.9's failures reproduced, then the trunk taps, the hresetn bound and release 1.2's taps mended, five assignment runs of the taps
     - \-
     - 0
     - \-
     - \-
     - 0
     - derivative's spread 37.6 to 11.8 ps; the hand-off checks pass on the derivative; release 1.2's tapped ECO net 334.7 to 283.0 ps on the flow's extraction, sign-off's electrical group passes
     - `route-08 <route-08.rst>`_
   * - signoff-16
     - 2454843, clean clone
     - make signoff of release 1.10 with ``--record``, six configurations, with the own checks, then six runs without ``--record``
     - +38.6 (grade), +98.0 (1.2), +122.1 (1.0)
     - 0
     - +9.0 (FF, 1.0)
     - \-
     - 0
     - SIGNOFF PASS in all six; own checks pass, trunk spread at most 17.4 ps, hand-off checks and comparisons pass; status 0 in 4,557 s
     - `signoff-16 <signoff-16.rst>`_
   * - bench-12
     - 8b2d72e and 5406126, working checkout
     - the core_reset run with memory answers before the synchronized reset, on the RTL with and without capture_valid's reset in five trees, with coverage, mutant draws, mutant cases and the idle clock-gate rule
     - \-
     - \-
     - \-
     - \-
     - \-
     - the fault passes release 1.10's run and fails the new one in every tree; mutant cases 71 of 71; configured draws 28 of 30 and 19 of 20 in all five
     - `bench-12 <bench-12.rst>`_
   * - signoff-17
     - 5406126, clean clone
     - make signoff of release 1.11 without ``--record``, six configurations, with the own checks
     - +38.6 (grade), +98.0 (1.2), +122.1 (1.0)
     - 0
     - +9.0 (FF, 1.0)
     - \-
     - 0
     - six layouts equal to signoff-16 byte for byte; SIGNOFF PASS in all six, record check passing in each; own checks pass; status 0 in 8,784 s
     - `signoff-17 <signoff-17.rst>`_

Release 1.0
===========

Release 1.0 is commit cebcbcb. A clean clone of it rebuilt the layout of signoff-02 with equal figures and gave SIGNOFF PASS in ``make signoff`` (signoff-03) and in the sign-off run with the release bars (release-01). The read throughput at 128 cycles port to port stays open in signoff/pending.

Release 1.1
===========

Release 1.1 is an ECO on release 1.0's routed layout: counts that stop at 2^32 - 1 with aliases that restart them, spare cells, and hand-off constraints that stand alone. bench-04 records its testbench and eco-01 the ECO's runs. A clean clone of commit 0ad9e58 rebuilt release 1.0 and the ECO and gave SIGNOFF PASS for both configurations in ``make signoff`` (signoff-04), and release 1.1's sign-off with the release bars gave SIGNOFF PASS (release-02). Release 1.1 is tagged v1.1.

Release 1.2
===========

Release 1.2 is a change in metal alone on release 1.1's routed layout: CTRL bit 1, train_hold, which holds the tables while results retire. bench-05 records its testbench and metal-01 the change's runs. A clean clone of commit bffa3a5 rebuilt releases 1.0 and 1.1 and made the change, and ``make signoff`` judged all three configurations (signoff-05). The machine was replaced before the release run's record was kept, so a clean clone of 269a9f4 (signoff-05's records on bffa3a5) ran ``make signoff`` again on the new machine with figures equal to signoff-05's (signoff-06), and release 1.2's sign-off with the release bars gave SIGNOFF PASS there (release-03). Release 1.2 is tagged v1.2.

Release 1.3
===========

Release 1.3 is the 1 GHz grade of release 1.2, a layout of its own from synthesis with core_clk at 1.0 ns. ghz-01 records its synthesis, the placed work list, three layout runs and their sign-off runs. A clean clone of commit a50bab2 rebuilt releases 1.0, 1.1 and 1.2 and built the grade, and ``make signoff`` gave SIGNOFF PASS for all four configurations (signoff-07). Two rules that follow the sign-offs failed on their make plumbing and passed in that clone once mended (4b38379). A clean clone of the mended commit 8a9113e ran ``make signoff`` again with status 0 and figures equal to signoff-07 (signoff-08). The grade's sign-off with the release bars gave SIGNOFF PASS with the release bars, 30 passed, the record check 24 of 24 against signoff-07 there (release-04). Release 1.3 is tagged v1.3.

Release 1.4
===========

Release 1.4 is a lower-power build of release 1.2 at 800 MHz, a layout of its own from synthesis in which each group of registers that one write strobe loads has a clock gate of its own. power-01 records release 1.2's power by unit, from which the gated set was chosen, and lp-01 the build's synthesis, thirteen layout runs, six clock-tree trials and two whole sign-offs. A clean clone of commit 26575ad rebuilt releases 1.0 to 1.3 and built the build, and ``make signoff`` gave SIGNOFF PASS for all five configurations with status 0 (signoff-09). The build's sign-off with the release bars gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-05). Release 1.4 is tagged v1.4. equiv-01 later proved the build's RTL equal to release 1.2's through the two netlists.

RTL freeze
==========

The RTL of release 1.0 is frozen as it stands in commit 0a1af77 (``rtl/`` has not changed since), which route-03 and its sign-off run were built from. The layout and the sign-off called for no RTL change, and coverage is at 99.2% of lines and 98.4% of branches. The 1 GHz grade takes release 1.2's RTL with no patch of its own, frozen at commit a50bab2 (ghz-01). The lower-power build's patch ``lp/rtl.patch`` was frozen at commit 64b3804 (lp-01). An RTL change after the freeze needs a reason from a report, a review or a failing test, written in its commit.

Release 1.5
===========

Release 1.5 changes the testbench alone. bench-06 records the 1 GHz grade's read throughput with the memory at 160 cycles, bench-07 the AHB bursts, bench-08 the tracker entries and the grade's mutant 19, and bench-09 every surviving mutant of the four draws in the five configurations, before and after, with its answer. A clean clone of commit 883e981 rebuilt all five layouts equal to signoff-09 and gave SIGNOFF PASS for all five configurations with the new testbench in ``make signoff`` (signoff-10). Release 1.5 is tagged v1.5.

Release 1.6
===========

Release 1.6 is the lower-power build laid out again for a turned slot, taller than wide, with the mesh stop to the south and the memory controller to the north (configuration ``pacarana_mp_tall``). tall-01 records its six layout runs, the trials at global route behind them, and the sign-off of run 6 with ``--record``. A clean clone of commit d498aec rebuilt the five earlier layouts with final DEFs equal byte for byte to those of release 1.5's commit, built the derivative equal to tall-01's run 6, and ``make signoff`` gave SIGNOFF PASS for all six configurations with status 0 (signoff-11). The derivative's sign-off with the release bars gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-06). Release 1.6 is tagged v1.6.

Release 1.7
===========

Release 1.7 lays the lower-power build out again inside release 1.4's outline, pins and abstract, with the entry-level gates' clock nets weighted in global placement and the gates over 100 flops on their regional gate, so that the latest clock sink with the late derate meets 350 ps (configuration ``pacarana_mp_lp``). lp-02 records the layout, its sign-off with ``--record`` and the comparison with release 1.4, equiv-02 the route of the routed netlists against the build's synthesized netlist, and drc-01 four more drc draws on each of the build and the derivative. A clean clone of commit bbc511b rebuilt releases 1.0 to 1.3 and the derivative with final DEFs equal byte for byte to signoff-11's, built the build's second layout equal to lp-02's run 1, and ``make signoff`` gave SIGNOFF PASS for all six configurations with status 0 (signoff-12). The build's sign-off with the release bars gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-07). Release 1.7 is tagged v1.7.

Release 1.8
===========

Release 1.8 changes the testbench and the documents alone: single AHB accesses pipelined as a master issues them, a run at the bridge's core_clk floor of 100 MHz that the specification now states, a landing write that clears predict_enable, which the reference model now follows, and the same random traffic in the simulator and in sign-off's bench. bench-10 records the runs, the model's case, the digests, the workload's figures recorded again, and the mutant draws and coverage of all six configurations. A clean clone of commit 22050a3 rebuilt all six layouts byte for byte equal to signoff-12 and gave SIGNOFF PASS in all six configurations in ``make signoff`` (signoff-13). The idle clock-gate rules after them failed on their lists of runs, were mended in 226f5a0 and 48d8833, and passed when run again in that clone. The build's sign-off with the release bars gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-08). Release 1.8 is tagged v1.8.

Release 1.9
===========

Release 1.9 mends two faults that every configuration shared: hreadyout is now high while hresetn is asserted, and a memory answer in the cycle before a read on its tag is dropped and counted instead of being taken as the read's answer. bench-11 records the two new runs before and after the mend in every tree. route-07 records the six layouts made again, in which release 1.0's pins moved until they were taken from the released table, and the metal-only change's search was mended. signoff-14, the first clean-clone run, found the ECO's slew over the limit, which its routed stage now repairs. signoff-15 rebuilt all six from a clean clone of e648590: SIGNOFF PASS for releases 1.0, 1.1, 1.3, 1.6 and 1.7, release 1.2 failing on the slew of one net that its metal-only change taps, and the own checks failing on the derivative's trunk spread and on every configuration's hand-off views, all three listed in signoff/pending. Release 1.9 is tagged v1.9.

Release 1.10
============

Release 1.10 mends the three failures that release 1.9's layouts left, at their causes. route-08 records the runs before the mends and after them in the working checkout: the derivative's trunk tap that took the tracker's gates beside the data buffer's, now parted so that no tap drives more than eight gates; hresetn's bound that covered its path to hreadyout and hid its setup against hclk from the hand-off reports, now split; and release 1.2's taps, which left an ECO net a spare 64 um away, now matched so that the farthest stands 40.5 um away, with the ECO keeping 20% of slew margin. signoff-16 rebuilt all six from a clean clone of 2454843: SIGNOFF PASS in all six, the project's own checks passing, status 0. Six runs without ``--record`` in the same clone then gave SIGNOFF PASS with the record check passing in all six. Release 1.10 is tagged v1.10.

Release 1.11
============

Release 1.11 adds a test to the testbench alone. bench-12 records the core_reset run's memory answers in the two cycles before the synchronized reset, which catch a capture flag that the reset does not clear, with the fault run before and after in every tree and five new mutant cases. signoff-17 rebuilt all six from a clean clone of 5406126 with the same layouts as signoff-16: SIGNOFF PASS in all six, the record check passing, the project's own checks passing, status 0. Release 1.11 is tagged v1.11.
