=====================================================
ghz-01: the 1 GHz grade from synthesis to sign-off
=====================================================

Release 1.3 is a second speed grade of release 1.2, with core_clk at 1.0 ns. Release 1.2's copy (``build/ghz/src``, with no patch of the grade's own) was synthesized against ``constraints/func_1ghz.sdc`` and laid out with ``flow/ghz_config.mk``, which runs release 1.0's floorplan, power grid, scan, trunk, gate and repair scripts with the grade's settings. Three layout runs were made in the working checkout between commits 99a312e and fc18473, each with eight threads, and each was judged by sign-off (``make ghz-signoff-run``). The sign-off runs of runs 1 and 3 ran whole. That of run 2 was stopped after its timing, electrical, corner and equivalence checks had passed, once the pin order had called for run 3. The steps are described in ``tools/README.rst``, section The 1 GHz grade of release 1.3.

Synthesis
=========

Synthesis at 1.0 ns gave 41,186 cells, 9,224 of them registers, 5,868.8 um2 of standard cells, all RVT, and the 13 macros. Release 1.2's netlist at 1.25 ns had 41,096 cells and 5,805.5 um2 (``build/metal/synth``), so the shorter period cost 90 cells and 1.1% of cell area at this step. Synthesis's own estimate of the layout missed the clock by 35 ps, on the command registers' outputs to ``mc_cmd``, whose outside budget fell from 600 to 480 ps::

   41186 cells, 9224 of them registers, area 9216.9; the clock of 1000 ps is missed by 35 ps, by an estimate
   of the layout (wires, clock tree, buffers at the ports)
   the latest path runs from u_cmd_out.mc_cmd[49]$_DFFE_PP_/QN to mc_cmd[49]

Placement and the work list
===========================

The first placed layout (run 1) met setup at SS with ideal clocks, 5% OCV and the uncertainties: the worst slack was +57.0 ps and no path failed, so the ranking of failing paths is empty. The worst endpoints were the command register fed from the tracker's entry search and the order queue's head copy::

   worst slack max 57.0
   tns max 0.0
   u_cmd_out.mc_cmd[42]$_DFFE_PP_/D          917.3  860.2   57.0 (MET)   from u_tracker.entry[42].present.valid_q
   u_order_queue.head_p_value[1]$_DFFE_PP_/D 910.9  845.3   65.6 (MET)   from u_order_queue.head_ptr[3]
   u_cmd_out.mc_cmd[19]$_DFFE_PP_/D          928.3  859.3   69.0 (MET)
   u_order_queue.head_p_value[2]$_DFFE_PP_/D 910.1  829.4   80.7 (MET)

The placed report (``3_place_timing.rpt``) also gives the worst path of each group that the review named (*pacarana_mp design review*, G1). The table sets them beside the projection from release 1.2's routed slacks, the placed layouts of runs 1 and 3, and the routed layout of run 3 with sign-off's parasitics (``make ghz-closing-paths``). Placed clocks are ideal, so a clock gate's enable is timed there against the flops' edge and not the gate's earlier one.

.. list-table::
   :header-rows: 1

   * - paths
     - projected from 1.25 ns (ps)
     - placed, run 1 (ps)
     - placed, run 3 (ps)
     - routed, run 3 (ps)
   * - count increments inside core_clk
     - about -102
     - +118.1
     - +160.1
     - +30.0
   * - count writes from hclk, on the 1.0 ns bound
     - +113 at 1.25 ns
     - +255.2
     - +257.3
     - +43.9
   * - into the order queue's head copy
     - about -112
     - +65.6
     - +95.8
     - +70.6
   * - data buffer write gate enables
     - about -52
     - +194.2
     - +187.3
     - +57.2
   * - data buffer read address
     - about -50
     - +115.0
     - +116.8
     - +46.7
   * - data buffer write address
     - about -20
     - +105.9
     - +112.6
     - +49.2
   * - training loop, head to the table write pins
     - about +28
     - +142.5
     - +191.8
     - +108.0

The projection carried release 1.2's routed slacks to the shorter period on release 1.2's netlist, whose cells synthesis and repair had sized for 1.25 ns. At 1.0 ns, synthesis and the placement repair size the same logic for the new period, so none of the named paths fails. The routed slacks lie 25 to 215 ps under the placed ones, because the placed figures have no clock tree and no routes. Placed setup at SS was within the aim of 50 ps of the period from the first run, and no placed or routed path called for a change to the RTL. The grade's RTL is therefore release 1.2's, with no patch of its own, and was frozen at commit a50bab2.

Layout runs
===========

