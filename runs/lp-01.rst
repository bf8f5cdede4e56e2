=======================================================
lp-01: the lower-power build from synthesis to sign-off
=======================================================

Release 1.4 puts each group of flops that one write strobe loads behind a clock gate of its own. Release 1.2's copy with ``lp/rtl.patch`` on top (``build/lp/src``) was synthesized against ``constraints/func.sdc`` and laid out with ``flow/lp_config.mk``, which runs release 1.0's floorplan, power grid, scan, trunk, gate and repair scripts with the build's settings. Thirteen layout runs were made in the working checkout from commit 64b3804 on, each with eight threads, and six clock-tree trials ran beside them on copies of a placed database, which reran the placement with their own settings file. Runs 5 and 13 were judged by sign-off in full (``make lp-signoff-run``), and the sign-offs of runs 6, 7 and 8 were stopped once the next run was under way. The steps are described in ``tools/README.rst``.

Synthesis
=========

Synthesis at 1.25 ns gave 32,092 cells and 5,176.9 um2 of standard cells, all RVT, with 270 clock gates and the 13 macros. Release 1.2's netlist had 41,083 cells and 5,805.4 um2, so the 5,216 feedback multiplexers and their select logic took 8,991 cells and 628.5 um2 (10.8% of cell area), as power-01 estimated. The first synthesis, of the RTL before its state flops were written slot by slot, gave 32,251 cells and 5,184.3 um2. The testbench of release 1.2 passed its 12 runs on the build's RTL (17 items, ``make lp-bench``), and the write-strobe gate check passed beside it (below).

Placement
=========

The first placed layout, with ideal clocks, 5% OCV and the uncertainties, missed setup at SS by 5.7 ps on the command register fed from the tracker's cancel select (``u_predict.s5_tag[5]`` to ``u_cmd_out.mc_cmd[26]``, TNS -17.0 ps, five endpoints). The clock-tree stage's repair closed it, and no path of the routed runs came within 80 ps of the period, so no path called for an RTL change. The gates' enables kept at least 133 ps at their own clock pins in every run. The 46 address flops of one tracker entry spread over 67 by 56 um, the whole tracker, because the cancel address select and the address bus are laid out bit by bit. That spread sets the tree below each address gate.

Clock structure and insertion
=============================

The latest sink is an address flop of the tracker in every run. The table gives the flow's latest mean arrival at the slow corner with the derate, from placement estimates (``4_clock_repaired.txt``), and the padding buffers that the padding pass put in to reach it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest mean sink (ps)
     - padding buffers
   * - 1
     - regional gates over entry gates ICGx2, entry buffers BUFx12f for 12 gates each
     - 410.3
     - 893
   * - 2
     - regional gates ICGx5, entry buffers BUFx16f
     - 380.4
     - 899
   * - trial
     - run 2 with sink clusters of up to 64 flops and 60 um
     - 381.9
     - 933
   * - trial
     - run 2 with 8 gates a buffer
     - 393.8
     - 1,016
   * - trial
     - 8 gates a buffer, regional gates ICGx8DC
     - 373.9
     - 963
   * - trial
     - BUFx8 entry buffers for 6 gates each
     - 373.8
     - 860
   * - trial
     - BUFx8 for 8 gates, BUFx16f and BUFx24 in the tree
     - 384.0
     - 1,097
   * - 3
     - one always-enabled gate for every four tracker entries and four order-queue slots, and one level of leaf buffers below each entry-level gate placed by the project's script
     - 409.0
     - 1,368
   * - 4
     - as run 3, the regional gate driving up to 40 entry-level gates itself
     - 413.2
     - 1,683
   * - 5
     - back to run 2's RTL and structure, outline fixed
     - 370.9
     - 862
   * - 6
     - first padding step of 24 ps, scan chains grouped by clock net
     - 368.3
     - 794
   * - 7
     - regional gates over entry gates ICGx8DC
     - 360.0
     - 906
   * - 8
     - pins kept clear of the macros flush with their edge
     - 372.6
     - 1,062
   * - 11
     - entry-level gates ICGx5, each gate padded by its latest sink
     - 358.4
     - 727
   * - 12
     - run 11 with a BUFx12f next to the loads of a gate that drives its leaf buffers itself
     - 358.4
     - 1,666
   * - 13
     - run 12 with later padding passes counting at least 15 ps a buffer
     - 358.4
     - 858

The project's clock report on the routed layouts, with the flow's extraction, gave the latest sink at SS without and with the derate:

