=============================
pacarana_mp integration notes
=============================

pacarana_mp connects to the mesh stop and the home agent's cache slice and snoop filter on its west edge, to the memory controller of its DDR5 sub-channel on its east edge, and to the configuration fabric, the clock and the test controller on its north edge. The block is correct only if its neighbours keep the rules below. Port timing and pin sides are given in *pacarana_mp design plan*, sections Timing and Floorplan, and the signals in *pacarana_mp port interface*.

Mesh stop
=========

The request link has 32 credits. The mesh stop sends a request only when it holds a credit, and its credit count is reset by core_rst_n together with the block, so both ends restart from zero. The block returns its 32 credits one a cycle once its tables are initialized, 128 cycles after its own reset ends. To keep one request a cycle, the mesh stop must send on a returned credit within five cycles of seeing it (*pacarana_mp design plan*, section Request credits).

Cache slice and snoop filter
============================

Each stream returns exactly one result for every accepted request, in request order, from 1 to 24 cycles after the request's cycle at the west port. A result never comes before its request has been at the port. The two streams are independent.

The slice must report a line as pending when an earlier request or a memory write for it was in progress at any time from the request's cycle at the west port to its lookup, and not only at the lookup. A writeback can finish between the speculative read and the lookup, and memory's copy read ahead of it is then stale. Only a clean miss lets the block forward memory's data.

Results for requests accepted before a core reset fall within the reset and the 128 cycles of initialization, where the block discards them. The 24-cycle bound must therefore hold across a reset too.

Home agent
==========

The home agent gets exactly one response for every accepted request that is a clean miss, and none for any other. A no-data response tells it to read memory itself. Responses come in any order and the ports have no back pressure.

A core reset ends every request that the block has not answered, with no response. The home agent must treat every request that was accepted before the reset and is still waiting for a response from the block as if it had received a no-data response.

Memory controller
=================

The controller must:

- answer every read exactly once, with beat 0 and then beat 1, or with one cancelled answer;
- treat a cancel command as a request only, and report in the answer whether it took effect;
- reset its command credit state for the block with core_rst_n, and send its first command credit no earlier than 8 core_clk cycles after core_rst_n is released at the block's port;
- send no answer to a read issued before a core reset once that reset has been released.

It may cancel a read on its own at any time before answering it, and answers to different tags may interleave. The block holds at most 63 command credits. With 64 tracker entries, the block carries the full rate for a loaded round trip of up to 125 cycles from command to last beat at the ports (*pacarana_mp design plan*, section Tracker sizing).

Clock and resets
================

core_clk enters at the middle of the north edge. Its insertion delay in the block is at most 350 ps at every corner, to balance the mesh stop's. hclk is asynchronous to core_clk and enters in the north-west. scan_clk is used only in shift, when test_mode selects it for every flop. Both resets are active low and asserted asynchronously, and each must be held for at least 8 cycles of its own clock.

Power
=====

The block's supply pins are its M7 straps. The die's M8 grid must land on them, and those landing points are the feed points used in sign-off. Static IR drop is held to 3% of 0.7 V (21 mV) per rail from the feed points to the cell rails, which is the block's whole share. The die's grid down to the landing points is not included, and its drop adds to the block's. The grid allows 6.8 mW for each of the 13 SRAM macros clocked on every cycle (*pacarana_mp design plan*, section Static IR drop).

Scan
====

The block has full scan in 16 chains, scan_in[15:0] to scan_out[15:0], shifted at 100 MHz on scan_clk with test_mode and scan_en at 1. scan_en also opens every clock gate. In functional mode test_mode and scan_en must be 0. Every chain's data is inverted at each flop.

Hand-off views
==============

The Makefile builds these from the routed design:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for the die's merge
   * - LEF
     - abstract for the die's floorplan and routing
   * - Liberty
     - timing at SS, TT and FF, each corner written on its own
   * - netlist
     - routed netlist with scan
   * - SPEF
     - extracted parasitics for the die's timing
   * - SDC
     - constraints of each mode, func and shift
