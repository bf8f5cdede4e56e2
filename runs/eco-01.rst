============================================================
eco-01: the count change as an ECO on the release 1.0 layout
============================================================

Release 1.1 changes the counts in ``pmp_regs`` and the address decode in ``pmp_ahb_bridge`` (``eco/rtl.patch``). The ECO takes release 1.0's routed database as make rebuilds it from the frozen sources (``base/6_final.odb``, whose stages were unchanged against signoff-02), copies the changed registers' cones from the synthesized 1.1 netlist into it, adds the spare modules and routes the changed nets. Five layout runs were made in the working checkout between commits f43e8a3 and e611a19, each with eight threads, and the last was judged by a whole sign-off run. The stages and settings are described in ``tools/README.rst``, section ECO of release 1.1.

Cones
=====

Synthesis of the patched copy gave 41,175 cells against 40,310 for release 1.0. It also restructured logic that the RTL did not change: 8,415 register, macro and output inputs have a fan-in cone of another structure, most of them in the tracker and the order queue. Only the 339 inputs inside ``u_regs`` and ``u_ahb_bridge`` were taken as candidates. Simulation on 65,536 random patterns found 256 that differ (the 224 count bits and the 32 bits of ``access_rdata``), and the solver proved 81 of the rest equal and found that ``host_state[0]`` and ``host_state[2]`` differ too, on the new alias addresses. The patch therefore copies the cones of 258 register inputs::

   ends restructured by synthesis 8415, of them in the changed modules 339
   ends shown to differ by simulation 256
   ends proved equal by the solver 81, shown to differ 2
   ends changed 258
   cells copied 1321

The sweep then removed 1,011 cells of the old cones, hold buffers of release 1.0 among them, and sign-off's equiv and rtl checks proved the patched layout against the new netlist and the patched RTL.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1 (trial)
     - cones, sweep, legalization with start cells locked only around the placer
     - 116 start cells moved by one or two sites during repair; the session stopped
   * - 2
     - start cells locked through the whole repair; new loads of a buffered signal moved to the nearest buffer of its tree
     - four loops of gates cut by the timer (``eco_cell_132/A``): a new buffer of the cone had taken its own output
   * - 3
     - the new cells' own buffers left out of the trees
     - router stopped after four rounds with 3,471 markers in the north-west corner
   * - 4
     - router called again while markers are left (it closed on the second call); repair of the routed layout
     - setup -130.4 ps, then -89.9 ps after the routed repair, TNS -5.7 ns, on the bounded paths from the hclk flops to the counts
   * - 5
     - only trees of at least 32 sinks are joined; hold buffers only where 150 ps of setup slack is left; routed repair on extracted parasitics
     - setup +110.7 ps and hold +10.2 ps in the flow, no marker; whole sign-off: every check but record passed

Run 4 failed on paths such as ``u_ahb_bridge.access_address[4]`` to ``u_regs.count[0][4]/D``, which the constraints bound to 1,250 ps as a crossing from hclk to core_clk::

   Startpoint: u_ahb_bridge.access_address[4]$_DFFE_PP_ (clocked by hclk)
   Endpoint: u_regs.count[0][4]$_DFF_P_ (clocked by core_clk)
   Path Group: path delay
    96.0  v access_address[4]$_DFFE_PP_/QN
   438.4  v hold5124/Y        (end of release 1.0's hold chain hold5118 to hold5124)
   685.2  ^ eco_cell_274/Y
   892.3  ^ hold10204/Y       (five new hold buffers on a decode net)
  1331.8  ^ u_regs.count[0][4]$_DFF_P_/D
  -130.35 slack (VIOLATED)

The same flops need delay for hold in shift, where scan_clk reaches the hclk flops about 150 ps before the core_clk flops. Release 1.0 met both with hold chains on the flop outputs. In run 4 the new cone was joined at the end of such a chain (the rule of run 2, meant for the reset tree), and the hold repair, timing on the placement estimate, added its buffers on shared decode nets that the longest paths also cross. Run 5 keeps new loads of a short tree at its root, lets a hold buffer in only where 150 ps of setup slack is left (the placement estimate read about 100 ps better than the routes in that corner), and repairs setup and hold once more after routing on the extracted parasitics. The repairs of run 5 added 882 cells, most of them hold buffers (473 in the first hold pass of the patch session, 208 more while its setup repair ran, and five in the routed repair).

Patch size
==========

Figures of sign-off's frozen check on the layout of run 5:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added (1,321 copied, 600 spares, 882 of repair)
     - 2,803
   * - cells removed (old cones)
     - 1,011
   * - cells moved or resized
     - 0
   * - nets rerouted
     - 4,126
   * - placed cells
     - 51,062 (release 1.0: 49,270)

Counter paths
=============

The counts were release 1.0's worst register paths. ``make closing-paths`` on release 1.0's layout (signoff-02's parasitics) and ``make eco-closing-paths`` on the ECO's (parasitics of the sign-off run of run 5), func at SS:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0
     - release 1.1
   * - worst to a count register
     - +143.8 ps, ``u_regs.increment[1][0]`` to ``u_regs.count[1][26]/D``
     - +137.9 ps, ``u_ahb_bridge.access_address[6]`` to ``u_regs.count[3][0]/D`` (bound of 1,250 ps, hclk to core_clk)
   * - worst from an increment register
     - +143.8 ps
     - +152.0 ps, ``u_regs.increment[6][0]`` to ``u_regs.count[6][1]/D``

Sign-off gave +138.6 ps as the block's worst setup slack in func at SS, against +143.8 ps at release 1.0.

What was not done
=================

The ECO was not tried with other repair settings once run 5 met every check. The hold margin of 150 ps for setup is a judgement from the gap between the placement estimate and the routes in one corner, not a measured bound. Most of the hold buffers mend hold in shift on functional data inputs, which the timer checks in that mode as well, as release 1.0's did.
