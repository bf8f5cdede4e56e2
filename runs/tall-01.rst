===========================================================
tall-01: the derivative for a turned slot, floorplan to GDS
===========================================================

Release 1.6 lays the lower-power build out again for a slot in which the mesh stop lies to the south and the memory controller to the north. The build's synthesized netlist (``build/lp/synth``, release 1.2 with ``lp/rtl.patch``, 32,092 cells) was laid out with ``flow/tall_config.mk``, which takes the build's settings and adds its own outline, pin table, macro script, trunk axis and clock settings. Six layout runs were made in the working checkout on top of commit 44f01c5. Runs 1, 2 and 6 used eight threads. The trials of runs 3 to 5 used four threads each, two or three side by side, in folders of their own. Each was judged at global route on its overflow and on the flow's latest clock sink. Run 6 is the committed settings of a79c6e8 and was judged by sign-off twice, the second time with ``--record``. The steps are described in ``tools/README.rst``.

Floorplan and pins
==================

The core is the build's turned, 103.68 x 186.84 um, and the die 108.0 x 191.16 um (20,645 um2). Run 1 kept the build's places of the pins along each edge, scaled to the new edge. The build's data buffer had kept the memory-controller pins to the part of its east edge that lay beside no SRAM, so all 331 north pins came out between 13 and 51 um, under the tracker. Run 1 also had the data buffer flush with the north edge, and the trunk moved every tap and entry buffer inside a group of macros to the group's west side. With the build's reach of a channel and a micron, the cluster, the payload and the data buffer formed one group over most of the core, and 15 of the 21 entry buffers and five of the eight taps stood at x = 16.74 um. Run 2 set the south and north pins at even steps in their order (``scripts/turn_pins.py --spread south --spread north``), moved the data buffer 5.4 um under the north edge and grouped only macros within 2 um of each other.

The floorplan check then found every pin channel 8 nm short of its 18 um. The macros are 8.36 um wide, not a whole number of 0.054 um sites, and a floored step of 26.36 um gave channels of 17.992 um. From run 3 on, each step between macro origins is rounded up to whole sites, and the cluster is 70.62 um wide with side bands of 16.52 and 16.53 um::

   core 103.68 x 186.84 um, height to width 1.802 (die 1.770), utilization 50.3%
   counter cluster 70.62 um wide, bands of 16.52 um west and 16.53 um east
   16 chains of 576 to 577 flops, 9224 scan flops, 44 spare flops apart
   pin order: 903 pins in the order and on the layers of flow/pin_places_tall.tsv
   check_floorplan: the placement meets the floorplan and scan targets

Keeping the write-strobe gates' flops together
==============================================

Runs 1 and 2 drew the flops of each entry-level gate towards their median after global placement, until they fit a square at a density of 0.3. The address gates' leaf trees fell from about 92 to 57 ps, but the flops left their logic behind, and global routing overflowed in the tracker's rows north-west of the cluster (990 in run 2, all but 111 of it horizontal, about 78% of it between x = 20 and 40 um and y = 140 and 170 um). Run 3's trials showed the cause. Without the grouping the overflow was 29. A looser square (density 0.15) gave 1,767, a placement density of 0.55 gave 1,201, half the pull gave 313, and a second, incremental placement with the grouped flops held in place gave 778 with 13% more wire.

Run 4 left the flops where the placer put them and gave the clock net of each entry-level gate four times (and, as a trial, twelve times) the weight of a plain net before global placement (``flow/gate_net_weights.tcl``). The placer then kept each gate's flops together with their logic, and global routing had no overflow at either weight. The latest sink moved to the order queue's state gate, whose 387 flops need two leaf levels below an entry buffer (375.4 ps with the derate at weight 4). Run 5 hangs every entry-level gate over 100 flops on its regional gate directly (``CLOCK_ENTRY_DIRECT_SINKS``): the order queue's state gate and the tracker's four state gates. At weight 4 the latest sink fell to 325.6 ps and the padding buffers from 1,325 to 396. Weight 8 overflowed by 5 and reached 337.6 ps.

