=======================
pacarana_mp design plan
=======================

pacarana_mp sits beside a home agent and predicts, for every coherent request, whether the line will miss in both the cache slice and the snoop filter. Two tables of 8,192 four-bit saturating counters, one indexed by the page number and one by the requesting load's PC hash, are read and summed, and on a predicted miss a DRAM read leaves for the memory controller six cycles after the request, in parallel with the slice and snoop-filter lookups. A tracker holds each read until its lookup results are in. On a clean miss the returned line is forwarded to the home agent, and otherwise the read is cancelled or its data dropped. Every result trains both counters. One block serves one DDR5 sub-channel, and the die carries 24 copies. It is built in ASAP7 at 800 MHz as one flat level, pacarana_mp, of about 48,000 placed cells and 13 SRAM macros. A partition boundary would cut the training loop around the counter SRAMs, and a flat run of this size lays out in minutes, so there is no hierarchy.

What is seen at the ports and registers is specified in *pacarana_mp port interface*. This document gives the micro-architecture, the budgets, the floorplan, the clock and power structure and the verification plan.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - core_clk
     - mesh PLL, port at the middle of the north edge
     - 1.25 ns
     - 40 / 10 ps
   * - hclk
     - configuration fabric, north-west, asynchronous to core_clk
     - 5.0 ns
     - 150 / 10 ps
   * - scan_clk
     - test controller, north edge
     - 10.0 ns
     - 300 / 10 ps

There are two modes. In func, test_mode and scan_en are 0. In shift, both are 1, and a clock multiplexer at the root of each domain (u_core_clock_mux and u_hclk_mux, selected by test_mode) puts scan_clk on every flop. Every clock gate has its test enable on scan_en, so all gates are open in shift.

core_rst_n and hresetn are asserted asynchronously at their ports. Each goes through a two-flop synchronizer into its own domain and is used from there as a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. Only control state is reset. Payload flops, SRAM contents and the counter tables are not.

Core reset alone
   While the synchronized core reset is asserted, every clock gate of the core domain is held open so that the synchronous resets take effect. The block returns no request or command credits, ignores req_valid, and discards lookup results and memory answers. Every request, read and buffered line is ended without a response. The bridge's hclk side sees the core domain in reset through a synchronizer and ends an access with an ERROR response. The core side of the bridge arms again only once it has seen the request signal low after its reset, so the first access after the reset completes normally. The far ends of both credit links reset with core_rst_n, as *pacarana_mp port interface*, section Core reset, requires.

hresetn alone
   Only the hclk side of the bridge is reset. The configuration registers and counts are kept, and the core keeps predicting and forwarding. An access in progress may or may not take effect and gets no response, and the handshake returns to idle from either side. hreadyout must be high throughout an AHB reset, which a synchronous reset reaches two cycles late, so hresetn itself holds it high through an OR gate. After the release the synchronized reset keeps it low until the slave can take a transfer.

Table initialization
   When the synchronized core reset ends, the initialization sequencer writes row r of all eight counter SRAMs in its cycle r, every nibble 8, with the full write mask. The 128 rows take 128 cycles, all eight SRAMs in parallel. The gates stay open throughout. In the cycle after the last write, ready rises, and the first of the 32 request credits is on req_credit in the cycle after that. Requests, results and answers that arrive before then are discarded.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - pmp_req_in
     - request input register at the west edge, request credits
   * - pmp_predict
     - hashes, counter reads, forwarding, sum and threshold, address check, decision
   * - pmp_counter_tables
     - table P (page number) and table C (PC hash), four fakeregfile_128x64 each, initialization sequencer
   * - pmp_train
     - one training a cycle, broadcast of each write, the previous write held one cycle
   * - pmp_order_queue
     - every request in order from capture until both lookup results are in (32 slots), retirement
   * - pmp_tracker
     - TRACKER_ENTRIES speculative reads, line address and state in flops, payload in one fakeregfile_64x64
   * - pmp_cmd_out
     - read and cancel commands, command credits
   * - pmp_data_buffer
     - 32 lines in four fakeregfile_64x64, return capture at the east edge, send arbiter, read register
   * - pmp_rsp_out
     - data and no-data response registers at the west edge
   * - pmp_ahb_bridge
     - AHB-Lite slave on hclk, four-phase handshake into core_clk
   * - pmp_regs
     - configuration, counts, status
   * - wrappers
     - pmp_sram_128x64, pmp_sram_64x64, pmp_clock_gate, pmp_clock_mux, pmp_sync, pmp_reset_sync

Each table is split into four banks. Bits 12:11 of the 13-bit index select the bank, bits 10:4 the row, and bits 3:0 the 4-bit counter within the 64-bit row. A lookup reads one bank of each table, and a training writes one nibble of one bank in each through the write mask. The index folds are given in *pacarana_mp port interface*, section Prediction and training.

Request path
============

Cycle 0 is the request's cycle at the west port. A stage register sK holds the request during its cycle K.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - place
   * - 0
     - request at the port, captured into s1 (load-enable flops on the free-running clock)
     - west edge
   * - 1
     - hashes, read enable and row to one bank of each table, order-queue slot allocated
     - between the west edge and the cluster
   * - 2
     - counter read data, bank and nibble select, forwarding from trainings, line address compared with live tracker entries and with the requests in cycles 3 to 5
     - cluster channels, tracker
   * - 3
     - sum P + C, forwarding into the held values
     - cluster
   * - 4
     - threshold and resource checks, decision, command credit reserved, tracker entry chosen, order-queue write of indexes, values, issued and tag
     - cluster
   * - 5
     - tracker allocation (entry flops and payload row), command register loaded, order-queue slot marked ready
     - east of the cluster, east edge
   * - 6
     - mc_cmd at the port
     - east edge

A predicted miss is sent in cycle 6 or not at all. It is suppressed when prediction is disabled, no command credit is held, every tracker entry is in use, the line is already live, or the tables are initializing. A read that left after the slice lookup would save nothing. A match with an older request in cycles 3 to 5 counts only if that request is sent as a read. Reads take the command port ahead of cancels, which wait in the tracker.

Data path
=========

Cycle 0 is the beat's cycle at the east port.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - place
   * - 0
     - beat at the port, captured into load-enable flops on the free-running clock
     - east edge
   * - 1
     - tag lookup and tracker decision, payload row read at beat 0, line allocated at beat 0, buffer write
     - tracker, buffer
   * - 2
     - send arbiter, buffer read once the line is sendable and the output is free, payload row into the line's flops
     - buffer
   * - 3
     - read register (data, last, txn, requester)
     - beside the buffer
   * - 4
     - bus crosses the width to the output register
     - south band, west edge
   * - 5
     - rsp_data at the port
     - west edge

Training loop and forwarding
============================

The order queue retires its head in cycle R. pmp_train writes both tables at the end of cycle R with a 4-bit write mask and, in the same cycle, broadcasts the indexes and new values. At the end of cycle R every held value of the same index takes the new value: the s3 and s4 value registers as they move on, the order queue's write port of cycle 4, and every order-queue slot whose values are filled. The s2 to s3 capture takes the current training if its index matches, otherwise the previous cycle's training if its index matches, otherwise the SRAM data. The previous training is needed because the request then in cycle 2 sampled its read address on the edge that wrote it, and the SRAM wrapper returns the old word when a read and a write of one row fall on the same edge.

Each training therefore starts from the counter's current value. After any run, each table equals the in-order application of every result to its initial contents, whatever the spacing of requests on one index. The prediction sum uses the s3 values, which gives the visibility rule of *pacarana_mp port interface*, section Prediction and training.

