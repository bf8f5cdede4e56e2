==========================================================================
route-08: release 1.10's layouts, trunk taps, metal-only taps and hand-off
==========================================================================

Release 1.10 mends three failures of release 1.9's layouts that signoff-15 and the own checks after it found: release 1.2's slew, the derivative's trunk spread and the hand-off views. The runs below were made in the working checkout, from synthesis, at the layouts' fixed thread counts; signoff-16 rebuilt them from a clean clone.

Before the mends
================

The working checkout of release 1.9 (4343ad3) was laid out again from an empty build folder and gave the failures of signoff-15:

- ``make tall-checks``: FAIL checks-clock. The regional gates' trunk arrivals at SS ran from 158.6 ps (u_gate_buf, u_gate_rsp) to 196.2 ps (u_gate_trk0 to u_gate_trk3 at 194.4 to 196.2 ps), a spread of 37.6 ps against 30.
- ``make tall-handoff-check``: FAIL handoff_liberty, "hresetn has no setup against hclk (the timer found setup on none)" at all three corners.
- ``make tall-handoff-compare``: FAIL handoff_constraints in func, "hresetn setup: 2523.78 ps of slack with the delivered constraints, 2402.53 ps with the own ones" at SS, 121.2 ps apart; 89.5 ps at TT and 72.4 ps at FF. shift agreed within 0.01 ps.
- ``signoff run signoff/pacarana_mp_metal.toml --only electrical``: the slew of 19 pins of eco_net_47 at 0.327 ns against 0.32, as in signoff-15; the ECO's own electrical group passed.

The derivative's trunk
======================

Each regional and SRAM gate takes the nearest of eight tap places, two columns by four rows on the turned block (``flow/clock_trunk.tcl``). With release 1.9's netlist the tracker's four regional gates stood at x = 52.7 to 56.0 um, east of the core's middle at 54.0 um, where release 1.6 had them at 42.5 to 50.8 um. They left the north-west tap place and took the north-east one, which the data buffer's eight SRAM gates and the payload's two already held. That tap, clock_trunk_tap_1_3, then drove 14 gates over 99.2 um of wire from (82.5, 159.7), and the north-west tap was not built. The latest gates were the tracker's, 27 ps behind the others. The derivative's insertion with the late derate rose with them, from 313.0 ps to 351.6 ps.

The mend: a tap drives at most eight gates (``CLOCK_TRUNK_TAP_LOADS`` in ``flow/config.mk``), the most that any tap of release 1.0's trunk drives. Where more gates are nearest one place, they are split by place into groups, with the same k-means that places the entry buffers, and each group takes a tap of its own at its centre, moved clear of the macros. On the derivative the north-east place parts into clock_trunk_tap_1_3_0 at (56.9, 149.7) with the tracker's four gates and the payload's two, and clock_trunk_tap_1_3_1 at (88.2, 167.0) with the data buffer's eight. On the lower-power build and on the grade one place each had nine gates, and each parts into four and five. Release 1.0's largest tap drives eight, so its trunk, its layout and therefore releases 1.1 and 1.2 are unchanged by this mend.

``make tall-checks``, ``lp-checks`` and ``ghz-checks`` on the new layouts, trunk arrival spread at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.9 (signoff-15)
     - release 1.10 (this run)
   * - the derivative
     - 37.6, 32.3, 31.0 ps
     - 11.8, 9.0, 8.4 ps; insertion 307.2 ps at SS, 322.5 ps with the late derate; skew 41.1 ps
   * - the lower-power build
     - 23.1, 19.1, 17.8 ps
     - 12.6, 10.6, 9.9 ps; insertion 333.1 ps with the late derate; skew 34.0 ps
   * - the grade
     - 13.0, 10.9, 10.3 ps
     - 17.4, 15.1, 14.0 ps; insertion 323.2 ps with the late derate; skew 21.4 ps

The grade's spread rose by 4.4 ps and stays within the target. All three passed every own check on the layout.

The hand-off views
==================

hresetn reaches the first stage of its synchronizer and, since release 1.9, the gate that holds hreadyout high. One bound, ``set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]``, covered both paths. Two faults followed.

- The port reports of ``scripts/handoff_ports.tcl`` listed the worst path of each path group. The bound put both of hresetn's paths in one group, and the path to hreadyout (2,565.9 ps of slack) hid the setup against hclk (4,962.9 ps in the view, 4,844.6 ps in the block at SS), so the Liberty check found setup on no clock. The view itself had the setup and hold arcs against hclk and the combinational arc to hreadyout. The reports now read 20 endpoints of each path group and list the worst path of each check and clock; the Liberty check is unchanged.
- The delivered constraints write each output delay from the clock's reference arrival at that corner, and take that arrival back from a bound without clock latency only where the bound names its outputs with -to. The bound from hresetn named none, so on the path to hreadyout the delivered file kept the reference arrival that the own constraints leave out. The path to hreadyout now has a bound of its own, ``-from [get_ports hresetn] -to [get_ports hreadyout]``, with the same 5,000 ps, and the delivered file takes the arrival back from it: the own and delivered constraints agree within 0.01 ps in both modes at every corner. The read-back that writes the delivered file refuses a bound given -from alone that reaches an output whose delay counts from a reference, and ``handoff-check-bad`` shows it refusing release 1.9's form of the constraints.

