===================================================
signoff-01: make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit 22a36f8 with an empty build folder, at eight threads, in 27 min 42 s. It rebuilt the netlist, the layout and the GDS, ran the whole sign-off in both modes, and then the project's checks and their bad inputs.

The sign-off verdict was SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and faults not applicable. The record check compared the run's figures with runs/signoff.csv, which route-03 wrote, and all 24 lay within 2%. All eight of the project's checks passed, and each refused its bad input.

The rebuilt layout gave the same figures as route-03. It is therefore taken as rebuilt exactly from the committed files.

.. list-table::
   :header-rows: 1

   * - item
     - route-03
     - signoff-01
   * - cells
     - 49,721
     - 49,721
   * - utilization
     - 52.7%
     - 52.7%
   * - setup
     - +108.8 ps
     - +108.8 ps
   * - hold at FF
     - +11.1 ps
     - +11.1 ps
   * - core_clk insertion at SS
     - 341.4 ps
     - 341.4 ps
   * - skew
     - 27.0 ps
     - 27.0 ps
   * - trunk spread
     - 13.7 ps
     - 13.7 ps
   * - idle standard-cell power
     - 6.6%
     - 6.6%
   * - SLVT share
     - 1.1%
     - 1.1%
   * - static IR drop
     - 0.69%
     - 0.69%

The DRC deck ran on a sample of 48 of the die's 240 windows, as in route-03.
