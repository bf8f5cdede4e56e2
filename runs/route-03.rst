=========================================
route-03: 53% core and whole sign-off run
=========================================

Commit 87fcd81 sized the core with the growth measured on route-02 (1.14 from the netlist with scan flops to the routed cells) and left a 1.08 um gap between the two middle counter banks, where site rounding had left 10 nm. The layout ran from the floorplan to GDS in 3 min 17 s at eight threads. The whole sign-off (``signoff run signoff/pacarana_mp.toml --record``, 21 min 42 s) and the project's checks with their bad inputs then ran on it, with the RTL of commit 0a1af77 and the testbench of commit b8e5892.

The sign-off verdict was SIGNOFF PASS, with 28 checks passed. The checks frozen, antenna, rebuilt, levels, faults and record were not applicable, because ASAP7 has no antenna rules, nothing is frozen or rebuilt, there is one level, no fault is listed, and this run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - route-02
     - route-03
   * - core
     - 187.4 x 104.2 um
     - 192.0 x 106.7 um
   * - utilization
     - 55.5%
     - 52.7%
   * - cells, taps and fill left out
     - 50,244
     - 49,721 (RVT 98.0%, LVT 0.9%, SLVT 1.1%)
   * - global route, edges over the adjusted capacity
     - 32
     - 3, all with free tracks
   * - router markers
     - 6
     - 0
   * - setup at SS, func / shift
     - +97.4 ps / not recorded
     - +108.8 ps / +4,569 ps
   * - hold at SS / FF, both modes
     - +40.3 ps / +12.1 ps
     - +42.9 ps / +11.1 ps
   * - clock slew at TT (limit 60 ps)
     - 55.1 ps
     - 54.2 ps
   * - core_clk insertion at SS, without the derate
     - 347.8 ps
     - 341.4 ps
   * - skew at SS / trunk spread at SS
     - 26.9 ps / 13.8 ps
     - 27.0 ps / 13.7 ps
   * - worst gate enable slack at SS
     - not measured
     - 118.9 ps
   * - power at TT, workload
     - not measured
     - 76.0 mW, 59.4 mW of it charged to the macros
   * - static IR drop
     - not measured
     - 0.69% (4.8 mV)
   * - DRC deck, judged markers
     - not run
     - 0, on 48 of 240 windows

The project's checks passed: the four-state run on the RTL and on the routed netlist with 41 gates watched and no unknown output or gate enable, the scan shift through all 16 chains (576 or 577 flops, 9,223 scan flops), the clock report at SS, TT and FF, utilization and aspect (52.7%, core 1.80:1, die 1.77:1), the SLVT share (1.1%), idle standard-cell power (6.6%, 1.25 of 18.9 mW) and the figures. With the workload's indexes spread over the banks, each counter SRAM is charged 3.5 to 3.6 mW and each buffer SRAM 6.8 mW, as estimated in *pacarana_mp design plan*, section Static IR drop. Each check refused its bad input.

The read throughput at 128 cycles port to port stays at 24.85 GB/s (listed in signoff/pending). The insertion delay clears its target by 8.6 ps at SS, and the clock slew at TT by 5.8 ps. Neither the trunk nor the leaf slew has room to grow.

The outline for exactly 53% at 1.8:1, from the measured 7,261 um2 of cells, 112 um2 of taps and 3,418 um2 of macros, is a core of 191.5 x 106.4 um (20,370 um2).