.. list-table::
   :header-rows: 1

   * - run
     - latest sink (ps)
     - with the derate (ps)
     - skew (ps)
     - latest sink
   * - 5
     - 352.3
     - 369.9
     - 30.9
     - a padded tracker address flop
   * - 6
     - 349.7
     - 367.2
     - 34.6
     - a tracker address flop
   * - 7
     - 338.3
     - 355.3
     - 29.5
     - an SRAM read clock, padded
   * - 8
     - 352.1
     - 369.7
     - 34.4
     - a tracker state flop behind three padding buffers
   * - 11
     - 371.2
     - 389.7
     - 68.3
     - a tracker address flop behind a BUFx2 that drives six leaf buffers
   * - 12
     - 411.8
     - 432.4
     - 113.1
     - a tracker address flop behind a chain of padding buffers
   * - 13
     - 334.1
     - 350.8
     - 31.2
     - a data buffer SRAM's read clock, padded

The plan's path was 171.1 ps to the regional gate, 25.2 ps in it, 43.5 ps through one buffer to the entry-level gate, 25.2 ps in that gate and 37.8 ps in one leaf level: 302.8 ps, 317.9 ps with the derate. Run 5's latest sink at SS, with the flow's extraction, took 22.9 ps in the port buffer, 37.8 ps in the clock multiplexer, 106.7 ps in the trunk, 38.1 ps in the ICGx5, 32.7 ps in the entry buffer, 15.4 ps in the entry-level gate, 23.4 ps in one padding buffer and 75.4 ps in two leaf levels: 352.3 ps, 369.9 ps with the derate. Two stages overrun. The buffer stage costs more than planned because each entry-level gate's clock pin is 2.2 fF, so twelve of them load a buffer with about 30 fF, and the regional gate drives three to nine such buffers. Below the address gates the tree builder makes two levels, because the gate's 46 flops span the tracker; run 3 placed one level of the project's own buffers there instead, and its longer wires made the leaf slower, not faster. Run 4 dropped the entry buffers for the tracker's regions, and an ICGx8DC driving 36 clock pins at once was slower than two stages. The first padding pass counted 16 ps a buffer where one took up to 23.4 ps, so one address gate's latest flop passed the latest unpadded one by 3.7 ps; run 6 starts from 24 ps and lets the later passes add what is missing.

Run 7 made the regional gates over entry-level gates ICGx8DC cells, which took 8 ps off the latest mean sink. Its pins, placed at release 1.2's places scaled to the smaller die, put 19 of the memory returns' data pins (mc_ret_data[128] to mc_ret_data[148]) beside the data buffer's SRAMs on the east edge, which the floorplan check refused once the placed DEF was written again (run 9 rebuilt the placement with the old pin script to show it). Run 8 keeps every pin off the span of a macro flush with its edge (``flow/pin_places.tcl``), which moves no pin of releases 1.2 and 1.3, and run 10 rebuilt run 8 byte for byte. The new pins moved the placement, and the latest sink of run 8 was a tracker state flop behind three padding buffers: the padding aimed each gate's mean sink at the latest mean, and a gate whose flops spread put its latest sink 5.6 ps past the latest unpadded one (346.5 ps). Run 11 pads each gate's latest sink to the latest of all (``CLOCK_PADDING_AIM``) and makes the entry-level gates ICGx5, since an ICGx2 took 27.9 ps into the root of its tree. With the stronger gate the tree builder left out the root buffer below many gates, and a BUFx2 padding buffer then drove six leaf buffers (34 fF) in 79 ps. Run 12 puts a BUFx12f next to the loads in that case (``CLOCK_PADDING_DRIVE_CELL``), but the next pass then measured 1.6 ps a buffer and added 112 ps of BUFx2. Run 13 counts at least 15 ps a buffer in the later passes (``CLOCK_PADDING_MIN_STEP``). Its latest sink is 334.1 ps at SS, and 350.8 ps with the derate, 0.8 ps over the aim of 350 ps; it is a data buffer SRAM's read clock, padded to the latest address flop. Every one of these settings is the build's own, and releases 1.0 to 1.3 leave them unset, so their layouts do not change: release 1.0 and the 1 GHz grade, rebuilt with the changed scripts from their placement and from their macro placement, gave databases equal byte for byte to those built before.

Hold buffers and area
=====================

