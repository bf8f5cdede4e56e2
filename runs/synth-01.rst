=====================================
synth-01: first synthesis and sizing
=====================================

The whole RTL was synthesized at full size against the slow-corner libraries, RVT only, with all registers kept under their RTL names and all clock gates kept. The tracker size was then chosen by synthesizing at three values of TRACKER_ENTRIES, since the tracker's address and state flops move the cell count the most.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - cells, first RTL version
     - cells, RTL of commit 0a1af77
   * - 48
     - 35,646
     - 35,736
   * - 56
     - 38,003
     - 38,177
   * - 64
     - 40,490
     - 40,310

At 64 entries the netlist has 40,310 cells, 9,223 of them registers, with 5,756 um2 of cells and 3,348 um2 in the 13 macros. The layout adds scan flops, the scan_en tree, the lockup latch, repair buffers and, later, the clock tree and hold buffers. Placement at 64 entries gives 44,174 cells (place-01), which is still below the planned 48,000. The value 64 is therefore nearest the plan and is the choice. It is also the value at which the throughput goal holds (*pacarana_mp design review*, R6).

Synthesis estimated the clock to be met by 31 ps at SS with a layout estimate of wires, clock tree and port buffers. The latest path in that estimate runs from the second stage of the core reset synchronizer through the synchronous reset's fan-out of about 300 pins to the count registers. Placement buffers that net, and it did not appear among the worst paths of place-01.

Log lines of this run are kept with the tool notes in ``tools/logs/synth-01.txt``.
