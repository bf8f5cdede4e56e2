=====================================================
route-01: first routed layout and whole sign-off run
=====================================================

The first layout through the clock tree, routing, fill and GDS was made from the working tree after commit f28f266, at eight threads, in about five minutes from the synthesized netlist to GDS. Its DEF and GDS were copied aside and the whole sign-off was run on that copy (22 minutes), with the project's checks on the same layout.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, taps and fill left out
     - 51,646, 7,427 um2 (RVT 98.1%, LVT 0.7%, SLVT 1.2%)
   * - utilization, cells and macros over the core
     - 56.1% (core 187.4 x 104.2 um as in place-01)
   * - setup at SS, func and shift
     - +128 ps and +4,491 ps
   * - hold, worst of SS, TT and FF
     - func +12.5 ps at FF, shift -52.5 ps at SS
   * - router violations, DRC deck
     - 0 and 0 (the deck ran on 44 of 220 windows)
   * - wire length
     - 384 mm, M2 to M7
   * - power at TT, workload run
     - 76.5 mW, 59.4 mW of it charged to the macros
   * - static IR drop
     - 0.61% (4.3 mV)
   * - core_clk insertion at SS
     - 371.7 ps as the tree gives it, 296 to 390 ps as derated late arrivals (project clock report, extracted parasitics)
   * - core_clk skew, late arrivals, SS / TT / FF
     - 38 / 29 / 24 ps
   * - trunk arrival spread at the 41 gates, SS
     - 13.4 ps
   * - worst gate enable slack, SS
     - 180 ps (u_data_buffer write gates)
   * - idle standard-cell power
     - 6.6% of full load (1.30 of 19.6 mW)

The sign-off verdict was FAIL, with 22 checks passing and these failing:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - slack
     - hold/shift/SS -52 ps, core_rst_n to u_core_reset_sync.stage_first
     - The functional constraints took the reset inputs out of hold timing, and the layout did not repair this path, while shift mode times it. The reset inputs are now timed for hold in both modes (commit 5d074f0).
   * - clocks, electrical
     - clock slew 237 ps at TT (limit 60), scan_lockup_0/CLK and the 86 hclk flops
     - The hclk branch below u_hclk_mux got no tree. The next layout builds one.
   * - exceptions
     - four exceptions without a reason each
     - Comments stood between two exceptions, and one comment served both. Each exception now has a separate comment and a blank line after it, and the hold false paths on the scan ports are gone (commit 5d074f0).
   * - structure
     - the lockup latch and the unread htrans[0] not listed
     - Listed under [[allow]] with their reasons.
   * - crossings
     - the shift-mode entry for the resets matched nothing
     - The functional entry takes both resets, and shift mode is not searched. The entry is dropped.
   * - record
     - no runs/signoff.csv yet
     - Written by the first run that is recorded.

The project's checks failed on the insertion delay (390 ps against 350 at SS, as the check then took it with the late derate, and 371.7 ps without it), on utilization (56.1% against 53%), and on the four-state simulation of the routed netlist, whose monitor was bound only to the RVT ICGx1 cell while the layout had resized all gates to the LVT ICGx2. The monitor is now bound to the cell types that the netlist uses, and the check passes on this layout with 41 gates watched.

The routed cell area is 1.29 times that of the synthesized netlist (5,756 um2), and 1.16 times that of the netlist with scan flops. The placement growth of 1.06 in the core's derivation is therefore too small, and the utilization target needs a larger core (*pacarana_mp design plan*, section Core area).