The loop runs from the head's held value through the saturating step to the write data and index compare, and back into the held value of the next head. It closes in one cycle and cannot be pipelined, because back-to-back results on one index must chain, each from the value the previous one wrote. The head's fields sit in a dedicated register so that no slot multiplexer lies in the loop. Its flops are placed in the channel between the two tables, beside the SRAM write pins.

Order queue and retirement
==========================

The order queue has 32 slots, one for each request credit. A request takes a slot at the end of cycle 1. A lookup result is captured at the west edge and processed in the next cycle, so even a result one cycle after its request finds its slot. Each stream has its own pointer, since the two streams return in request order but independently of each other. The slot receives the prediction's indexes, values, issued bit and tag at the end of cycle 4 and is marked ready at the end of cycle 5.

The head retires when it is ready and both results are in, one request a cycle. Retirement trains both counters (+1 on a clean miss, -1 otherwise, saturating at 0 and 15), resolves the tracker entry if a read was sent, and sends a no-data response for a clean miss that has no live read. The request's credit is returned in the next cycle.

Retirement is held for one cycle whenever the tracker sends a no-data response for a read that was already resolved. That response takes the no-data port, and the hold makes sure the order queue has no response of its own for the port in the same cycle.

Tracker
=======

The tracker holds TRACKER_ENTRIES reads. An entry's line address and state are in flops, and its payload (txn and requester) is in one row of a fakeregfile_64x64, at the row given by its tag. The entry is chosen in cycle 4 as the lowest one not in use, and allocated at the end of cycle 5. In cycle 2 every entry in use compares its line address with the request's.

An entry stays in use until its read has been answered and its request has retired, and until any no-data response owed for it has been sent. It is released in the cycle after the later of these. The tag is therefore never reused while an answer, a result or a response for it is outstanding.

An answer is registered at the port and decided in the next cycle, against the entry as it stood in the port's cycle. An entry allocated at the end of that cycle had no read on the link yet, so the tracker keeps the allocation's tag for a cycle and treats an answer on it as one for an idle tag, which is dropped and counted.

The payload row is read at beat 0 and carried with the line in flops beside the buffer, so a response never depends on a payload row that may already be reused. The row is also read when a resolved clean read ends without data, to address the no-data response.

When the result is a clean miss, each beat is forwarded from the buffer once it is in, beat 0 ahead of beat 1. When the read was cancelled or its data lost, a no-data response is sent instead. A cancel waiting for the command port is withdrawn when any answer for its tag arrives. An entry whose line was lost at beat 0 waits for beat 1 before it is freed, and the line compare of a new request treats an entry being freed in that cycle as still in use. On any other result the read is cancelled if no beat has arrived, and any data is dropped on arrival or freed from the buffer. A cancel is sent only in a cycle with no read and a credit left after that cycle's read decision.

Data buffer
===========

The buffer holds 32 lines in four fakeregfile_64x64. Quarter q holds bits 64q+63 to 64q of every beat, and beat b of line L is in row 2L+b, so each beat is one write and one read of all four macros. A line is allocated at its beat 0 and freed after its beat 1 is read, or when the tracker drops it. With no free line at beat 0, both beats are dropped and the read ends as lost.

A round-robin arbiter in cycle 2 chooses among lines whose next beat is in and sendable, beat 0 of a line before its beat 1. Lines wait in the buffer only when their data arrives before the lookup results or while the port sends other lines. Results come no later than cycle 24 of the request and the read leaves in cycle 6, so a line waits for its results for at most about 20 cycles. At 0.5 lines a cycle that is about 10 lines, and the port drains a line every two cycles, so 32 lines leave room for bursts.

No-data responses
=================

Every clean miss gets exactly one response. A no-data response comes from one of two places:

- the order queue, at retirement, for a clean miss with no read sent, or whose read was answered without data (cancelled or lost) before retirement;
- the tracker, after retirement, for a resolved clean read whose answer is cancelled or whose data is lost. When the answer and the resolve fall in one cycle, the tracker sends it.

The tracker's response is registered in the cycle after the answer and has priority at the no-data port. Retirement is held in that cycle, so two no-data responses never fall due together, and the entry stays in use until the response is sent.

Counts
======

Each unit raises a one-cycle event, and pmp_regs registers the events once before they reach the counters so that the cfg gate can be opened a cycle ahead.

.. list-table::
   :header-rows: 1

   * - count
     - event
     - raised by
   * - COUNT_REQUESTS
     - request accepted
     - pmp_req_in
   * - COUNT_PREDICTED
     - predicted miss
     - pmp_predict
   * - COUNT_ISSUED
     - read sent
     - pmp_predict
   * - COUNT_SUPPRESSED
     - predicted miss not sent
     - pmp_predict
   * - COUNT_USEFUL
     - line made sendable
     - pmp_tracker
   * - COUNT_WASTED
     - resolved not clean (order queue), or no-data response for a sent read (tracker)
     - pmp_order_queue, pmp_tracker
   * - COUNT_ERRORS
     - request without credit, result with no waiting request, answer for an idle tag or out of order, command credit beyond 63
     - pmp_req_in, pmp_order_queue, pmp_tracker, pmp_cmd_out

Every sent read raises exactly one useful or wasted event. Error events of one cycle add together.

Budgets
=======

Core area
---------

.. list-table::
   :header-rows: 1

   * - item
     - count
     - unit area
     - area
   * - scan flops (SDFHx1)
     - 9,500
     - 1.35 x 0.27 um
     - 3,463 um2
   * - other cells
     - 38,000
     - about 0.1 um2
     - 3,800 um2
   * - fakeregfile_128x64
     - 8
     - 8.36 x 33.6 um
     - 2,247 um2
   * - fakeregfile_64x64
     - 5
     - 8.36 x 28.0 um
     - 1,170 um2
   * - total
     -
     -
     - 10,680 um2

At 53% utilization the core is 10,680 / 0.53 = 20,150 um2. With the width 1.8 times the height, the height is sqrt(20,150 / 1.8) = 106 um and the width 190 um.

The layout derives the core from the synthesized netlist instead: its cell area with the scan flops swapped in, times the growth from that netlist to the routed cells, plus taps and macros, over 0.53. The first layouts took a growth of 1.06 and ended at 55.5% after routing (route-02), where the growth was 1.137. With 1.14 the core is 192.0 x 106.7 um, and the routed layout is at 52.7% (route-03). Measured on route-03, 7,261 um2 of cells (growth 1.13), about 115 um2 of taps and 3,418 um2 of macros give a core of 20,370 um2 for exactly 53%, that is 191.5 x 106.4 um at 1.8:1. That outline was fixed at RTL freeze, and the layout now takes it in place of the derived core, rounded down to whole rows and sites (191.484 x 106.380 um).

Clock
-----

The core_clk insertion delay must stay at or under 350 ps, the skew over flops and SRAM clock pins at or under 80 ps, and the trunk arrivals at the regional gates within 30 ps of each other, at every corner. The insertion delay is the latest arrival at a flop or SRAM clock pin from the core_clk port, as the tree gives it at the corner, because the mesh stop's insertion that it balances is given the same way. The 5% OCV derate of the timing checks would add about 18 ps at SS. Skew and the trunk spread are taken on the derated late arrivals. The path at SS, as planned:

.. list-table::
   :header-rows: 1

   * - stage
     - delay at SS
   * - clock multiplexer
     - 45 ps
   * - trunk, three buffer stages
     - 90 ps
   * - regional gate (ICGx1)
     - 55 ps
   * - leaf tree, two levels of 46 ps
     - 92 ps
   * - sum
     - 282 ps
   * - with the 5% derate
     - 296 ps

