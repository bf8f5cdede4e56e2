=============================
pacarana_mp integration notes
=============================

pacarana_mp connects to the mesh stop and the home agent's cache slice and snoop filter on its west edge, to the memory controller of its DDR5 sub-channel on its east edge, and to the configuration fabric, the clock and the test controller on its north edge. The die carries 24 copies, one for each sub-channel. The block is correct only if its neighbours keep the rules below. The signals are specified in *pacarana_mp port interface*, and the block's budgets in *pacarana_mp design plan*, section Timing.

Figures name the run that made them. signoff-02 is a run of make signoff, which rebuilt the routed layout from the sources and ran the whole sign-off on it, with the project's checks. Its hand-off views were written and read back by the make rules of this repository. Release 1.1 (signoff-04) is an ECO on that layout that keeps its pins, pin order, outline, clock cells and the place of every cell, which sign-off's frozen check holds, so the pin tables, the supply straps and the rules below hold for both releases. Release 1.2 (signoff-05) is a change in metal alone on release 1.1's layout. Its abstract equals release 1.1's statement by statement (``make metal-lef-compare``), so all of this holds for it too. Where a figure moved, the releases' figures are given.

Placement and pins
==================

The block is placed as a hard macro in orientation N (R0), so that its west, east and north edges face the neighbours that they were planned for. Its abstract obstructs M1 to M7 over its whole area. The die routes over the block only on M8 and M9, and reaches each signal pin from outside the edge that the pin lies on. The signal pins sit on the platform's M4 and M5 tracks (0.012 um plus a multiple of 0.048 um from the block's origin), and the block's origin must therefore lie on a multiple of 0.048 um in x and in y. Off that grid the pins lie between the die's tracks, and the router finds no access point on them.

The tables below give the pins of signoff-02, edge by edge. make handoff-pin-table writes them from the abstract LEF of the hand-off views into build/handoff_check/, and sign-off holds the committed include equal to that file.

.. include:: integration_pins.inc

Mesh stop
=========

The request link has 32 credits. The mesh stop sends a request only when it holds a credit. Its credit count is reset by core_rst_n together with the block, and both ends restart from zero. The block returns its 32 credits one a cycle once its tables are initialized, 128 cycles after the block's reset ends. To keep one request a cycle, the mesh stop must send on a returned credit within five cycles of seeing it (*pacarana_mp design plan*, section Request credits).

Cache slice and snoop filter
============================

Each stream returns one result for each accepted request, in request order, from 1 to 24 cycles after the request's cycle at the west port. A result does not come before its request has been at the port. The two streams are independent.

The slice must report a line as pending when an earlier request or a memory write for it was in progress at any time from the request's cycle at the west port to its lookup, and not only at the lookup. A writeback can finish between the speculative read and the lookup, and memory's copy read ahead of it is then stale. Only a clean miss lets the block forward memory's data.

Results for requests accepted before a core reset fall within the reset and the 128 cycles of initialization, where the block discards them. The 24-cycle bound must therefore hold across a reset too.

Home agent
==========

The home agent gets exactly one response for each accepted request that is a clean miss, and none for any other. A no-data response tells it to read memory itself. Responses come in any order and the ports have no back pressure.

A core reset ends all requests that the block has not answered, with no response. The home agent must treat each request that was accepted before the reset and is still waiting for a response from the block as if it had received a no-data response.

Memory controller
=================

The controller must:

- answer each read exactly once, with beat 0 and then beat 1, or with one cancelled answer
- treat a cancel command as a request only, and report in the answer whether it took effect
- ignore a cancel for a tag that has no read outstanding, because a cancel can arrive up to two cycles after the last answer to its read
- reset its command credit state for the block with core_rst_n, and send its first command credit no earlier than 8 core_clk cycles after core_rst_n is released at the block's port
- send no answer to a read issued before a core reset once that reset has been released

It may cancel a read without a cancel command at any time before answering it, and answers to different tags may interleave. The block holds at most 63 command credits, and a credit beyond that is dropped and counted as a protocol error. With 64 tracker entries, the block carries the full rate for a loaded round trip of up to 124 cycles from command to last beat at the ports (*pacarana_mp design plan*, section Tracker sizing).

Port timing
===========

