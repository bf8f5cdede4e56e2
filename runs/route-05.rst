===============================================================
route-05: gates at the middle of their sinks, and a whole run
===============================================================

Commit 7159f32 also placed each gate at the middle of the box around its sinks, which keeps the farthest sink nearest, and made the padding's first pass count 16 ps a buffer, so that it stays under the target and the later passes add what is left. The layout ran from the floorplan to GDS in 3 min 0 s at eight threads.

The whole sign-off (``signoff run signoff/pacarana_mp.toml``, 25 min 52 s) passed every check but the record, whose setup slack moved by more than 2% of the period from runs/signoff.csv::

    FAIL  record       23 of 24 items passed, 0 s
            fail setup_slack_ns: 0.1438, recorded as 0.10879 (within 0.025)
    SIGNOFF FAIL pacarana_mp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - route-03
     - route-05
   * - core and die
     - 192.0 x 106.7 um, die 21,788 um2
     - 191.5 x 106.4 um, die 21,676 um2 (goal 21,700)
   * - utilization
     - 52.7%
     - 52.9%
   * - cells, taps and fill left out
     - 49,721
     - 49,260 (SLVT 1.3%)
   * - setup at SS, func
     - +108.8 ps
     - +143.8 ps
   * - hold at SS / FF
     - +42.9 ps / +11.1 ps
     - +33.0 ps / +8.0 ps
   * - clock slew at TT (limit 60 ps)
     - 54.2 ps
     - 45.1 ps
   * - insertion at SS, without / with the derate
     - 341.4 / 358.4 ps
     - 317.0 / 332.8 ps
   * - skew at SS / trunk spread at SS
     - 27.0 / 13.7 ps
     - 24.8 / 14.8 ps
   * - power at TT, workload
     - 76.0 mW
     - 76.3 mW
   * - router markers / DRC deck
     - 0 / 0 on 48 of 240 windows
     - 0 / 0 on 48 of 240 windows

The clock figures are those of the own clock check, which from here counts the 13 SRAM write clock pins too (9,163 sinks). On route-05 the latest sink is such a pin, 0.8 ps after the latest that the check saw before. u_gate_free_east now stands at x = 108 um, in the middle of its flops, and its latest sink arrives with the tracker's. The hold slack at FF fell by 3.1 ps, on the scan input of a tracker entry fed from the data buffer's capture register. The next run raises the routed database's hold margin.
