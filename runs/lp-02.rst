=========================================================
lp-02: the lower-power build laid out again, clock closed
=========================================================

Release 1.7 lays the lower-power build (``pacarana_mp_lp``) out again so that its latest core_clk sink with the 5% late derate meets 350 ps, which release 1.4 missed at 350.8 ps (lp-01, run 13). The netlist is release 1.4's synthesized netlist (``build/lp/synth``, 32,092 cells, rebuilt byte for byte by ``make lp-synth``), and the RTL, the constraints by mode, core_clk at 1.25 ns, the outline, the pins, the macro places, the grid and the trunk root are release 1.4's. The layout takes the derivative's clock method (tall-01) and nothing else. The run was made in the working checkout on top of commit 071eb2e with eight threads. Release 1.4's layout was rebuilt beside it from a clean clone of fc9dd02 (tag v1.4) with the same thread count, and its final DEF equalled signoff-11's byte for byte (sha256 2029bc96...), so the release 1.4 figures below that signoff-09 did not record come from that rebuild. The steps are described in ``tools/README.rst``.

Settings
========

The derivative's flow settings (``flow/tall_config.mk``) include the build's (``flow/lp_config.mk``), so a setting for release 1.7 there would move the derivative too. The build's new settings therefore stand in ``flow/lp_build_config.mk``, which includes ``flow/lp_config.mk`` and which only the build's rules read (``LP_FLOW_VARS``, ``lp/design.json``). ``flow/lp_config.mk`` keeps release 1.4's settings unchanged. The file adds two settings:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``PRE_GLOBAL_PLACE_TCL``, ``GATE_NET_WEIGHT``
     - ``flow/gate_net_weights.tcl``, 4
     - the clock net of every entry-level gate weighs four times a plain net in global placement, so that each gate's flops stay together with their logic
   * - ``CLOCK_ENTRY_DIRECT_SINKS``
     - 100
     - an entry-level gate over 100 flops (the order queue's state gate, the tracker's four state gates) hangs on its regional gate directly, without an entry buffer

The derivative's other settings (trunk axis, macro group reach, turned pins and macros) belong to its turned floorplan and were not taken. After the change, the derivative's layout was rebuilt from the same checkout and its final DEF equalled release 1.6's byte for byte (sha256 946496a6...).

Run 1
=====

One run was enough. At placement the worst setup slack at SS, with scan flops, clock gates, ideal clocks, 5% OCV and the uncertainties, was +90.2 ps (release 1.4: +75.7 ps), well inside 5% of the period. The address flops of each tracker entry now sit together under their gate, and the flow's latest derated sink before padding fell from 358.4 to 346.9 ps, so the padding pass put in 666 buffers instead of 858.

Global routing used 24.65% of the resources against 26.98%, and its first pass left 47 gcell edges over the adjusted capacity (53 in release 1.4). After the repairs 15 edges stay over it by one track each, all with free tracks, against 48 in release 1.4. They lie at the east edges of the counter cluster's banks and at the data buffer's west edge, where the macros' pins take horizontal tracks (x = 103.7, 131.1 and 153.0 um). The derivative had none. The detailed router ended with no violation, and sign-off found none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2513579        619633           24.65%             3 /  2 / 47
   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.

Clock
=====

From the project's clock report on the routed layout with the flow's extraction (``doc/clock_tables_lp.rst``, ``make lp-clock-doc``)::

   SS: insertion 323.0 at u_data_buffer.quarter_sram[2].u_buffer.u_macro/rclk (limit 350); latest with the derate 339.2;
       skew 35.0 (limit 80); spread over the 15 regional gates 21.5 (limit 30)
   TT: insertion 248.5; latest with the derate 260.9; skew 26.4; spread over the 15 regional gates 16.6
   FF: insertion 212.4; latest with the derate 223.0; skew 25.6; spread over the 15 regional gates 14.5