Each neighbour must keep its side of the budgets below, in functional mode. A budget is the time outside the block, counted from the mean core_clk or hclk arrival at the block's registers. For an input it is the latest arrival at the block's pin after that edge. For an output it is what the neighbour may spend from the block's pin to its register, setup included. Minimum delays are 0, and an input must therefore not take its next value before that edge. The clock uncertainties of the specification are charged to the block. The budgets assume that each data input is driven by a BUFx4_ASAP7_75t_R, each clock by a BUFx8_ASAP7_75t_R, and that each output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - neighbour
     - ports
     - direction
     - budget
   * - mesh stop
     - req_valid, req_data
     - in
     - 500 ps
   * - cache slice and snoop filter
     - lkp_slice_valid, lkp_slice_result, lkp_sf_valid, lkp_sf_result
     - in
     - 625 ps
   * - mesh stop and home agent
     - req_credit, rsp_data_valid, rsp_data_last, rsp_data_txn, rsp_data_requester, rsp_data, rsp_nodata_valid, rsp_nodata_txn, rsp_nodata_requester
     - out
     - 560 ps
   * - memory controller
     - mc_cmd_valid, mc_cmd
     - out
     - 600 ps
   * - memory controller
     - mc_cmd_credit, mc_ret_valid, mc_ret_tag, mc_ret_beat, mc_ret_cancelled, mc_ret_data
     - in
     - 560 ps
   * - configuration fabric
     - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 2.25 ns of hclk
   * - configuration fabric
     - hrdata, hreadyout, hresp
     - out
     - 2.25 ns of hclk
   * - test controller, in shift
     - all inputs and outputs but scan_clk
     - in and out
     - 3.0 ns of scan_clk

The mean arrivals that the budgets count from are, as sign-off measured them in signoff-02 (release 1.0) and signoff-04 (release 1.1):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk, func
     - 291.6 ps, 292.0 ps
     - 226.7 ps, 227.0 ps
     - 192.3 ps, 192.5 ps
   * - hclk, func
     - 145.8 ps, 148.0 ps
     - 104.1 ps, 105.6 ps
     - 81.3 ps, 82.4 ps
   * - scan_clk, shift
     - 293.2 ps, 293.6 ps
     - 227.3 ps, 227.6 ps
     - 192.4 ps, 192.7 ps

The ECO of release 1.1 kept every clock cell in its place, but the router moved some clock wires beside the new cells, so the arrivals moved by up to 2.2 ps. In release 1.2 (signoff-05) the mean arrivals are release 1.1's to 0.1 ps, and the arrivals in its delivered constraints lie within 0.6 ps of release 1.1's, at another reference register where the nearest one to the mean changed. The delivered constraints of each release carry its own arrivals.

core_rst_n and hresetn are asserted asynchronously and need no budget outside the block. hresetn also holds hreadyout high through a gate, and the block bounds that path to one hclk period with hreadyout's output budget. No master reads hreadyout around the release, because it addresses the slave only once the synchronized reset has ended (*pacarana_mp port interface*, section AHB reset). scan_in and scan_out carry data only in shift.

Clocks and resets
=================

core_clk enters at the middle of the north edge. Its insertion delay in the block, which the mesh stop's is balanced against, is the latest arrival at a flop or SRAM clock pin as the tree gives it at the corner. It must stay at or under 350 ps at all corners. hclk is asynchronous to core_clk and enters beside it on the north edge. scan_clk is used only in shift, and the test controller holds it low in functional mode.

.. list-table:: core_clk arrival at the flops and SRAM clock pins (clock report of signoff-02)
   :header-rows: 1

   * - corner
     - latest, as the tree gives it
     - latest with the 5% derate
     - earliest with the 5% derate
   * - SS (0.63 V, 100 C)
     - 317.0 ps
     - 332.8 ps
     - 258.6 ps
   * - TT (0.7 V, 25 C)
     - 244.6 ps
     - 256.8 ps
     - 201.6 ps
   * - FF (0.77 V, 0 C)
     - 208.5 ps
     - 218.9 ps
     - 171.1 ps

The Liberty views carry the insertion of core_clk and hclk as their minimum and maximum clock tree paths, against the clock's slew at the port.