This leaves 54 ps against 350. Of the 80 ps of skew, the trunk spread takes 30 ps and the leaf trees the rest. These stage delays are estimates until the tree is built.

As built, the path and every gate are given stage by stage in *pacarana_mp clock tree*. The budget left out the port buffer that sign-off requires on every switching input (about 23 ps at SS), and the trunk's wires of about 100 um from the root to each branch add some 15 ps to its cells. With LVT trunk cells and each gate at the mean of its sinks, route-03 reached 341.4 ps at SS (358.4 ps with the derate). SLVT trunk cells, multiplexer and gates took about 30 ps off the trunk, and a gate at the middle of the box around its sinks no longer lets a few far flops set the common latency (route-04 and route-05). The closing layout's insertion is 317.0 ps at SS, 332.8 ps with the derate, and its clock slew at TT is 45.1 ps against the limit of 60 ps (signoff-02).

Tracker sizing
--------------

The sub-channel's 25.6 GB/s is 0.5 lines of 64 bytes a cycle at 800 MHz. By Little's law the entries needed are 0.5 times an entry's occupancy, counted from allocation to reuse. That occupancy is the round trip from command to last beat at the ports plus four of the block's own cycles. The entry is chosen in the request's cycle 4, two cycles before its command, and after the last beat at the port the answer is decided a cycle later and the entry is released the cycle after that. 64 entries give an occupancy of 128 cycles at the full rate, so they carry 25.6 GB/s up to 124 cycles port to port. At 128 cycles port to port the occupancy is 132, and 64 entries carry 64 / 132 lines a cycle, which is 64 / 132 x 64 B x 0.8 GHz = 24.8 GB/s. The sustained workload runs at an occupancy of 128, and both figures are reported.

TRACKER_ENTRIES (48 to 64, capped at 64 by the 6-bit tag) is set after the first trial synthesis to bring the placed cells nearest 48,000. With fewer than 64 entries, the full rate holds up to an occupancy of twice the entry count (93 cycles port to port for 48, which carry 19.2 GB/s at an occupancy of 128), and the throughput goal is then listed as open with that figure.

Request credits
---------------

A request's last result comes by cycle 24 and its credit is returned 2 to 3 cycles later, in cycle 27 at the latest. The credit can carry a new request in cycle 28 at the earliest, so one request a cycle needs at least 28 credits. With 32, the full rate holds as long as the mesh stop sends on a credit within five cycles of seeing it.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - planned
     - limit
     - use of the spare cycle
   * - request to command
     - 6 cycles
     - 7
     - a register stage on the west-to-east crossing between the cluster and the east edge, if placement needs it
   * - return to response
     - 5 cycles
     - 6
     - a register at mid-width on the 256-bit bus, if placement needs it

Static IR drop
--------------

The limit is 3% of 0.7 V, 21 mV on each rail. Sign-off charges each SRAM the clock-pin energy of its Liberty view, 1.345 pJ on every rising and falling edge of rclk and of wclk, and adds the 2.5 mW of the specification. A macro clocked on every cycle draws 4 x 1.345 pJ x 0.8 GHz = 4.3 mW from its view, 6.8 mW in all. The grid is sized for all 13 macros at that figure (88 mW). Each counter bank's clocks are gated by its own read and write, so with indexes spread evenly over the banks a bank is clocked about a quarter of the time (1.1 + 2.5 = 3.6 mW), while the four buffer macros run every cycle at 6.8 mW. These figures rest on a typical-only view and are estimates.

In a hierarchy the drops of the levels add, so the limit is shared between them. pacarana_mp is the only level of this project, fed at its M7 straps, and takes the whole 21 mV from those points to the cell rails. The die's grid above them is not part of this figure, and its drop is budgeted by chip integration.

The 1 GHz grade
---------------

Release 1.3 runs core_clk at 1.0 ns with hclk and scan_clk unchanged, and behaves cycle for cycle as release 1.2. The mesh stop, the cache slice and the memory controller run on the faster clock too, and their outputs and inputs are registered at their edges, so each port budget keeps its share of the period (0.8 of the 800 MHz figure). Wire flight does not scale. The lookups get 125 ps more than the requests because the slice is farther away, and that 125 ps stays.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block at 800 MHz
     - outside the block at 1 GHz
   * - req_valid, req_data
     - 500 ps
     - 400 ps
   * - lookup results
     - 625 ps
     - 525 ps (400 + 125 of flight)
   * - req_credit, responses
     - 560 ps
     - 448 ps
   * - mc_cmd_valid, mc_cmd
     - 600 ps
     - 480 ps
   * - mc_cmd_credit, memory returns
     - 560 ps
     - 448 ps
   * - AHB, on hclk
     - 2.25 ns
     - 2.25 ns
   * - every port in shift, on scan_clk
     - 3.0 ns
     - 3.0 ns

The hclk to core_clk crossing stays bounded to one core_clk period, now 1.0 ns. Uncertainty (40 ps setup and 10 ps hold on core_clk) and the clock targets (insertion at most 350 ps at every corner, skew at most 80 ps, trunk arrivals within 30 ps) do not scale, since they come from the tree and the mesh stop's insertion, not from the period.

Each SRAM is charged 3.125 mW for the drop, the 2.5 mW of the specification scaled from 800 MHz to 1 GHz. With the clock-pin energy of its view, a macro clocked every cycle draws 4 x 1.345 pJ x 1 GHz = 5.4 mW, 8.5 mW in all, and the grid of release 1.0 serves it unchanged.

At 1 GHz the sub-channel's 25.6 GB/s is 0.4 lines a cycle, and 64 entries carry it up to an occupancy of 160 cycles. A DRAM round trip is set by the DRAM, so the 160 ns that was 128 cycles at 800 MHz is 160 cycles at 1 GHz, an entry is held 164, and 64 entries carry 64 / 164 x 64 B x 1 GHz = 25.0 GB/s. Full rate would need 0.4 x 164, about 66 entries, more than the 6-bit tag allows. The testbench's memory answers in a fixed 128 cycles, which is 128 ns at 1 GHz, so its figures at 1.0 ns are those of a memory faster than the DRAM.

The grade's core is derived from its own netlist as release 1.0's was, with the same growth of 1.14 and 53% utilization. The netlist synthesized at 1.0 ns has 5,869 um2 of cells and 672 um2 of scan growth, which with 113 um2 of taps and 3,418 um2 of macros gives 193.1 x 107.2 um. Its die of 197.4 x 111.5 um (22,015 um2) lies under the ceiling of 23,800 um2, 10% over the 800 MHz part, which caps what upsizing and repair may add. The outline was fixed at the grade's RTL freeze.

The lower-power build
---------------------

Release 1.4 is release 1.2's function at 800 MHz with less power and a smaller die, for a package budget set by the 24 copies at full load. It is laid out from synthesis as configuration pacarana_mp_lp.

Over the testbench's workload run release 1.2 draws 76.4 mW at TT, of which 43.9 mW is in instances and 32.5 mW is the SRAMs' configured 2.5 mW each. Sign-off gives 8.40 mW to flops, 4.28 mW to clock buffers, 4.24 mW to other logic and 26.9 mW to the SRAMs' own views (internal 35.9, switching 6.3, leakage 1.7 mW), so the standard cells draw 17.0 mW over the run, about 0.87 of which is at full load. The tracker's flops draw 3.13 mW and the order queue's 1.99 mW, while each register of theirs is loaded on one event of its entry and clocked on every edge. Every such register is a load-enable flop with a feedback multiplexer, since ASAP7 has no enable flop. Run power-01 gives the breakdown by unit.