The latest sink is still a data buffer SRAM's read clock padded to the latest flop below a write-strobe gate, now 3.1 ps past it. The stages of both latest sinks at SS, each cell with the wire after it, against release 1.4's (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4, SRAM read clock
     - release 1.7, SRAM read clock
     - release 1.4, latest unpadded flop
     - release 1.7, latest unpadded flop
   * - port buffer and clock multiplexer
     - 60.8
     - 61.5
     - 60.8
     - 61.5
   * - trunk (root, branch, tap)
     - 105.1
     - 96.9
     - 116.6
     - 111.2
   * - regional gate
     - \-
     - \-
     - 28.8
     - 29.7
   * - entry buffer
     - \-
     - \-
     - 40.9
     - 41.6
   * - entry-level gate (SRAM's own gate)
     - 15.4
     - 14.0
     - 59.7
     - 27.6
   * - padding
     - 125.9 (8 buffers)
     - 124.2 (8 buffers)
     - \-
     - \-
   * - leaf
     - 26.9 (one level)
     - 26.3 (one level)
     - 25.9 (one level)
     - 48.3 (two levels)
   * - total
     - 334.1
     - 323.0
     - 332.9
     - 319.9
   * - with the derate
     - 350.9
     - 339.2
     - 349.5
     - 335.9

The address gate's own stage fell by 32 ps, because its 46 flops no longer spread over the tracker, and its leaf tree gained a level for 22 ps, so the latest unpadded flop moved 13 ps earlier. The padding follows it. The expected figure with the build's longer trunk was about 335 ps with the derate, and the result is 339.2 ps.

Hold and the hold buffers
=========================

Hold at FF is +13.3 ps in both modes, against +12.4 ps in release 1.4, and at SS +51.0 ps (+40.4 ps). The routed layout holds 4,514 hold buffers, 243 more than release 1.4's 4,271. The two setup groups that fell most show where they went. The worst setup path is now the hclk to core_clk crossing from the AHB bridge's access address to the count registers, under its max-delay constraint of one core_clk period, with 24 hold buffers (0.66 ns at SS) that its min-delay side called for. The return valid into the data buffer's capture registers carries five hold buffers (0.19 ns). Both still meet setup by about 100 ps. The 243 added hold buffers were not traced one by one to their paths, so the cause of the rise is not shown beyond these two groups. The reference register at core_clk's mean arrival, from which the inputs' budgets count, moved 9.2 ps earlier at SS (279.2 to 270.0 ps), and the clock arrivals below the entry-level gates moved with the new placement.

Sign-off
========

``signoff run signoff/pacarana_mp_lp.toml --record`` on run 1 gave SIGNOFF PASS, 29 passed, and renewed the build's 22 rows of ``runs/signoff.csv`` (12.6 minutes at eight cores)::

   SIGNOFF PASS pacarana_mp_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/pacarana_mp_lp.toml --release`` then passed with the release bars, 30 passed and the record check 24 of 24 (14.6 minutes)::

   SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Release 1.7 against release 1.4
   :header-rows: 1

   * - figure
     - limit
     - release 1.4 (lp-01 run 13, signoff-09)
     - release 1.7 (lp-02 run 1)
   * - setup at SS, func / shift
     - 0
     - +142.6 / +4,563 ps
     - +103.1 / +4,567 ps
   * - hold at FF, func / shift
     - 0
     - +12.4 / +12.4 ps
     - +13.3 / +13.3 ps
   * - hold at SS
     - 0
     - +40.4 ps
     - +51.0 ps
   * - hold buffers
     - \-
     - 4,271
     - 4,514
   * - padding buffers
     - \-
     - 858
     - 666
   * - insertion at SS, TT, FF
     - 350 ps
     - 334.1, 260.1, 223.8 ps
     - 323.0, 248.5, 212.4 ps
   * - latest sink with the late derate at SS
     - 350 ps (the project's aim)
     - 350.9 ps (350.8 in lp-01)
     - 339.2 ps
   * - skew at SS, TT, FF
     - 80 ps
     - 31.3, 26.0, 26.6 ps
     - 35.0, 26.4, 25.6 ps
   * - trunk spread at the regional gates, SS, TT, FF
     - 30 ps
     - 22.1, 18.0, 16.5 ps
     - 21.5, 16.6, 14.5 ps
   * - clock slew at TT
     - 60 ps
     - 46.6 ps
     - 39.5 ps
   * - power_mw at TT, workload run
     - 73.0 mW
     - 71.42 mW
     - 71.69 mW
   * - clock, sequential, combinational power
     - \-
     - 2.89, 4.98, 4.17 mW
     - 2.89, 4.96, 4.43 mW
   * - static drop, worse rail
     - 3%
     - 0.60%
     - 0.68% (4.8 mV, VDD)
   * - die, utilization
     - 21,000 um2, 53%
     - 20,651 um2, 53.3%
     - 20,651 um2, 53.3%
   * - cell area, placed cells
     - \-
     - 6,807 um2, 41,429
     - 6,810 um2, 41,733
   * - wire
     - \-
     - 367,361 um
     - 345,622 um
   * - global route, edges over the adjusted capacity after repair
     - \-
     - 48
     - 15
   * - DRC, router and deck
     - 0
     - 0 and 0
     - 0 and 0

Own checks
==========

On run 1, ``make lp-checks`` passed the four-state run (no unknown value at the outputs or the 270 gate enables), the scan shift through all 16 chains of 576 and 577 flops with no wrong bit, the clock report at SS, TT and FF, utilization (53.34%) and aspect (core 1.803, die 1.77), the SLVT share (4.2%, 1,771 of 41,733 cells) and the idle power (9.2%, 1.30 of 14.1 mW of standard cells), and ``make lp-checks-bad`` saw each refuse its bad input. ``make lp-idle-gates`` passed the idle clock-gate and write-strobe gate check over the fourteen runs, and ``make lp-idle-gates-bad`` saw it refuse and name its two bad copies. The hand-off views were built and read back (``make lp-tables``, ``lp-handoff-check``, ``lp-handoff-check-bad``, ``lp-handoff-compare``), and ``make lp-flow-check`` and ``lp-flow-check-bad`` passed. These rules took 1 min 37 s together. ``make lp-lef-compare`` found the abstract equal to release 1.4's, 7,314 statements and 905 pins, and refused a copy with one pin moved by 48 nm::

   lef_compare: 7314 statements equal, 905 pins
   lef_compare: statement 16 differs: 'RECT  95.568 107.916 95.592 108 ;' against 'RECT 95.616 107.916 95.64 108 ;'
   lef_compare refused a moved pin, as it must

The reference LEF (``lp/abstract_release14.lef``) is release 1.4's hand-off abstract, written by ``make lp-tables`` in a clean clone of fc9dd02, with the writer's comment line left out. The routed netlist is proved equal to the build's synthesized netlist by equiv-02's route (``make lp-equivalence-layout``, EQUIVALENT), by sign-off's equiv check and to the RTL by its rtl check.

What was not run or not met
===========================

The 15 gcell edges over the adjusted capacity were not removed; every one had free tracks, and detailed routing closed them. The DRC deck judged a draw of the die's windows, not all of them (``runs/drc-01.rst``). The SRAM views are typical only, so the SRAM paths, their power and the drop are estimates.