Both resets are active low and asserted asynchronously. Each enters its domain through a two-flop synchronizer and is used there as a synchronous reset. Its clock must therefore run while it is asserted, for at least 8 cycles of that clock. Either reset may be asserted alone, and the two need no order between them, because the bridge's handshake returns to idle from either side. On core_rst_n the die must reset the far ends of both credit links with the block, as the sections above require. The synchronized reset ends two to three cycles after the port's. The block then ignores requests, lookup results and memory answers while it initializes its tables for 128 cycles, and returns its 32 request credits one a cycle from the second cycle after the last initialization write. Until then each AHB access gets an ERROR response, and software polls STATUS until an access completes with OKAY. hresetn resets only the AHB side of the bridge, and the configuration and counts are kept.

In functional mode test_mode and scan_en must be 0.

Power
=====

The block's supply pins are its M7 straps, 18 for VDD and 18 for VSS, listed in the table of supply pins above. The die's M8 grid must land on all of them, with vias to each strap. Sign-off feeds each strap along its whole height. The block's drop figure therefore holds for a die grid whose M8 straps cross all 36 straps at a close pitch. The drop along an M7 strap between two M8 crossings, and all of the die's grid above the straps, belong to the die's share.

The specification's limit is 3% of 0.7 V (21 mV) on each rail. pacarana_mp is fed at its M7 straps and takes the whole 21 mV from there to the cell rails, and the die's grid down to the straps is budgeted by chip integration on top of it. signoff-02 used 5.0 mV on VDD (0.72%) and 4.8 mV on VSS (0.69%) in its sign-off run, with each SRAM charged 2.5 mW on top of its view (*pacarana_mp design plan*, section Static IR drop).

Power at TT comes from the routed design of signoff-02, with the switching of the workload's full-load window (one request a cycle at an occupancy of 128) and of its idle window (no requests and no reads in flight), in the project's power check. The SRAM views give only the energy of their clock pins and their leakage, and the specification charges each of the 13 SRAMs another 2.5 mW. That allowance is a fixed figure which no view models. It is therefore counted at idle too.

.. list-table:: Power of one copy at TT (signoff-02)
   :header-rows: 1

   * - item
     - full load
     - idle
   * - standard cells
     - 19.3 mW
     - 1.26 mW
   * - SRAMs, from their views
     - 30.3 mW
     - 1.68 mW
   * - SRAM allowance, 13 x 2.5 mW
     - 32.5 mW
     - 32.5 mW
   * - one copy
     - 82.1 mW
     - 35.4 mW
   * - 24 copies
     - 1.97 W
     - 0.85 W

Without the allowance, idle is 2.9 mW a copy and 71 mW for 24 copies. Sign-off's figure over the whole workload run of signoff-02, allowance included, is 76.3 mW a copy (1.83 W for 24), and 76.4 mW in signoff-04.

Scan
====

The block has full scan in 16 chains, from scan_in[n] to scan_out[n]. The test controller shifts them at 100 MHz on scan_clk with test_mode and scan_en at 1, which put scan_clk on all flops and open all clock gates. core_clk and hclk are not used in shift, and the shift simulation holds core_rst_n and hresetn high. scan_en reaches all scan flops and clock gates through a dedicated buffer tree.

Because the scan flop has only an inverted output, a chain's data is inverted at each flop. A chain of an odd number of flops therefore shows its input inverted at scan_out, and an even one shows it true, after as many scan_clk cycles as the chain has flops.

.. list-table:: Chains (signoff-02)
   :header-rows: 1

   * - chains
     - flops each
     - scan_out against scan_in
   * - 0
     - 577, with a lockup latch where the chain passes from the hclk flops to the core_clk flops
     - inverted
   * - 1 to 6
     - 577
     - inverted
   * - 7 to 15
     - 576
     - true

Hand-off views
==============

The Makefile builds these from the routed design, and writes their checksums into SHA256SUMS beside them:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for the die's merge
   * - LEF
     - abstract for the die's floorplan and routing, with the size of the block's die, the signal pins on M4 and M5, the supply straps on M7, and M1 to M7 obstructed
   * - Liberty
     - timing in functional mode at SS, TT and FF, each corner written in a separate session, for the die's timing with the block as one cell
   * - netlist
     - routed netlist with scan, without tap, fill and decap cells, for the die's flat timing and gate-level simulation
   * - SPEF
     - parasitics of the routed wires, one extraction with the platform's rules, for flat timing with the netlist at any of the three corners
   * - SDC
     - constraints of each mode, func and shift, at SS, TT and FF (``pacarana_mp_func_slow.sdc`` to ``pacarana_mp_shift_fast.sdc``), for timing the block with its netlist and SPEF and for the die's constraints at the block's boundary