Runs 1 to 5 took about 8,000 hold buffers (7,985 in run 5, 665 um2), against 4,906 in release 1.0's layout. The scan chains are stitched by place, and below the entry-level gates neighbouring flops sit on different gates: 2,900 of the hold buffers were on the scan hops between address flops and 470 on those between order-queue txn and requester flops, where the derate on branches apart from the regional gate on costs each hop about 19 ps in shift. Run 6 chains the flops of one clock net together within each scan stripe (``SCAN_GROUP_BY_CLOCK``), and took 4,571 hold buffers (400 um2). Run 13 has 4,271 (376 um2), 858 padding buffers (94 um2, the BUFx12f next to the loads among them), 594 tree buffers and 270 gates. Its routed cells, taps and macros fill 53.3% of the core fixed after run 5 at 186.894 x 103.68 um, and the die is 191.2 x 108.0 um (20,651 um2) against the goal of 21,000 um2.

Equivalence
===========

The build's netlist against its own RTL is proved EQUIVALENT (``make lp-equivalence-placed``, and sign-off's equiv and rtl checks). The build's RTL against release 1.2's was tried with the equivalence checker on the build's synthesized netlist and release 1.2's RTL as the reference, with the clock gates standing for load enables (``make lp-equivalence-release12``). It ended INCONCLUSIVE (exit 2): 4,657 registers found no partner, most of them the gated fields, whose names in the reference are anonymous memory words, and 15,692 registers of the reference stayed unknown. The locked testbench therefore judges the build against release 1.2's function, on the RTL and on the final netlist. equiv-01 later proved the two RTLs equal through their netlists.

Sign-off
========

Run 13's sign-off (``make lp-signoff-run SIGNOFF_ARGS=--record``, 27 min) passed 28 checks and wrote the build's 22 rows of ``runs/signoff.csv``; only the rebuilt check failed, because the working checkout had not yet built release 1.2's pin places that it compares. Run 5's had passed the same 28. The figures beside release 1.2's (signoff-05):

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 13
     - release 1.2
   * - setup in func at SS (ps)
     - +97.3
     - +142.6
     - +114.0
   * - hold at FF, both modes (ps)
     - +10.5
     - +12.4
     - +10.0
   * - power_mw at TT, workload run
     - 71.62
     - 71.42
     - 76.40
   * - clock, sequential, combinational (mW)
     - 2.87, 4.97, 4.39
     - 2.89, 4.98, 4.17
     - 4.34, 8.40, 4.23
   * - standard cells over the run (mW)
     - 12.2
     - 12.0
     - 17.0
   * - cell area (um2)
     - 7,088
     - 6,807
     - 7,412
   * - die (um2), utilization
     - 20,651, 54.8%
     - 20,651, 53.3%
     - 21,676, 53.7%
   * - wire (um)
     - 354,750
     - 367,361
     - 410,578
   * - static drop, worse rail
     - 0.60%
     - 0.60% (4.2 mV)
     - 0.72%

By unit (``scripts/power_units.py`` on run 13's sign-off), the tracker's flops fell from 3.13 to 1.03 mW, the order queue's from 1.99 to 0.65 mW and the clock buffers from 4.28 to 2.59 mW, while the 229 entry-level gates draw 0.18 mW and the 15 regional gates 0.08 mW (0.03 mW in release 1.2, whose gates were ICGx2 cells). The project's own power check gives 13.7 mW of standard cells at full load (release 1.2: 19.4 mW) and 1.36 mW at idle (1.27 mW), an idle share of 9.9%.

The closing paths with sign-off's parasitics (``make lp-closing-paths``) put the worst register paths at +138.9 ps (count increments in u_regs), the inputs at +145.6 ps (mc_ret_valid into the data buffer's capture), the outputs at +249.6 ps (mc_cmd) and the SRAM pins at +233.2 ps. Hold at FF is +12.5 ps at the worst scan input, from an order-queue index flop to a count flop. The gates' enables keep at least 188.7 ps at SS, timed to each gate's own clock pin.

The testbench's mutants check passed with 27 of 30 drawn mutants and 19 of 20 controls caught and one control equivalent. The three survivors and the surviving control lie in release 1.0's logic (the request gate's enable, a data buffer pointer bit, an SRAM gate's test enable and the tracker's beat-1 take), as in the earlier releases, and none lies in the build's new RTL.

What was not run here: the equivalence of the build's RTL with release 1.2's was not proved (above), and the bench's draw of 30 mutants is a sample that put none into the gate enables themselves.