Timing in the table is sign-off's (``build/signoff_ghz``): setup in func at SS, hold at FF in each mode. Overflow is that of global routing at its end, before the detailed router, which cleared every marker in each run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - hold buffers on the routes
     - setup (ps)
     - hold func / shift (ps)
   * - 1
     - first layout; pins by the placer's pin step within the planned edges
     - 386 tracks
     - 18
     - +32.9
     - +9.1 / +6.0
   * - 2
     - routed hold repair aims at 15 ps instead of 10
     - 386 tracks
     - 396
     - +32.8
     - +10.3 / +10.3
   * - 3
     - pins in release 1.2's order, each at its place scaled to the grade's die
     - 173 tracks
     - 18
     - +30.4
     - +10.3 / +10.3

Run 1 passed every check of its sign-off but the record, which had no row for the grade yet. Its hold at FF in shift was +6.0 ps, from ``scan_in[4]`` to the first flop of its chain. The layout's constraints time the scan inputs against core_clk's mean arrival, while sign-off's shift constraints time them against scan_clk's, so the flow read this path about 4 ps better than sign-off. In func sign-off read 9.1 ps where the flow aimed at 10. Run 2 therefore aimed the routed hold repair at 15 ps (``ECO_HOLD_MARGIN``), which put 396 buffers on 411 endpoints and gave 10.3 ps in both modes, release 1.2's margin, with setup 0.1 ps lower.

Run 2's pins lay on the planned edges but not in release 1.2's order: 436 of the 447 west pins, 323 of the 331 east pins and 102 of the 125 north pins stood elsewhere in the order. The placer's pin step orders pins by the netlist, which synthesis at 1.0 ns had changed. Run 3 places every signal pin from a table of release 1.2's abstract (``flow/pin_places.tsv``, written by ``scripts/pin_places.py`` and held by a rebuilt check of the grade's sign-off), at its place along the edge scaled to the grade's die and on the next free track of its layer past the pin before it (``flow/pin_places.tcl``). The floorplan check now compares each edge's order with the table, and refuses a layout in which two pins trade places. With the pins where release 1.2's neighbours expect them, global routing ended with 173 tracks of overflow instead of 386, and the routed hold repair needed 18 buffers.

Run 3's worst setup path is a count increment inside core_clk, the path that the review expected to fail first, and the next are the lookups from ``lkp_slice_valid``, whose budget keeps the slice's 125 ps of flight (*pacarana_mp design review*, G3)::

   0.0304 core_clk  u_regs.increment[5][0]  -> u_regs.count[5][30]
   0.0306 core_clk  lkp_slice_valid         -> u_order_queue.slice_result_q[4]
   0.0439 path delay u_ahb_bridge.access_write -> u_regs.count[3][26]   (hclk to core_clk, 1.0 ns bound)

The least enable slack of the clock gates at SS is 49.3 ps in the clock report, which reads the flow's extraction, and 57.2 ps with sign-off's parasitics, on the write gate of data buffer SRAM 0. The worst hold at FF is +10.3 ps, between two tracker entries.

Figures of run 3
================

The project's own checks on run 3's layout (``make ghz-checks``) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay
     - 305.2 ps at SS (320.4 ps with the late derate), 238.1 ps at TT, 203.4 ps at FF
   * - skew
     - 26.8 ps at SS, 22.5 ps at TT, 22.6 ps at FF
   * - trunk arrivals at the regional gates
     - within 14.8 ps at SS, 12.8 ps at TT, 12.1 ps at FF
   * - clock slew
     - 50.3 ps at TT
   * - idle standard-cell power
     - 6.6% of full load (1.58 of 24.0 mW at TT)
   * - utilization, outline
     - 53.0%, core 193.1 x 107.2 um (1.80:1), die 197.4 x 111.5 um (22,015 um2)
   * - cells
     - 51,550 placed, 704 SLVT (1.4%), 43 spare modules of 15 cells
   * - scan
     - 16 chains of 576 or 577 flops, 9,224 flops, 43 spare flops apart, no wrong bit in the shift
   * - throughput at 1.0 ns, the bench's 128-cycle memory
     - 1 request a cycle, 32 GB/s at an occupancy of 128 cycles, 31.06 GB/s at 128 cycles port to port

Hold stays thin at +10.3 ps at FF, the same margin as release 1.2, and flat timing at a top may read it a few ps worse. The SRAM timing, power and drop rest on their typical views and are estimates. Run 3's whole sign-off passed 28 checks. Its rebuilt check failed, because the run started before the grade's tables were committed and before release 1.2's pin places had been built in that build folder, and its record check had no row for the grade yet. The closing run of the grade, from a clean clone, is signoff-07, which passed both and equalled run 3's figures.