Each constraint file reads in a plain timer, such as OpenSTA, with nothing else present. The block's own constraints count the port budgets from the mean clock arrival at the registers, which they take from a Tcl file of the sign-off tool on the built clock tree. In the delivered files that reference is written out for each clock as two numbers, the early and late arrival of its rising edge at the register nearest the mean, at the file's corner and with the block's 5% derate. A late input counts from the late arrival and an early input from the early one. An output's setup counts from the early arrival and its hold from the late one. The files are written by script from the routed database and the delivered SPEF, one corner in each session, so they follow the layout that they are delivered with. All clocks are propagated, so a file serves only with the netlist and SPEF of the same hand-off. Note that the bound on scan_out in func, a maximum delay without clock latency, is reduced by the early arrival, because the output delay would otherwise keep a reference that the bound leaves out.

make handoff-check reads all views back. The timer reads each Liberty view and must find all ports of the netlist, a setup and a hold check on each input against its clock, and a clock-to-output arc on each output. scan_clk, test_mode and scan_en are constants in functional mode and carry no arc, and htrans[0], which nothing reads, carries none either. scan_in[0] has no hold check, because its chain starts in the hclk domain while its delay is given on core_clk, and the two clocks have no hold relation. The LEF's size equals the die, and each pin lies on its planned edge, part of the edge and layer. The centre of each signal pin lies on a track of its layer in the direction of that layer, as the layout laid the tracks out. These are the tracks of the routed DEF, made by the platform's track script (M4 and M5 at 0.012 um plus a multiple of 0.048 um). The technology LEF gives other offsets (0.003 um on M4 and 0 on M5), which the layout did not use. All 903 signal pins pass on the release 1.0 layout. The netlist and the SPEF load together with parasitics on each net that has a load. The 54 outputs that drive nothing (spare SRAM read bits and adder carries) have no wire and no parasitics.

The clock tree and clock-to-output arcs of the Liberty views are nominal delays, and the die's timing derate applies to them. The setup and hold arcs of the inputs already hold the block's 5% derate (10% on the SRAMs), and must not be derated again. No clock uncertainty is in the views. make handoff-compare times each view and the routed block at the same corner, with the same constraints and with port delays counted from the clock at the block's port. With the block's derate and uncertainties applied to the views, their port timing matches the block's:

.. list-table:: Slack of the view less that of the block (signoff-02, 1,759 port checks a corner)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - SS
     - -0.10 to 0.01 ps
     - 0 to 0.01 ps
     - -0.55 to 0.43 ps
     - -0.79 to -0.16 ps
   * - TT
     - -0.08 to 0.01 ps
     - 0 ps
     - -0.61 to 0.40 ps
     - -0.54 to -0.02 ps
   * - FF
     - -0.05 to 0.01 ps
     - 0 ps
     - -0.44 to 0.11 ps
     - -0.33 to 0 ps

The block bounds its reset and scan ports by a maximum delay without clock latency, which a timing view cannot carry. Their late checks therefore differ. In release 1.1's views of signoff-16, at SS, the view gives core_rst_n 250 ps more slack than the block and scan_in 135 to 227 ps more, and scan_out 332 to 356 ps less. At TT the figures are 196 and 97 to 167 ps more, and 266 to 284 ps less, and at FF 167 and 76 to 135 ps more, and 232 to 246 ps less. hresetn's latest check is its bounded path through the gate to hreadyout, which the view carries as a combinational arc and gives within 0.4 ps of the block; its setup and hold against hclk stand in the view beside it. The die therefore times core_rst_n and hresetn as asynchronous inputs, and the scan ports in shift with the block's shift constraints. The delivered constraints give hresetn's path to hreadyout a bound of its own, from which they take back hclk's reference arrival, and agree with the block's own within 0.02 ps at every port check, mode and corner.

make handoff-compare also times the routed block in each mode at each corner twice, with the delivered SPEF and the libraries of sign-off. The first session reads the block's own constraints as sign-off reads them, on the built tree and with the sign-off tool's Tcl file. The second reads the delivered file alone. The worst setup and hold slack at each port is then compared. The own constraints credit each output path with the clock reconvergence pessimism of the clock path that its launching register shares with the reference register. A delivered file cannot name that register, and at the die the neighbour's register is not on the block's tree, so the credit is taken off the own slack before the comparison. Each port check must then agree within 0.05 ps. The timer gives slack to 0.01 ps and the files give the arrivals to 0.001 ps, so equal constraints differ by 0.01 ps at most, while the reference of a neighbouring corner is at least 20.9 ps away (the early arrival of hclk at TT and at FF).