The gated set is every group of registers that one write strobe loads, one gate for each strobe of each entry:

.. list-table::
   :header-rows: 1

   * - registers
     - strobe
     - gates
     - flops
   * - tracker line addresses
     - allocation of the entry (cycle 5)
     - 64
     - 2,944
   * - tracker line numbers
     - beat 0 taking a buffer line
     - 64
     - 320
   * - order-queue txn and requester
     - capture of the request (cycle 1)
     - 32
     - 896
   * - order-queue indexes
     - the cycle-4 write
     - 32
     - 832
   * - order-queue issued bit and tag
     - the cycle-5 write
     - 32
     - 224

A slot is written on three edges and a tracker entry on two, often more than 100 cycles apart, so a gate serves one strobe and never one entry (review L1). The held counter values of the order queue take every training of their index as well as their write, so they stay load-enable flops (L2). The clean flags have one strobe each but are two flops a slot, and the breakdown shows no saving for them. The 5,216 gated flops drew 4.22 mW in release 1.2. With each open on its strobe alone, their clock edges and the leaf buffers that feed them stop on most cycles, an estimated 4.1 mW of flops and 1.7 mW of leaf buffers over the run, less about 1.3 mW for the new gates and the extra padding of the deeper tree, so power_mw should come to about 72 mW against the goal of 73.0 mW (20% of the 19.4 mW of full-load standard-cell power, seen by the run's figure as 3.4 mW, review L3). The 5,216 multiplexers free about 620 um2 of cells, which synthesis confirmed (5,805 to 5,177 um2).

Every flop of the tracker's and the order queue's regions sits below an entry-level gate at one depth: the write-strobe gates, and one always-enabled gate in each region for its other flops (state, valid, clean flags and held values). A flop beside an entry gate on the regional gate's net would reach its clock about 63 ps before the gated flops of its own entry (review L4). The trunk script finds the trunk's gates by name (``CLOCK_TRUNK_GATES``) and builds each regional gate's net to its entry-level gates through one level of placed buffers, one BUFx16f for each group of up to 12 gates. The tree builder makes the trees below the entry-level gates and below every other gate. The padding pass pads each gate that drives flops or an SRAM, and never a regional gate over entry-level gates, so that its latest sink reaches the latest sink of all. There are 229 entry-level gates (224 write-strobe gates and 5 always-enabled ones), 21 buffers between them and their 5 regional gates, and 270 gates in all.

The plan for the latest tracker flop was 171.1 ps to the regional gate, 25.2 ps in it, 43.5 ps to the entry-level gate through its buffer, 25.2 ps in that gate and 37.8 ps in one leaf level, 302.8 ps, or 317.9 ps with the late derate, against 350. As built two stages take longer (lp-01). The buffer stage loads each buffer with twelve gate clock pins of 2.2 fF, about 30 fF, and the regional gate drives three to nine such buffers. Below a write-strobe gate the 46 address flops of one entry spread over the whole tracker (67 by 56 um), where the cancel address select and the address bus are laid out bit by bit, so the tree builder needs a root buffer above the leaf buffers unless the gate itself is strong. The regional gates over entry-level gates are therefore ICGx8DC cells and the entry-level gates ICGx5 cells, and where an entry-level gate drives its leaf buffers itself, the padding buffer next to them is a BUFx12f. With these the latest sink is 334.1 ps at SS, and 350.8 ps with the derate, 0.8 ps over the 350 ps that the plan allowed with it. The figures by stage are in *pacarana_mp clock tree*, section Release 1.4.

The die is judged at 53% utilization of the build's own routed cells, taps and macros. The multiplexers are gone, but the deeper tree takes more padding, and scan hops that cross from one entry's clock branch to another's need hold buffers for the derate on the branches apart: chained by place alone, the build took about 8,000 hold buffers, against 4,906 in release 1.0's layout. The scan stitch therefore chains the flops of one clock net together within each stripe (``SCAN_GROUP_BY_CLOCK``), which brought them back to about 4,500. The outline fixed at the build's RTL freeze is 186.9 x 103.7 um of core, where the routed cells, taps and macros fill 53.4%, and the die is 191.2 x 108.0 um (20,651 um2), 1.8 times as wide as tall, against the goal of 21,000 um2.

The derivative for a turned slot
--------------------------------

Release 1.6 is the lower-power build laid out again for a die whose DDR5 controllers sit on its north and south edges, as configuration pacarana_mp_tall. On that die each copy's slot is turned, with the mesh stop to the south of the block and the memory controller to the north, and the slot is about 1.8 times as tall as wide. A FinFET block cannot be placed turned by 90 degrees, because the poly of every gate on the die must run in one direction, so the derivative is a layout of its own, with its own outline, pins, macro places, grid, trunk and closure. A mirror keeps the poly direction. The copies on the die's south edge, whose controllers lie to their south, are therefore the same layout mirrored about the x axis, and one derivative serves both edges.

The derivative takes the build's RTL (release 1.2 with ``lp/rtl.patch``), its constraints by mode and core_clk at 1.25 ns unchanged, and is laid out from the build's synthesized netlist. Its function is therefore release 1.4's, cycle for cycle at the ports, and its registers are the build's. The port budgets and the clock targets of the specification hold as they are. Only the edges that the ports lie on move.

.. list-table:: Edges of the derivative
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - south
     - req_valid, req_data, req_credit, lkp_*, rsp_data*, rsp_nodata*
     - 447
     - M5
   * - north
     - mc_cmd_valid, mc_cmd, mc_cmd_credit, mc_ret_*
     - 331
     - M5
   * - west
     - AHB, core_clk, hclk, core_rst_n, hresetn, scan_clk, test_mode, scan_en, scan_in, scan_out
     - 125
     - M4
   * - east
     - none
     - 0
     -

The pins keep release 1.4's order, turned counter-clockwise with the block. The build's west edge becomes the south edge, its east edge the north edge and its north edge the west edge, so the south edge read west to east holds the build's west edge read north to south. On the south and north edges the pins are set at even steps over the edge in that order. The build's places are not kept there, because its data buffer kept the memory-controller pins to the part of its east edge that lies beside no SRAM, while no macro stands at the derivative's north edge. The west edge keeps the build's places along the edge, scaled to the die's height, which keeps core_clk at its middle. ``scripts/turn_pins.py`` writes the table ``flow/pin_places_tall.tsv`` from the build's (``make tall-pin-places``), and sign-off holds the committed table equal to the one it writes again.

The pins of the south and north edges lie on M5 and those of the west edge on M4, the build's vertical and horizontal pin layers. The south edge is the densest, with 447 pins on about 104 um of core, one every 0.23 um, which is about 4.8 M5 tracks at the pitch of 48 nm. The north edge has one pin every 0.31 um.

The floorplan follows the turned data flow. The request flow runs north from the south edge through the middle, and the return data runs south from the north-east along the east band. Inputs and outputs are registered at their own edge.

.. list-table:: Floorplan of the derivative
   :header-rows: 1

   * - place
     - contents
   * - south edge
     - request input register and credits, lookup result capture, read register, response output registers
   * - between the south edge and the cluster
     - order queue, request cycle 1
   * - middle, moved south
     - counter cluster, training loop in its channels
   * - between the cluster and the north edge
     - tracker entries and their payload SRAM
   * - north edge
     - command register, return capture
   * - north-east
     - data buffer SRAMs in two columns that face their shared channel
   * - east band
     - 256-bit return bus, north to south
   * - west edge, south part
     - AHB bridge and registers, beside the AHB pins
   * - middle of the west edge
     - core_clk port, clock multiplexers, trunk root
   * - west edge, north part
     - scan ports

Every macro stands in R0, MX, MY or R180. The memory views would also allow R90, but a memory in a FinFET kit keeps its gates in one direction like every other cell, so the macro script refuses any other orientation and the floorplan check refuses a turned macro. The macros' pin edges therefore still face east or west, and each mirrored pair shares a channel that now runs north to south, along the flow.

The data buffer's four SRAMs stand in two columns of two in the north-east and face each other across their shared channel of 18 um. The western column is placed MY, with its pins east, and the eastern column R0, with its pins west. The channel opens south onto the east band. The eastern column is flush with the east edge, which has no pins, and both columns stand 5.4 um under the north edge (``DATA_BUFFER_TOP_GAP``), which leaves rows for the return capture and puts no north pin beside a macro. The tracker's payload SRAM is placed R0, back to back with the buffer's western column, 1.08 um from it and about level with its lower macro, with its pins west into the tracker's rows.

The counter cluster keeps table P in its north row and table C in its south row, with the 16 um strip between them. Each row holds two mirrored pairs around their channels (MY and R0 in table P, R180 and MX in table C). The cluster's width and the bands beside it are set together (*pacarana_mp design review*, T2). The macros are 8.36 um wide, which is not a whole number of 0.054 um sites, so each step between macro origins is rounded up to whole sites, and no channel or gap comes out narrower than asked. With channels of 18 um and the pairs' gap of 1.08 um the steps are 26.406 um and 9.450 um, and the cluster is 2 x 26.406 + 9.450 + 8.36 = 70.6 um wide. On the core of 103.68 um each side band is about 16.5 um, which leaves 14.5 um of rows after the 2 um halo, against the 14 um that the floorplan check requires. The build's channels of 19 um would make the cluster 72.5 um wide and leave 13.7 um of rows, and moving the cluster sideways would only narrow one band.

The buffer's western column starts 68.9 um from the core's west edge, west of the cluster's east edge at 87.1 um, so the cluster moves south until about 6 um of rows (``COUNTER_NORTH_GAP``) lie between table P and the buffer. Its centre is then about 15.5 um south of the core's, inside the 10% of the height that the floorplan check allows. The payload SRAM then stands at least 6 um above table P.

The return bus and its controls are about 290 wires. They run south from the buffer's channel along the east band past the cluster to the south edge, on M5 and M7, the vertical pair that matches the build's M4 and M6, and over the cluster where they must. M3 is left to the cells' own pin access, and the memory views block M1 to M4 over every macro. Split evenly, the bus takes about 7.0 um of M5 at the pitch of 48 nm and 9.3 um of M7 at 64 nm, within a band of 16.5 um, of which the straps take about 6% on M5 and 11% on M7. On M3 and M5 it would need about 94% of the band's free M5, or two thirds of an M3 that the cells also use, and global routing would overflow (*pacarana_mp design review*, T1). The path from request to command now crosses the height of 186.8 um, the same distance as the build's width, and the return bus crosses it the other way.

The core_clk port sits at the middle of the west edge, with u_core_clock_mux placed 4 um inside it and the trunk root at the multiplexer. The trunk runs to the centre and then north and south along the middle (``CLOCK_TRUNK_AXIS`` = y). Its taps stand in two columns by four rows, at a quarter and three quarters of the width and at the middle of each quarter of the height, and each gate takes its nearest tap. A tap drives at most eight gates, as in every configuration: the tracker's four regional gates, 3 to 6 um east of the middle, and the data buffer's and payload's ten SRAM gates are nearest the north-east tap, and they are split between two taps, one beside the tracker's gates and one beside the data buffer, so that the tracker's gates are not reached later than the others. A branch buffer at a quarter of the height drives the taps of the south half, and one at three quarters those of the north half. This is the build's trunk turned, so each distance from the root to a branch buffer and from a branch buffer to a tap equals the build's before either moves clear of the macros. Taps and branch buffers move out of groups of macros as in the build, but only macros within 2 um of each other form a group (``CLOCK_MACRO_GROUP_REACH``). With the build's reach of a channel and a micron, the cluster, the payload and the data buffer formed one group over most of the core, and every tap and entry buffer inside it was moved to its west side.

The write-strobe gates of release 1.4 stay, and each gate's flops are kept together, so that the tree below the gate is a single level. Spread over the tracker, one entry's 46 address flops needed a root buffer above their leaf buffers, and the build's latest sink missed 350 ps with the late derate by 0.8 ps. Before global placement, ``flow/gate_net_weights.tcl`` gives the clock net of every entry-level gate (a clock gate clocked by another clock gate, 229 in all) four times the weight of a plain net (``GATE_NET_WEIGHT``), so that the placer keeps each gate's flops together and their logic around them. Flops drawn together after placement left their logic behind, and global routing overflowed (tall-01). An entry-level gate over 100 flops (the order queue's state gate and the tracker's four state gates) needs two leaf levels, and behind an entry buffer it became the latest sink, so its regional gate drives it directly (``CLOCK_ENTRY_DIRECT_SINKS``). The trunk's arrivals at the 15 regional gates lie within 12.2 ps of each other at SS. The latest sink is 298.1 ps at SS and 313.0 ps with the late derate, against 350 ps, and the skew over flops and SRAM clock pins is 36.8 ps (tall-01, with the flow's extraction).

