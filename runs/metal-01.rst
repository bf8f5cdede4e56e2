=================================================================
metal-01: the training hold as a metal-only change on release 1.1
=================================================================

Release 1.2 adds CTRL bit 1, train_hold, which gates the retire as training takes it (``metal/rtl.patch``). The change was made on release 1.1's routed database as make rebuilds it (``eco/6_final.odb``, whose stages were unchanged against signoff-04), with no cell added, removed, moved or resized. Six layout runs were made in the working checkout between commits 40ed0e9 and 0d3f08e, each with eight threads, and the last was judged by a whole sign-off run. The steps and settings are described in ``tools/README.rst``, section Metal-only change of release 1.2.

The patch
=========

Synthesis of the 1.2 copy gave 41,096 cells, 9,224 of them registers, one more than release 1.1 (``u_regs.train_hold``). Simulated against release 1.1's routed netlist with the new register's state free, 293 of the 299 register, macro and output inputs that the new register reaches differ::

   register added u_regs.train_hold (DFFHQNx1_ASAP7_75t_R)
   ends reached by the new register 299, differing by simulation 293
   level 1: 1 signals, 10 layout nets carry them, 102 loads moved onto gated copies of 8 nets, ends still differing 10
   loads moved back 18: ends still differing 10 -> 10
   cut _10604_ (AND with the state, 1 loads): ends still differing 10 -> 6
   cut _23572_ (AND with the state, 1 loads): ends still differing 6 -> 2
   ends still differing once gated 2: u_regs.access_rdata[1]/D u_regs.train_hold/D
   cells of the new netlist rebuilt for those ends 8, signals matched by simulation and refused by the solver 5

The new netlist gates the retire (``retirable`` and the tracker's no-data valid) with the register in one AND3. Release 1.1 carries that retire on ten nets of its buffer trees, in both polarities, and 102 of their loads reach only inputs that the register reaches: the table write enables and the write clock gates' enables, the forwarding to lookups in flight, the held previous training and the order queue's entries. These loads moved onto gated copies of eight of the nets. The order queue's head copy also takes the retire as its load select, where it must stay ungated, so the 18 loads that reach only the head values went back, and the search found two cuts, one net in each table's index compare of the follow entry, whose gated copies hold the head copy. The flop's D logic and bit 1 of the read data were rebuilt from the new netlist's cones, 8 cells, on signals of the layout that the solver proved equal. Synthesis mapped the patch onto the spare types: 12 NAND2, 12 INVx2, 3 NOR2, 3 OAI22, 1 AOI21 and 1 OAI21.

``metal_assign.py verify`` compared every input of the patched netlist with the new netlist on 49,152 patterns (0 differ) and the solver proved all 299 inputs that the new register reaches equal. Sign-off's equiv and rtl checks then proved the routed layout against the new netlist and the 1.2 RTL, the spare flop paired with ``u_regs.train_hold`` by its function.

Runs
====

Timing in the table is the worst slack of a one-corner timing session at SS (setup) or FF (hold) on the flow's extraction, unless it names the flow or sign-off. In such a session release 1.1's layout reads +110.6 ps of setup, where sign-off gave +138.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - cuts and rebuilt cones matched to layout nets by simulation alone
     - the session stopped at the first edit (ODB-0370, then ODB-0372): the spares and their tie nets are dont_touch
   * - 2
     - dont_touch cleared on each pin's cell and old net while the pin is moved
     - routed, hold -15.4 ps in the flow; the patched netlist's train_hold D differs from the new one, because random patterns almost never write CTRL and a net matched by simulation carried another signal
   * - 3
     - every match proved by the solver (5 refused)
     - hold -26.4 ps at FF in shift on ``u_regs.access_rdata[1]/D``; six spare buffers at that pin then gave setup -82.3 ps on the bound of 1,250 ps from the hclk flops, and the head copy had +66.9 ps (``head_p_value[1]``), its gate and inverter in modules 45 um apart
   * - 4
     - hold delay on the short path's pin with the most setup slack; the cells joined by a net of their own in one module
     - hold met with nine spare buffers; head copy +124.4 ps; ``u_regs.count[6][1]`` +58.4 ps, because its NOR2x1 now also fed the read-back across 36 um. Whole sign-off trial: every check but electrical passed (the frozen table, equiv, rtl and the goals among them), with +86.0 ps of setup; the flop's output broke the slew limit at 14 pins (0.60 ns at SS against 0.32)
   * - 5
     - a spare buffer beside the driver of each net that a rebuilt cone reads, from the equal net nearest a free buffer (in a trial variant of the flow)
     - ``u_regs.count[6][1]`` +101.8 ps
   * - 6
     - the flop's output through a tree of spare buffers, taken before the buffers beside the drivers so that its root stands beside the flop
     - hold met with two spare buffers, +90.4 ps of setup at ``u_regs.count[6][1]``, no slew over the limit; whole sign-off: see below

Runs 2 and 3 missed the shift-mode hold check at the read data's D pin. The path of run 2 at FF::

   Startpoint: u_ahb_bridge.access_address[3]$_DFFE_PP_ (clocked by scan_clk)
   Endpoint: u_regs.access_rdata[1]$_DFFE_PP_ (clocked by scan_clk)
   121.8 v u_ahb_bridge.access_address[3]$_DFFE_PP_/QN
   186.3 ^ eco_cell_164/Y
   196.3 v spare_1_4_nand2x1_5/Y
   205.7 ^ spare_1_4_nor2x1_6/Y
   215.9 ^ u_regs.access_rdata[1]$_DFFE_PP_/D
   -14.69 slack (VIOLATED)

Release 1.1's cone of that bit meets hold with chains of hold buffers on its long branch, and the rebuilt cone joins a shorter branch, the CTRL select, at a spare gate. Delay at the D pin also lies on the long branch, which the constraints bound to 1,250 ps as a crossing from hclk, and that broke setup in run 3. From run 4 the stage puts the delay on the pin of the short path, among the new cells' inputs and the endpoint, with the most setup slack (``spare_1_4_oai21x1_9/A2``, 524.6 ps of setup slack in run 4).

Figures
=======

Sign-off's frozen check on the layout of run 6 (start: release 1.1's ``6_final.def``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - spares taken
     - 53 of 600: the flop, 32 gates of the patch, 15 buffers beside drivers, 3 buffers of the flop's tree and 2 for hold
   * - nets made and rerouted
     - 53 new nets (1,458 um), 42 rerouted (1,251 um), and one net left with its driver alone (release 1.1's read data D of bit 1)

The table of spares taken and left is ``doc/spare_cells_metal.inc``, and ``build/metal/patch/assign.txt`` names each cell's spare. The longest new nets (``make metal-nets``):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - length (um)
   * - ``metal_train_hold_root`` (the flop's tree, root buffer to two buffers)
     - 3
     - 83.5
   * - ``metal_tap_in_8`` (a read-back input, from its buffer beside the driver)
     - 2
     - 71.0
   * - ``metal_gated_4`` (gated retire to 16 loads)
     - 17
     - 70.9
   * - ``metal_hold_2`` (hold delay)
     - 2
     - 64.1
   * - ``metal_gated_9``
     - 8
     - 59.5

What was not done
=================

The cut search looks for one gated net at a time, and ranks cuts by the ends they mend, not by timing, so the two head copy cuts sit on the compare that sets that path. The hold margin at FF (10 ps) is the flow's own. No other assignment of the spares was tried once run 6 met every check.