.. list-table:: Delivered constraints against the block's own (release 1.0 layout)
   :header-rows: 1

   * - mode
     - corner
     - port checks
     - slack of the delivered less the own
     - reconvergence credit of the outputs
   * - func
     - SS
     - 1,793
     - -0.01 to 0.01 ps
     - 16.5 to 45.0 ps
   * - func
     - TT
     - 1,793
     - -0.01 to 0.01 ps
     - 12.3 to 29.9 ps
   * - func
     - FF
     - 1,793
     - -0.01 to 0.01 ps
     - 10.1 to 24.3 ps
   * - shift
     - SS
     - 1,798
     - -0.01 to 0.01 ps
     - 3.5 to 52.3 ps
   * - shift
     - TT
     - 1,798
     - -0.01 to 0.01 ps
     - 2.5 to 39.1 ps
   * - shift
     - FF
     - 1,798
     - -0.01 to 0.01 ps
     - 2.0 to 33.7 ps

The die's timing of the block's outputs with the delivered files is therefore more pessimistic than sign-off's by the credit in the last column. make handoff-check-bad must refuse an FF file that carries the SS reference, whose budgets move by 59 to 110 ps, the block's own func constraints read alone, which leave the clocks ideal without the sign-off tool's file, and a LEF with one pin half a track pitch off its track.

The delivered files and the references in them come from the layout tool's timer. In one trial on the release 1.0 layout, the FF func file was also read in OpenROAD and in OpenSTA, the latter with the delivered netlist and SPEF only. Both gave the same slacks. Against the block's own constraints in OpenROAD, whose sign-off helper picks another reference register, the inputs differed by up to 2.5 ps. This trial is not part of the make rules.

The 1 GHz grade
===============

Release 1.3 (configuration ``pacarana_mp_1ghz``) runs core_clk at 1.0 ns and is a block of its own, with its own views. It has release 1.2's ports, and its pins lie on the same edges and in the same order, each at release 1.2's place along its edge scaled to the grade's edge and moved to the nearest track, on the same layers and track grid. The die is 197.424 x 111.510 um (22,015 um2), 1.620 um wider and 0.810 um taller than release 1.2's, so a pin lies up to 1.6 um farther along its edge than in release 1.2. The supply straps follow the same plan on the wider die. The rules for the neighbours above hold unchanged in cycles. The figures of this section are those of signoff-07, the grade's closing run, and its pins are listed below (written by ``make ghz-tables`` and held by the grade's sign-off).

.. include:: integration_pins_1ghz.inc

The budgets keep their share of the period, but the lookups keep the 125 ps of flight that the slice's distance adds:

.. list-table::
   :header-rows: 1

   * - neighbour
     - ports
     - direction
     - budget at 1 GHz
   * - mesh stop
     - req_valid, req_data
     - in
     - 400 ps
   * - cache slice and snoop filter
     - lkp_slice_valid, lkp_slice_result, lkp_sf_valid, lkp_sf_result
     - in
     - 525 ps
   * - mesh stop and home agent
     - req_credit and the responses
     - out
     - 448 ps
   * - memory controller
     - mc_cmd_valid, mc_cmd
     - out
     - 480 ps
   * - memory controller
     - mc_cmd_credit and the memory returns
     - in
     - 448 ps
   * - configuration fabric
     - AHB inputs and outputs
     - in and out
     - 2.25 ns of hclk
   * - test controller, in shift
     - all inputs and outputs but scan_clk
     - in and out
     - 3.0 ns of scan_clk

The mean arrivals that these budgets count from are, at SS, TT and FF: core_clk in func 280.7, 218.3 and 185.3 ps, hclk in func 146.4, 105.5 and 83.1 ps, and scan_clk in shift 280.2, 217.5 and 184.4 ps. The grade's delivered constraints carry its own arrivals. The insertion delay of core_clk stays at or under 350 ps at every corner, as in the 800 MHz part (305.2 ps at SS). The grade's hand-off views are built and read back by ``make ghz-tables``, ``make ghz-handoff-check`` and ``make ghz-handoff-compare`` into ``build/ghz``, with the same rules as release 1.0's.