The grid is the build's, from the same script. Rails run on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um and on M7 at 10.8 um, the cluster gets straps at half pitch on M5 across its width and on M6 across its height, and each SRAM has a macro grid on M5 across its M4 supply pins. The block's supply pins are still its M7 straps. M7 is a vertical layer, so on the derivative the straps run the long way, 10 for VDD and 10 for VSS over the height of 186.84 um, and the die's M8 grid lands on them across the short way. The static drop is 1.14% on VDD, the worse rail, at the data buffer's lower western SRAM, with each SRAM charged 2.5 mW (tall-01).

The outline is the build's core of 186.894 x 103.68 um turned, not derived again, because the netlist is the build's. The core is 103.68 um wide (1,920 sites) and 186.84 um tall after rounding down to 692 rows, 1.8 times as tall as wide. With the ring of 2.16 um the die is 108.0 x 191.2 um, about 20,650 um2, against the goal of 21,000 um2. Utilization is judged as for the build, at 53% of the derivative's own routed cells, taps and macros, and these fill 52.9% of the core (tall-01). The spare modules of release 1.1's plan are put in by the flow on the same pitch, as in the build.

Every target of the specification holds for the derivative as it does for the build: setup and hold at SS with 5% OCV and hold at FF in both modes, insertion at most 350 ps, skew at most 80 ps over flops and SRAM clock pins, trunk arrivals within 30 ps, idle standard-cell power at most 15% of full load, the two latencies, 53% utilization, SLVT at most 35% of cells, routing on M1 to M7, and static IR drop at most 3% with 2.5 mW per macro. Power is judged as for the build, by power_mw over the workload run with no window, at most 73.0 mW, and it is 71.2 mW (tall-01). Only the outline's shape is the derivative's own, 1.8 times as tall as wide, where the specification asks for 1.8 times as wide as tall.


The lower-power build's clock closed
------------------------------------

