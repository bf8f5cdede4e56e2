======================================
place-01: floorplan and placement
======================================

The netlist of synth-01 (TRACKER_ENTRIES 64) was placed on the planned floorplan at commit f06d681, with eight threads. The core was sized from the netlist's cell area as ((5,756 um2 of cells + 672 um2 for the scan flops) x 1.06 placement growth + 107 um2 of taps + 3,418 um2 of macros and their halos) / 0.53 = 19,530 um2, at 1.8:1.

Results
=======

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 187.4 x 104.2 um, aspect 1.80
   * - die
     - 191.7 x 108.5 um, aspect 1.77
   * - utilization, cells and macros over the core
     - 52.6%
   * - cells, taps left out
     - 44,174 (RVT 91.8%, LVT 5.4%, SLVT 2.8%)
   * - scan
     - 16 chains of 576 or 577 flops, the 86 hclk flops at the head of chain 0 with one lockup latch, no chain ending on a synchronizer's first stage
   * - setup at SS, ideal clocks
     - WNS +178.2 ps, TNS 0
   * - run time
     - 80 s to placement, eight threads

The worst core_clk paths at SS:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - u_tracker entry valid and cancel select
     - u_cmd_out.mc_cmd
     - +178
   * - u_predict.s2_address
     - s3_conflict
     - +237
   * - u_order_queue.head_ptr
     - head values
     - +266

The cross-domain paths from the bridge's held address to u_regs.access_rdata take 632 ps of their 1,250 ps bound. The placed DEF passed the early sign-off run (taps, constrained, exceptions and constraints, SIGNOFF PARTIAL as expected), and the floorplan check passed, while refusing a copy with one counter macro flipped. The placed netlist with its scan chains was proved equal to the RTL.

Observations
============

The picture shows the counter cluster in the middle with the mirrored pairs facing their channels, the tracker payload macro to the north-east and the buffer macros in the south-east corner. Two points are open for the next run:

- The east pins use only the upper half of the east edge, and the return data bus fans out from there to the buffer macros in the south-east.
- The buffer's read register is pulled west, toward the west output registers, which lengthens the path from the buffer macros.

Timing here uses ideal clocks. The slack will fall by the skew and the uncertainty already counted, and the first run with a clock tree decides whether these paths need work. In this run the functional constraints hold scan_en and test_mode at 0, and no shift path was timed or repaired. The layout needs constraints that leave them free.