Each SRAM is charged 3.125 mW for the drop at 1 GHz, the specification's 2.5 mW scaled with the clock. The drop in signoff-07 is 7.1 mV (1.02%) on the worse rail, with each SRAM charged that figure on top of its view. Power at TT, from the grade's routed design and its workload run at 1.0 ns, is:

.. list-table:: Power of one copy of the grade at TT (ghz-01, run 3)
   :header-rows: 1

   * - item
     - full load
     - idle
   * - standard cells
     - 24.0 mW
     - 1.58 mW
   * - SRAMs, from their views
     - 37.4 mW
     - 1.68 mW
   * - SRAM allowance, 13 x 3.125 mW
     - 40.6 mW
     - 40.6 mW
   * - one copy
     - 102.0 mW
     - 43.9 mW
   * - 24 copies
     - 2.45 W
     - 1.05 W

The lower-power build
=====================

Release 1.4 (configuration ``pacarana_mp_lp``) runs core_clk at 800 MHz with release 1.2's ports, budgets and rules, and is a block of its own, with its own views. Its pins lie on release 1.2's edges and in release 1.2's order, each at release 1.2's place along its edge scaled to the build's edge and moved to the nearest track, and never beside a macro that stands flush with the edge. The die is 191.214 x 108.000 um (20,651 um2), 4.608 um narrower and 2.700 um lower than release 1.2's, so a pin lies up to 2.7 um from its place in release 1.2, and 19 of the memory returns' data pins (mc_ret_data[128] to mc_ret_data[148]) sit above the data buffer's SRAMs on the east edge. The supply straps follow the same plan on the smaller die. Release 1.7 lays the build out again inside the same abstract, so the pins below (written by ``make lp-tables`` and held by the build's sign-off) are release 1.4's. The figures of this section are those of lp-02, the layout of release 1.7, with release 1.4's (signoff-09) beside them where they changed.

.. include:: integration_pins_lp.inc

The budgets at the ports are release 1.2's. The delivered constraints count them from the register nearest core_clk's mean arrival and from the register nearest hclk's. The insertion delay of core_clk is 323.0 ps at SS, under the 350 ps that the mesh stop's is balanced to. The build's hand-off views are built and read back by ``make lp-tables``, ``make lp-handoff-check`` and ``make lp-handoff-compare`` into ``build/lp``, with the same rules as release 1.0's.

Release 1.7 keeps release 1.4's outline, pins and abstract, so the die's floorplan and its routing to the block do not change. ``make lp-lef-compare`` holds the abstract to release 1.4's (``lp/abstract_release14.lef``) statement by statement. Everything that carries the clock tree or the placement is new, and a die that takes release 1.7 must take those views together, time the block again and balance the mesh stop against the new insertion. Kept with release 1.4's views, the ports of the block would be timed up to 16 ps off (the late arrival of the core_clk reference register at SS).

.. list-table:: Views of release 1.7 against release 1.4
   :header-rows: 1

   * - view
     - release 1.7
   * - abstract LEF (outline, pins, obstructions)
     - kept, equal to release 1.4's
   * - GDS
     - new, same outline and pins
   * - netlist
     - new, take with the SPEF
   * - SPEF
     - new, take with the netlist
   * - Liberty at SS, TT and FF
     - new clock arrivals, take with the netlist
   * - constraints of both modes
     - new reference-register arrivals
   * - scan chains
     - stitched again by place, same ports and chain count, new order

.. list-table:: core_clk insertion and the reference registers' arrivals (ps, early and late)
   :header-rows: 1

   * - figure
     - corner
     - release 1.4 (signoff-09)
     - release 1.7 (lp-02)
   * - core_clk insertion, latest sink
     - SS
     - 334.1
     - 323.0
   * - core_clk insertion, latest sink
     - TT
     - 260.1
     - 248.5
   * - core_clk insertion, latest sink
     - FF
     - 223.8
     - 212.4
   * - core_clk reference register
     - SS
     - 279.2, 335.8
     - 270.0, 319.9
   * - core_clk reference register
     - TT
     - 216.6, 260.8
     - 209.8, 247.3
   * - core_clk reference register
     - FF
     - 185.0, 219.9
     - 175.2, 211.7
   * - hclk reference register
     - SS
     - 136.3, 163.9
     - 136.3, 164.0
   * - hclk reference register
     - TT
     - 97.7, 116.9
     - 98.2, 117.4
   * - hclk reference register
     - FF
     - 76.5, 91.2
     - 77.3, 92.1

The reference registers are ``u_regs.count[2][1]`` for core_clk and ``u_ahb_bridge.read_data[1]`` for hclk in release 1.7, against ``u_tracker.entry[60].present.address_q[9]`` and ``u_ahb_bridge.read_data[6]`` in release 1.4. Release 1.4's figures at TT and FF come from its views rebuilt from a clean clone of its commit, whose final DEF equalled signoff-09's.

Power at TT, from the build's routed design and its workload run, is below, beside release 1.2's. Idle power barely moves, since the regional gates already close at idle, so the idle share rises as full load falls. Release 1.4's layout drew 13.7 mW of standard cells at full load and 1.36 mW at idle (lp-01, run 13); release 1.7's more hold buffers add about 0.3 mW of combinational power.

.. list-table:: Power of one copy of the lower-power build at TT (lp-02)
   :header-rows: 1

   * - item
     - full load
     - idle
     - release 1.2, full load
     - release 1.2, idle
   * - standard cells
     - 14.1 mW
     - 1.30 mW
     - 19.4 mW
     - 1.27 mW
   * - SRAMs, from their views
     - 30.3 mW
     - 1.68 mW
     - 30.3 mW
     - 1.68 mW
   * - SRAM allowance, 13 x 2.5 mW
     - 32.5 mW
     - 32.5 mW
     - 32.5 mW
     - 32.5 mW
   * - one copy
     - 76.9 mW
     - 35.5 mW
     - 82.2 mW
     - 35.5 mW
   * - 24 copies
     - 1.85 W
     - 0.85 W
     - 1.97 W
     - 0.85 W

The derivative for a turned slot
================================

Release 1.6 (configuration ``pacarana_mp_tall``) is the lower-power build laid out again for a die whose memory controllers sit on its north and south edges, and is a block of its own, with its own views. Its ports, budgets and rules for the neighbours are release 1.4's. Only the edges move:

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
   * - south
     - mesh stop, cache slice and snoop filter, home agent
     - req_*, lkp_*, rsp_*
   * - north
     - memory controller
     - mc_cmd*, mc_ret_*
   * - west
     - configuration fabric, clock and test controller
     - AHB ports, core_clk at the middle of the edge, hclk, scan_clk, both resets, test_mode, scan_en, scan_in, scan_out
   * - east
     - none
     - none

A copy on the die's north edge, whose controller lies to its north, is placed as drawn (R0). A copy on the die's south edge is the same block mirrored about the x axis, and the die makes the mirror by its placement, for instance with the block in orientation MX (FS in DEF). No copy may be turned by 90 degrees, because the poly of its gates would then cross that of the die's. The die is 191.16 um tall, 0.024 um more than a multiple of 0.048 um, so the mirror takes every M4 track of the block onto another, and the block's origin must lie on a multiple of 0.048 um in either orientation.

A mirrored copy keeps the order of the pins along its north and south edges read west to east, core_clk at the middle of its west edge, and its supply straps, which run north to south over the whole height and keep their places across the width. It swaps its south and north edges, and with them the sides of its mesh stop and its memory controller. Along the west edge its pins lie in the reverse order, so that the AHB pins are in the north part of that edge and the scan ports in the south part.

One set of views serves both copies: one GDS, one LEF, the Liberty views, one netlist, one SPEF and the constraint files. The LEF's SYMMETRY allows the mirror, and the die's placement makes it. The timing views need no change, because a mirror keeps the length, layer and neighbours of every wire. The views are built and read back by ``make tall-tables``, ``make tall-handoff-check`` and ``make tall-handoff-compare`` into ``build/tall/handoff``, with the same rules as release 1.0's. The pins are listed below (written by ``make tall-tables`` and held by the derivative's sign-off).

.. include:: integration_pins_tall.inc

Estimates
=========

The SRAMs (fakeregfile_128x64 and fakeregfile_64x64) have a typical view only, which all corners use with a 10% derate. Their access and setup times in the Liberty views at SS, TT and FF, the SRAM power above and the static drop therefore rest on that view and are estimates.