Release 1.7 lays the lower-power build out again with the derivative's clock method, so that its latest core_clk sink with the 5% late derate is at or under 350 ps. The clock net of each entry-level gate weighs four times a plain net in global placement, and each entry-level gate over 100 flops hangs on its regional gate directly. The build's latest sink was a data buffer SRAM's read clock padded to the latest address flop, so shorter address trees also lower the padding. The build keeps its own trunk, about 17 ps longer to its farthest tap than the derivative's, so the latest sink was expected at about 335 ps with the derate. Nothing else moves: the synthesized netlist, the RTL, the constraints by mode, core_clk at 1.25 ns, the outline, the pins, the macro places, the grid and the trunk root are release 1.4's. The latest sink came to 323.0 ps at SS and 339.2 ps with the derate (lp-02).

The derivative's flow settings include the build's, so the two new settings stand in ``flow/lp_build_config.mk``, which only the build reads, and the derivative keeps release 1.6's layout. The abstract is release 1.4's, so the die's floorplan and routing to the block do not change. The netlist, the SPEF, the Liberty views with their clock arrivals, the delivered constraints with the reference registers' arrivals and the scan chains are new, and a die takes them together (*pacarana_mp integration notes*, section The lower-power build). Every target holds as for release 1.4, hold at FF at 0 or more in both modes among them.


Floorplan
=========

The request flow runs west to east through the middle, and the return data runs east to west along the south. Inputs and outputs are registered at their own edge. The eight counter SRAMs form a block of two rows of four in the middle, table P in the north row and table C in the south row. The macros' pins are on one long edge, so each row holds two mirrored pairs whose pin edges face a shared channel. The select, forwarding and training logic fills those channels and the strip between the rows.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - west edge
     - request input register and credits, lookup result capture, response output registers
   * - west of the cluster
     - order queue, request cycle 1
   * - middle
     - counter cluster, training loop in its channels
   * - east of the cluster
     - tracker entries and their payload SRAM, command register at the east edge
   * - south-east
     - data buffer SRAMs with their pins facing west, return capture, read register
   * - south band
     - 256-bit return bus, east to west
   * - north-west
     - AHB bridge and registers, hclk tree
   * - middle of the north edge
     - core_clk port, clock multiplexers, trunk root
   * - north-east
     - scan ports

The return bus and its controls are about 290 wires. At the M6 pitch of 64 nm they take about 19 um of the south band, so the bus runs on the horizontal layers M4 and M6, and on M6 where it passes over macros.

.. list-table:: Pins by side
   :header-rows: 1

   * - side
     - ports
     - pins
   * - west
     - req_valid, req_data, req_credit, lkp_*, rsp_data*, rsp_nodata*
     - 447
   * - east
     - mc_cmd_valid, mc_cmd, mc_cmd_credit, mc_ret_*
     - 331
   * - north, west part
     - AHB
     - 86
   * - north, middle
     - core_clk, hclk, core_rst_n, hresetn, scan_clk, test_mode, scan_en
     - 7
   * - north, east part
     - scan_in, scan_out
     - 32

The west edge takes 447 pins on 106 um, one every 0.24 um, which is five M4 tracks. Within its side and region each pin was first placed next to the logic that it serves. The released pins are kept from then on, so every later layout of this outline takes each pin's place from release 1.2's abstract (``flow/pin_places.tsv``, which sign-off holds equal to the table that it writes again).

.. list-table:: Outline
   :header-rows: 1

   * - item
     - planned
     - measured, and the run that made it
   * - core
     - 190 x 106 um, 53% utilization
     - 187.4 x 104.2 um, 52.6% after placement (place-01) and 55.5% after routing (route-02); 192.0 x 106.7 um, 52.7% after routing (route-03), and the outline fixed at RTL freeze, 191.5 x 106.4 um, 52.9% after routing (signoff-02)
   * - die
     - core and a ring of 2.16 um, at most 21,700 um2 at RTL freeze
     - 196.3 x 111.0 um (route-03), then 195.8 x 110.7 um, 21,676 um2 (signoff-02)

Clock structure
===============

The core_clk port, u_core_clock_mux and the trunk root sit at the middle of the north edge. A placed, balanced trunk of SLVT buffers, routed at double spacing and mostly on M6 and M7, runs from there to the gates, each placed at the middle of the box around its sinks. Each gate is a pmp_clock_gate on one ICG cell with its test enable on scan_en. The trunk and every gate, as built, are given in *pacarana_mp clock tree*.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - opened by
   * - u_gate_req
     - request stages s2 to s5
     - the west-edge valid register and the stage valid flops
   * - u_gate_ctr
     - training hold registers
     - the west-edge valid register
   * - u_gate_oq
     - order-queue slots
     - the west-edge valid register and a non-empty order queue
   * - u_gate_trk0 to u_gate_trk3
     - tracker entries, 16 on each, one enable
     - the unit's own valid and state flops
   * - u_gate_cmd
     - command payload register
     - the unit's own valid and state flops
   * - u_gate_buf
     - buffer line state, line payload flops, read register
     - the unit's own valid and state flops
   * - u_gate_rsp
     - west output payload registers
     - the unit's own valid and state flops
   * - u_gate_cfg
     - configuration and counts
     - the bridge's synchronized request and the registered events
   * - two in each SRAM wrapper
     - rclk and wclk of one macro
     - that macro's own read or write
   * - u_gate_free_west, _mid, _east, _north
     - free-running flops
     - always enabled

Every core_clk path passes exactly one gate, so enables inside a region are load-enable flops, not further gates. A region with more sinks than two leaf levels can drive is split across several gates with one enable, as the tracker's 4,000 or so flops are. Valid flops, credit counters, pointers, reset synchronizers, the bridge's core-side synchronizers, the initialization sequencer and every flop that feeds a regional gate's enable are free-running. An SRAM gate's enable is its macro's read or write enable, which also decodes registers below gated clocks (the order queue's head index for the counter tables' write gates). It is registered and timed like the others, and its slack is reported.

A gate sits on the trunk, ahead of its region's leaf latency, so its enable is a registered signal decoded one cycle ahead of the edge it gates, from free-running flops. The req and ctr gates take the valid register at the west edge, which captured the request in cycle 0, so the first request after any idle gap gets its cycle-1 edge (*pacarana_mp design review*, R1). That path has a full cycle less the leaf latency for about 95 um of wire, and every gate's enable slack is reported with its arrival. While a domain's synchronized reset is asserted, and while the tables are initialized, every gate is held open (*pacarana_mp design review*, R4). With no requests and no reads in flight every regional gate is closed, which is what holds idle standard-cell power under 15% of full load.

The SRAM wrappers take the ungated root and hold their own two gates beside the macro, one for rclk and one for wclk, so a counter bank is clocked only when it is read or written.

The tree builder makes only the leaf trees below the gates, all to one target latency. The SRAM and free-running branches are padded with placed buffers to that latency. hclk has its own small tree from u_hclk_mux in the north-west.

Scan
====

Flops are swapped for SDFH after the floorplan and stitched by location after the first global placement into 16 chains whose lengths are within 10% of each other (about 590 flops each by the area estimate). A chain that passes from hclk's tree to core_clk's has a lockup latch. No chain ends on a synchronizer's first stage. scan_en gets its own buffer tree. The scan flop has only an inverted output, so data inverts at every stage of a chain.

Power grid and threshold voltages
=================================

The grid has rails on M1 and M2 and straps on M5, M6 and M7. The block's supply pins are its M7 straps, at the places where the die's M8 grid lands, and sign-off feeds them there. Each SRAM has a macro grid on M5 across its M4 supply pins. The counter cluster is the hot spot and gets the densest straps.

RVT is the default. LVT and SLVT cells come only from timing repair and the clock tree, and SLVT stays at or under 35% of cells. The clock trunk, the core clock multiplexer, the gates and the leaf buffers are SLVT.

