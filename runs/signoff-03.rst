=====================================================
signoff-03: make signoff at the release commit
=====================================================

``make signoff`` ran in a fresh clone of the release commit cebcbcb, with an empty build folder, at eight threads, in 33 min 6 s. It rebuilt every stage from the sources, wrote the hand-off views, the pin table and the clock tables, ran the whole sign-off in both modes, and then the project's checks, the idle clock-gate check, the read-back and comparison of the views and the closing path report, each with its bad inputs. The clone had no lock folder beside it, as in CI, so the lock check had nothing to compare. The lock check passed in signoff-02.

Sign-off verdict::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make signoff`` ended with status 0. All of the project's checks passed, and each refused its bad inputs.

The rebuilt layout matches signoff-02. The run's 113 sign-off figures equal signoff-02's, apart from the simulation's run time, and so do all FIGURE lines of the project's checks. The hand-off LEF, SPEF, netlist and the three Liberty views have the same checksums. The GDS has the same size. It differs only in the date stamps of its library header and its 215 cell headers.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-02
     - signoff-03
   * - cells, utilization
     - 49,270, 52.9%
     - 49,270, 52.9%
   * - die
     - 21,676 um2
     - 21,676 um2
   * - setup at SS, func
     - +143.8 ps
     - +143.8 ps
   * - hold at FF
     - +9.8 ps
     - +9.8 ps
   * - core_clk insertion at SS, with the derate
     - 317.0 ps, 332.8 ps
     - 317.0 ps, 332.8 ps
   * - skew and trunk spread at SS
     - 24.8 ps, 14.8 ps
     - 24.8 ps, 14.8 ps
   * - clock slew at TT
     - 45.1 ps
     - 45.1 ps
   * - idle standard-cell power
     - 6.5%
     - 6.5%
   * - static IR drop, VDD
     - 0.72%
     - 0.72%

The DRC deck ran on 48 of the die's 240 windows, as in signoff-02.