On the derivative's layout, ``make tall-handoff``, ``tall-handoff-check``, ``tall-handoff-compare`` and ``tall-handoff-check-bad`` passed. The view and the block give the bound path to hreadyout 2,565.9 and 2,566.0 ps of slack at SS. The split changes no check in the block, since both bounds are 5,000 ps; release 1.0's clock tables from the layout made with it differ from release 1.9's in their run name alone. signoff-16 checks the views of every configuration.

Release 1.2's taps
==================

The metal-only change taps the layout nets that its new logic reads, each through a spare buffer, and cannot resize their drivers. ``make metal-slew``, new in this release, tables the slew at SS on the flow's extraction of each net that the change reroutes, in release 1.1's layout and in release 1.2's.

Run 1: the ECO's routed repair at 20% margin instead of 5% (``ECO_SLEW_MARGIN``), with the taps as before. The repair found 12 slew violations, resized 10 cells and put 5 buffers into 5 nets; one start driver, u_ahb_bridge.access_valid's flop, stays within the limit but not within the margin, since start nets are held. eco_net_47 stood at 236.9 ps in release 1.1 and rose to 334.7 ps in release 1.2. Each tap took the free spare nearest its driver in the order of the taps' names, and when eco_net_47's came, the spares beside its driver, an INVx1 with 18 loads at (31.3, 98.8), were gone: it took spare_0_2_bufx2_2 at (11.3, 54.8), 64 um away. The margin alone does not mend it.

Run 2, not laid out: the pairs of tap and spare taken nearest first over all the taps. eco_net_47 still took a spare 64 um away.

Run 3, not laid out: the bottleneck matching alone, which makes the farthest spare from its driver as near as it can be, 40.5 um; three taps then stood at 40.0 to 40.5 um.

Run 4: the bottleneck matching, and within its 40.5 um the least sum of squared distances (``scripts/metal_assign.py``). eco_net_47 takes spare_0_4_bufx4f_3, 19.6 um from its driver. Its patched netlist equals release 1.2's netlist by 49,152 simulated vectors on 11,590 ends and by the solver on 299 ends of 299. ``signoff run signoff/pacarana_mp_metal.toml --only electrical`` passed 13 of 13 items and reported that nothing failed under the pending row of release 1.2's slew.

Run 5, not laid out: the distance taken from the nearest pin of the tapped net, not from its driver. eco_net_47 took a spare 34.3 um from its nearest pin, and the change was taken back.

``make metal-slew`` on run 4, the rerouted nets over 125 ps after the change (generated; ``build/metal/patch/slew_table.tsv``):

.. list-table::
   :header-rows: 1

   * - net
     - pins before
     - slew before (ps)
     - pins after
     - slew after (ps)
     - worst pin after
   * - eco_net_47
     - 18
     - 236.9
     - 19
     - 283.0
     - eco_cell_271/A2
   * - _08542_
     - 55
     - 271.6
     - 56
     - 281.4
     - eco_cell_133/A1
   * - _13446_
     - 2
     - 131.3
     - 3
     - 275.1
     - spare_2_3_bufx4f_3/A
   * - net9527
     - 30
     - 198.3
     - 31
     - 217.3
     - eco_cell_157/A1
   * - net2299
     - 8
     - 76.3
     - 9
     - 175.1
     - spare_0_2_bufx4f_3/A
   * - _00066_
     - 6
     - 91.4
     - 7
     - 165.5
     - spare_0_3_bufx4f_3/A
   * - _00160_
     - 5
     - 99.3
     - 6
     - 153.7
     - spare_1_3_bufx2_2/A
   * - _00107_
     - 5
     - 81.6
     - 6
     - 138.5
     - spare_0_3_bufx2_2/A
   * - _00232_
     - 6
     - 134.4
     - 6
     - 132.5
     - eco_cell_269/A2
   * - _13450_
     - 2
     - 33.3
     - 3
     - 132.1
     - spare_2_4_bufx2_2/A
   * - eco_net_163
     - 2
     - 32.2
     - 3
     - 129.0
     - spare_2_3_bufx2_2/A

Of the 42 rerouted nets, three end above 250 ps: eco_net_47 (283.0 ps), _08542_, a start net of 55 pins already at 271.6 ps in release 1.0, and _13446_, a start net of two pins whose spare stands 27.6 um from its driver (275.1 ps). These are the flow's figures; the flow's extraction leaves out the cut resistances that sign-off's adds, so sign-off's figures run slightly higher, and signoff-16 gives them. Release 1.2's thinnest slew margin is therefore about 12% of the limit on these three nets.

Weaknesses
==========

- The taps are matched by distance from the tapped driver, not by the slew that each tap leaves: a weak driver far from every free spare would still pass the matching and could miss the limit. ``make metal-slew`` shows the result, and sign-off judges the limit.
- The trunk's split depends on the gates' places, so a netlist that moves gates across a tap place's edge still changes which tap drives them; the limit of eight only keeps a tap from taking two distant groups.