Spare cells and metal-only changes
==================================

Release 1.1 adds spare cells to the 1.0 layout, so that later changes can be made in metal alone. A spare module holds the cells in the table below: inverters, buffers, two-input NAND and NOR, AOI, OAI and XOR gates, all RVT, and one SDFHx1, the scan flop that the scan swap uses. A TIELOx1 in each module holds every input low, the flop's D, SE, SI and clock pin included, and every output is left open. Every spare cell, tie cell and tie net is named with the prefix ``spare_`` followed by the module's column and row in the grid (``spare_3_2_nand2x1_4``, ``spare_3_2_low``). Each spare has dont_touch set once it is wired, so the repair steps neither size nor remove it.

The modules lie on a grid over the core, one at the middle of each grid cell. With a pitch of at most 24 um across and 21.6 um up, the core of 191.5 x 106.4 um gives 8 columns and 5 rows of grid cells of 23.9 x 21.3 um. A register is then at most 16.0 um from its grid point, and the cells of a module are legalized within about 5 um of it, so every register lies within about 20 um of a spare flop. The 40 modules of 15 cells add 600 cells, 1.2% of the 49,270 cells of release 1.0. The pitch, the cell list, the tie cell and the prefix are settings of the ECO (``SPARE_PITCH_X``, ``SPARE_PITCH_Y``, ``SPARE_CELLS``, ``SPARE_TIE_CELL``, ``SPARE_PREFIX``).

The modules are placed with the ECO, on the 1.0 routed database after its fill is removed and before any new cell or route. Each module is set in one row at its grid point and legalized into the free sites nearby while every other cell is held, and no cell of 1.0 moves. A grid point that falls on a macro or on the rows cut around one moves to the nearest row that can hold the widest spare cell, as long as it stays in its own grid cell. A point with no such row gets no module, and the ECO's log names it and the reason. The spares are then held in place, checked for legal placement, and the largest distance from any register to a spare flop is reported. The modules of the routed ECO are listed below.

.. include:: spare_cells.inc

Layers of a metal-only change
-----------------------------

A metal-only change keeps the base layers: every layer up to and including M1, with every cell in its place and orientation (spares, taps, decap and fill cells included). It may redraw V1 and M2 to M7 and the vias between them. The ASAP7 cells have their pins and supply rails on M1, and a V1 via lands inside the pin shape, so a new connection to a pin leaves M1 as it is. Flops, latches, clock gates, XOR2x1 and a few other cells also have shapes of their own on V1 and M2, and these stay, as do the power grid and the block's pins. No cell can be added, removed, moved, resized or changed to another threshold voltage, because each of these changes the base layers. The sign-off configuration of such a change keeps base_layers in its frozen table, with V1 and M2 to M7 as the layers that may change. All spares of release 1.1 stand under the except list of the release 1.1 ECO's frozen table, because they are cells added to the 1.0 layout (*pacarana_mp design review*, E2).

Taking a spare gate
-------------------

A change takes a gate of the needed function from the module nearest the logic it joins. The inputs that it uses are moved from the module's tie net to the new nets, its output is connected, and dont_touch is cleared on that gate. Inputs that stay unused remain on the tie net. A spare buffer, or two spare inverters, can be added in a data path to mend hold, since no delay cell can be added.

Taking a spare flop
-------------------

The flop's D and QN are joined to the new logic, and its clock pin is moved from the tie net to a leaf clock net below the same clock gate as the registers that it works with, so that its clock path still passes exactly one gate. A count or configuration register joins a leaf of u_gate_cfg, and a free-running register joins a leaf of u_gate_free_west, u_gate_free_mid, u_gate_free_east or u_gate_free_north, each time the leaf net of the nearest register of that gate. It is never joined to the trunk or to a gate output above the leaf buffers. The added pin and wire slow that leaf buffer's sinks slightly, so the change is judged by the project's clock report (insertion and skew over flops and SRAM clock pins at every corner, against 80 ps) and by sign-off's setup and hold at SS and FF on extracted parasitics. A hold miss into or out of the flop is mended with a spare buffer in its data path.

The flop then joins the scan chain of the register whose leaf it shares. That register's scan output (QN, through any buffer) is moved to the spare's SI, the spare's QN drives the SI of the flop that followed the register, and the spare's SE is joined to the register's scan_en net. The chain grows by one flop and still inverts at every stage, and the chain report that the scan shift check reads is written again with the flop in its place. In shift, scan_clk reaches the flop through its clock gate like every other flop. A spare flop stays off the chains only while its clock pin is tied: the scan shift check counts such flops apart (``FIGURE scan_spare_flops``), and a spare flop whose clock pin is on a clock net counts as an ordinary flop, which the check refuses when it is on no chain.

Release 1.2 on the spares
-------------------------

Release 1.2 (CTRL.train_hold) is the first change made this way. The new register takes the spare flop nearest the CTRL register, on the u_gate_cfg leaf with the nearest sink and on the scan chain of the register beside it on that leaf. The gates on the training retire, the read-back of bit 1 and the flop's own D logic take spare NAND, NOR, AOI, OAI and inverter cells. Spare buffers tap the layout nets that the new logic reads, so that each such net gains one pin and one wire, and they make up the tree that carries the flop's output to the gates. The wire to a tap's spare loads a net whose driver the change cannot resize, so the taps share the free spare buffers so that the farthest from its tapped driver is as near as it can be, and within that distance with the least sum of squared distances; the ECO's routed repair leaves 20% of the slew limit free on the nets that its new cells drive (``ECO_SLEW_MARGIN``). ``make metal-slew`` tables the slew at SS of every net that the change reroutes, before and after it. Further spare buffers mend the hold of the new logic at FF. The table below, from release 1.2's layout, counts the spares taken and those left in each module (generated by ``make metal-tables``).

.. include:: spare_cells_metal.inc

Spares of the 1 GHz grade
-------------------------

The 1 GHz grade carries modules of the same cells on the same grid pitch, but the flow puts them in, on the legal placement right after detailed placement and ahead of the clock tree (``POST_DETAIL_PLACE_TCL``), with the same script and settings as release 1.1's ECO. The later stages then place, size and route around them, and they hold their places as in release 1.1. The grade's core of 193.1 x 107.2 um gives 9 columns and 5 rows, 43 modules, since two grid points beside the counter tables' SRAMs have no row within their grid cells, and 645 cells. The table below comes from the grade's layout (generated by ``make ghz-tables``).

.. include:: spare_cells_1ghz.inc

Spares of the lower-power build
-------------------------------

Release 1.4 carries the same modules on the same grid pitch, put in by the flow as in the 1 GHz grade. Its core of 186.9 x 103.7 um gives 9 columns and 5 rows, of which 40 grid points have a row within their grid cells, so it carries 40 modules and 600 cells, listed below (generated by ``make lp-tables``). A spare flop taken in release 1.4 joins a leaf of the entry-level gate or regional gate that clocks the registers it works with, never a regional gate's net to its entry-level gates.

.. include:: spare_cells_lp.inc

Timing
======

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk and hclk
   * - shift
     - 1
     - 1
     - scan_clk on every flop

The targets are setup and hold at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% OCV, in both modes. TT (0.7 V, 25 C) is the typical corner, for power and clock slew. The SRAM views are typical-only, so the macros carry a 10% derate, and every figure that rests on them (SRAM access paths, SRAM power, the drop) is an estimate. pacarana_mp is the only level, so its timing is flat already. The two clock domains cross only through the bridge's handshake, whose synchronized signals keep a bounded delay rather than a false path. Each reset enters its domain through its own synchronizer.