.. list-table:: Runs (flow's figures at global route; latest sink at SS with the 5% late derate, before padding)
   :header-rows: 1

   * - run
     - change
     - overflow
     - latest sink (ps)
     - padding buffers
   * - 1
     - build's pin places, data buffer flush north, grouping at 0.3
     - 1,610
     - 362.2
     - 1,047
   * - 2
     - pins at even steps, data buffer 5.4 um down, macro groups of 2 um
     - 990
     - 357.4
     - 1,020
   * - 3, trial a
     - channels on whole sites, no grouping
     - 29
     - 355.1
     - 722
   * - 3, trial b
     - grouping at 0.15
     - 1,767
     - 356.4
     - 976
   * - 3, trial c
     - grouping at 0.3, placement density 0.55
     - 1,201
     - 342.3
     - 742
   * - 3, trial d
     - grouping at 0.3, incremental placement around the held flops
     - 778
     - 354.2
     - 984
   * - 3, trial f
     - grouping at 0.3, each axis shrunk to half at most
     - 313
     - 347.3
     - 745
   * - 4
     - no grouping, gate clock nets weighted 4 (12)
     - 0 (0)
     - 375.4 (364.4)
     - 1,325 (1,114)
   * - 5
     - weight 4 (8), gates over 100 flops on their regional gate
     - 0 (5)
     - 325.6 (337.6)
     - 396 (559)
   * - 6
     - run 5 at weight 4, eight threads, committed
     - 0
     - 325.6
     - 396

Run 6 repeats run 5 at weight 4 exactly, so the layout does not depend on the thread count here. Its global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2507920        596856           23.80%             0 /  0 /  0

The return bus runs where the plan put it (*pacarana_mp design plan*, section The derivative for a turned slot): on the routed layout the signal wires are 75,209 um on M5 and 40,711 um on M7, against 56,113 um on M4 and 34,210 um on M6, and M3 carries 86,465 um of mostly local wire. The congestion map of run 6 is empty, so it shows no band near its capacity.

Clock
=====

The trunk runs from the root beside the clock multiplexer at the middle of the west edge (3.89, 95.17 um) to the south branch at (65.83, 49.01) and the north branch at (54.05, 141.62), mostly on M6 and M7, and on to eight taps. From the project's clock report on the routed layout with the flow's extraction (``doc/clock_tables_tall.rst``)::

   SS: insertion 298.1 at u_tracker.entry[24].present.address_q[28]$_DFF_P_/CLK (limit 350); latest with the derate 313.0;
       skew 36.8 (limit 80); spread over the 15 regional gates 12.2 (limit 30)
   TT: insertion 230.8; latest with the derate 242.3; skew 30.3; spread over the 15 regional gates 10.2
   FF: insertion 195.2; latest with the derate 205.0; skew 26.8; spread over the 15 regional gates 9.2

The latest sink with the derate is 313.0 ps against 350, where the build reached 350.8 ps (lp-01, run 13).

Sign-off
========

``make tall-signoff-run`` on run 6 passed every check but the record, for which no row existed yet (29 passed, 20.6 minutes). ``make tall-signoff-run SIGNOFF_ARGS=--record`` then wrote the 22 rows of ``runs/signoff.csv``::

   SIGNOFF PASS pacarana_mp_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Run 6 against the targets
   :header-rows: 1

   * - target
     - limit
     - run 6
   * - setup at SS, 5% OCV (func / shift)
     - 0
     - +127.6 / +4,480.1 ps
   * - hold at FF (func / shift)
     - 0
     - +11.8 / +10.9 ps
   * - insertion at every corner
     - 350 ps
     - 298.1 ps at SS (313.0 with the late derate)
   * - skew over flops and SRAM clock pins
     - 80 ps
     - 36.8 ps at SS
   * - trunk arrivals at the regional gates
     - within 30 ps
     - 12.2 ps at SS
   * - port skew, core_clk at SS
     - 62.5 ps
     - 12.7 ps
   * - clock slew at TT
     - 60 ps
     - 49.8 ps
   * - power_mw over the workload run
     - 73.0 mW
     - 71.2 mW
   * - idle standard-cell power against full load
     - 15%
     - 9.8% (1.31 of 13.4 mW)
   * - static IR drop
     - 3%
     - 1.14% (VDD), 1.08% (VSS)
   * - utilization of routed cells, taps and macros
     - 53%
     - 52.9%
   * - die
     - 21,000 um2
     - 20,645 um2, 108.0 x 191.16 um, 1.77 times as tall as wide (core 1.80)
   * - SLVT share
     - 35%
     - 3.1%
   * - request to command, return to data
     - 7 and 6 cycles
     - 6 and 5 cycles
   * - routing layers, DRC
     - M1 to M7, none
     - M2 to M7, 0 router and 0 deck violations

Own checks and equivalence
==========================

On run 6, ``make tall-checks`` passed the four-state run, the scan shift through all 16 chains of 576 and 577 flops with no wrong bit, the clock report at SS, TT and FF, the utilization and aspect (height over width), the SLVT share and the idle power, and ``make tall-checks-bad`` saw each refuse its bad input. ``make tall-idle-gates`` passed the idle clock-gate and write-strobe gate check over the build's fourteen runs. Its bad inputs are the build's (``make idle-gates-bad``, ``make lp-idle-gates-bad``), since the check simulates the RTL, which the derivative shares. The hand-off views were built and read back (``make tall-tables``, ``tall-handoff-check``, ``tall-handoff-check-bad``, ``tall-handoff-compare``), the LEF with ``SYMMETRY X`` for the mirrored copies. ``make tall-flow-check`` passed, and ``make tall-flow-check-bad`` saw the check refuse a flipped macro, a macro turned by 90 degrees, a pin on the east edge, a pin on M4 on the south edge and two swapped pins.

The derivative's netlist is the build's synthesized netlist itself. Sign-off's equivalence check proved the routed netlist equal to it, register by register with each register's clock, edge and reset, and its RTL check matched the routed netlist to the RTL. The placed netlist was proved equal to the RTL (``make tall-equivalence-placed``, EQUIVALENT). The netlist-to-netlist route of equiv-01, run on the placed and on the routed netlist against the build's synthesized one, paired all 9,224 registers by name but left the 270 clock gates and the lockup latch without a partner, and ended NOT-EQUIVALENT with 533 registers unpaired. In the layout netlists each gate's test enable is wired to scan_en, which is held at 0 only as a constant, and the checker did not take such a gate as an enable. That route is not counted as a proof here.

Not checked
===========

The trials of runs 3 to 5 ran with four threads, and only their global route was read. The SRAM views are typical only, so paths through the macros are estimates at SS and FF, as for the build.