Port budgets are for func and count from the mean clock arrival at the registers. Minimum delays are 0. Data inputs are driven by BUFx4_ASAP7_75t_R, clock ports by BUFx8_ASAP7_75t_R, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - budget
   * - west
     - req_valid, req_data in
     - 500 ps
   * - west
     - lkp_* in
     - 625 ps
   * - west
     - req_credit, rsp_* out
     - 560 ps
   * - east
     - mc_cmd_valid, mc_cmd out
     - 600 ps
   * - east
     - mc_cmd_credit, mc_ret_* in
     - 560 ps
   * - north
     - AHB in and out, on hclk
     - 2.25 ns
   * - north
     - scan_in, scan_out in shift, on scan_clk
     - 3.0 ns

Verification
============

Protocol models
---------------

Two Murphi models are checked before the tracker and training RTL, at the smallest size at which requests collide. The message model holds a tracker entry, the memory controller, the cache slice and both lookup streams, with reads, cancels, answers, early and late data, lost data and collisions on one line. A message that a state does not expect is an error. It checks that each clean miss gets exactly one response, that a forwarded line is memory's current copy, that a tag belongs to one read at a time, and that no state deadlocks. The pipeline model holds both tables, the forwarding and the training loop cycle by cycle, with an SRAM that returns the old word on a same-edge read and write. It checks that each table equals the in-order application of every result. The message model leaves out the counters, and a read is sent or not by free choice. The pipeline model leaves out the tracker, memory and the responses. Both run with a few entries, lines and buffer lines, and the README of the model folder gives their sizes and everything else that they leave out. They run outside CI with make model, and each counterexample becomes a bench run.

Reference model and testbench
-----------------------------

A SystemVerilog reference model predicts every command, response and count from the port traffic. The self-checking testbench is written from the specifications, independently of the RTL, and compares the block with the model in every run. Its link, slice and memory models follow the rules of *pacarana_mp integration notes*. The tables cannot be read at the ports, so they are checked through every decision and confidence field.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - workload
     - one request a cycle at an occupancy of 128, then 128 cycles port to port (``+memory_cycles`` sets the memory's latency there), with a full-load and an idle window for power
   * - random
     - random traffic, results, answers, cancels and register accesses
   * - idle_gaps
     - single requests after gaps of 1 to 40 cycles, an AHB access after a long idle gap
   * - index_spacing
     - requests on one index at every spacing from 0 to 30 cycles
   * - data_first
     - data before results with the data port fully loaded, txn and requester of every response, then 32 lines ahead of their results and lines refilled at one beat a cycle while a higher line waits
   * - lookup_sweep
     - each stream's latency swept from 1 to 24 cycles
   * - core_reset
     - core reset in mid-traffic with the link models reset alongside, memory answers in the two cycles before the synchronized reset takes effect and during the reset, with COUNT_ERRORS read after it, the first command credit 8 cycles after release, a request and an access as soon as they are allowed, a core reset that meets an AHB burst. Then, with test_mode at 1, a core reset and an AHB reset released on scan_clk, the initial credits and a STATUS read counted in scan_clk cycles, and every output change at a rising edge of scan_clk
   * - ahb_reset
     - hresetn alone in mid-transfer and in a burst, an access and a burst in the first cycle after it ends
   * - buffer_full
     - beat 0 with the buffer full, two no-data responses due in one cycle
   * - cancels
     - cancels against data on its way, the controller's own cancels, cancels waiting for credits, every tracker entry through a cancelled answer, a lost line, a forwarded line and an owed cancel, and a full order queue with every slot as its tail
   * - errors
     - each protocol error and COUNT_ERRORS, AHB bursts of every kind with BUSY cycles and ERROR beats
   * - ahb_pipelined
     - single accesses pipelined as a master issues them, the next address phase in the last cycle of the previous data phase, reads and writes mixed over every register and alias, with the block idle and under traffic, every response and count checked; bursts that read the aliases under traffic, each beat checked against the model and restarting its count; fails unless the accesses that follow at once take at least one hclk cycle more than lone ones
   * - ahb_slow
     - the same at the slave's core_clk floor of 10 ns, which it measures at the port, with requests running; hresetn asserted twice between the core's request synchronizer and its acknowledge, each followed at once by an access in the first cycle with hreadyout high; fails unless the accesses that follow at once take at least two hclk cycles more than lone ones
   * - landing_write
     - a CTRL write that clears predict_enable lands while the tracker fills, with a request every cycle and memory holding every answer; predict_enable is then set again and the tracker must take exactly 64 reads

The workload prints FIGURE requests_per_cycle, read_gbps, req_to_cmd_cycles, ret_to_rsp_cycles and read_gbps_at_128 (read_gbps_at_N with ``+memory_cycles=N``), and the times that bound its full-load and idle windows. Every run checks the ready line wait at the data port. Releases 1.1 and 1.2 add count_saturation, count_aliases and train_hold.

Sign-off's bench takes at most twelve entries, so some runs follow another on one reset, named by ``+then`` in the bench description. The testbench's watchdog counts 160,000 core_clk cycles, so a run at the slow clock is not cut short.

.. list-table:: Runs on one reset
   :header-rows: 1

   * - bench description
     - chains
     - entries
   * - release 1.0 (``design.json``)
     - idle_gaps then lookup_sweep, ahb_reset then ahb_pipelined, landing_write then cancels
     - 11
   * - releases 1.1 and 1.2 (``eco/design.json``, ``metal/design.json``)
     - the three above, index_spacing then data_first, and in release 1.2 buffer_full then train_hold
     - 12
   * - the 1 GHz grade (``ghz/design.json``)
     - those of release 1.2, and count_aliases then count_saturation
     - 12
   * - the lower-power build and the derivative (``lp/design.json``)
     - those of release 1.2
     - 12

landing_write comes first in its chain because the model's bound on the tracker's size must still be open when the write lands. count_aliases comes before count_saturation because the samples at the aliases must add up to every event since the core reset.

Each agent of the testbench that draws random values (the traffic, the test program, the lookups, the memory, the request port between requests and the AHB master) has its own generator, seeded from the run's seed and a stream number, and draws one value a statement. Every run prints a digest of the inputs as driven at the ports, every 1,024 core_clk cycles and at the end, so that the simulator and sign-off's bench are shown to drive the same traffic (``make bench-checks``).

Other checks
------------

Every bench run also passes on the synthesized and on the routed netlist, from random and all-ones starts. The equivalence checker proves both netlists equal to the RTL, with scan held off. The project's own checks cover what sign-off does not measure:

- a four-state simulation after reset in which no control output is unknown;
- a scan shift simulation through every chain;
- the clock report: insertion, skew and clock slew over flops and SRAM clock pins at every corner, the trunk arrival spread, and each gate's arrival and enable slack;
- idle standard-cell power against full load, from the workload's two windows;
- the idle clock-gate check, in which every bench run on the RTL requires each gate that is not free-running to be closed from the fourth cycle after the last port activity while the block is idle;
- the read-back of the hand-off views and the comparison of their port timing with the routed block's;
- the floorplan and scan check in CI: utilization, keep-outs, pin sides, macro orientation, chains, routing layers and the SLVT share.

Names
=====

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level
     - pacarana_mp
   * - clocks
     - core_clk, hclk, scan_clk
   * - modes
     - func, shift
   * - port prefixes
     - req\_, lkp\_, rsp\_, mc_cmd, mc_ret\_, scan\_, AHB names in lower case
   * - sizing parameter
     - TRACKER_ENTRIES
   * - spare cells, their tie cells and nets
     - spare\_ and the module's column and row
