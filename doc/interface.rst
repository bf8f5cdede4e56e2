==========================
pacarana_mp port interface
==========================

pacarana_mp sits beside a home agent. It takes each coherent request from the mesh stop, predicts whether the line will miss in both the cache slice and the snoop filter, and on a predicted miss sends a speculative read to the DDR5 memory controller in the request's sixth cycle. When the two lookup results confirm a clean miss it forwards the returned line to the home agent. Otherwise it cancels the read or drops its data. The ports and registers are specified here fully enough to verify the block from them. Cycle numbers count core_clk cycles at the ports. A signal "in cycle n" is sampled by the block at the rising edge that ends cycle n, and an output "in cycle n" is valid from shortly after the edge that starts cycle n.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - core_clk
     - in
     - main clock, 800 MHz (1.25 ns), or 1 GHz (1.0 ns) in the 1 GHz grade
   * - core_rst_n
     - in
     - core domain reset, active low, asynchronous assertion
   * - hclk
     - in
     - AHB clock, 200 MHz (5 ns), asynchronous to core_clk
   * - hresetn
     - in
     - AHB domain reset, active low, asynchronous assertion
   * - scan_clk
     - in
     - scan shift clock, 100 MHz, used only when test_mode is 1
   * - test_mode
     - in
     - 1 selects scan_clk for all flops (0 in functional mode)
   * - scan_en
     - in
     - 1 shifts the scan chains and opens all clock gates (0 in functional mode)
   * - scan_in[15:0]
     - in
     - scan chain inputs
   * - scan_out[15:0]
     - out
     - scan chain outputs (driven low until the chains are stitched in the layout)

While test_mode is 1, scan_clk takes the place of core_clk and hclk at the root of both domains. Every flop, SRAM and reset synchronizer of the block is then clocked on the rising edge of scan_clk, and core_clk and hclk are not used. With scan_en at 0 the block works as in functional mode with both domains on scan_clk: the reset, initialization and credit timing below counts scan_clk cycles, and the AHB ports are timed on scan_clk. The clock multiplexers are not glitch-free and can give a short pulse when test_mode changes, so the block must be reset after each change of test_mode.

Request link (west)
===================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - req_valid
     - in
     - a request is on req_data in this cycle
   * - req_data[95:0]
     - in
     - the request, fields below
   * - req_credit
     - out
     - one request credit returned in this cycle

.. list-table:: req_data fields
   :header-rows: 1

   * - bits
     - field
     - description
   * - 95:80
     - pc_hash
     - 16-bit hash of the requesting load's PC
   * - 79:66
     - txn
     - transaction ID, returned with the response
   * - 65:52
     - requester
     - requester ID, returned with the response
   * - 51:46
     - opcode
     - request opcode, passed to the memory controller with the read
   * - 45:0
     - line_address
     - physical address bits 51:6

The mesh stop starts each core reset with no credits and sends a request only when it holds a credit. The block holds 32 credits, one for each order queue slot, and returns a credit in the cycle after the request that held its slot retires, or after the 32 initial credits if it retires while they still go out. A request that arrives while the mesh stop holds no credit is dropped and counted as a protocol error.

Each request is predicted and, when both of its lookup results are in, trains the tables, whatever the prediction was.

Lookup results (west)
=====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - lkp_slice_valid
     - in
     - a cache slice result is on lkp_slice_result
   * - lkp_slice_result[15:0]
     - in
     - cache slice status of the line
   * - lkp_sf_valid
     - in
     - a snoop filter result is on lkp_sf_result
   * - lkp_sf_result[15:0]
     - in
     - snoop filter status of the line

Each stream returns one result for each accepted request, in request order, from 1 to 24 cycles after the request's cycle at the port. The two streams are independent of each other. A result is clean when no bit that its mask register (SLICE_MASK or SF_MASK) selects is set. The request is a clean miss when both of its results are clean. The slice must set a masked bit (pending) for a line that had an earlier request or a memory write in progress at any time from the request's cycle at the west port to its lookup, and not only at the lookup, because the speculative read may have passed memory ahead of such a write. Only a clean miss lets memory's copy of the line be forwarded. A result that arrives when no accepted request is waiting for a result of that stream is dropped and counted as a protocol error.

Memory command link (east)
==========================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - mc_cmd_valid
     - out
     - a command is on mc_cmd
   * - mc_cmd[63:0]
     - out
     - the command, fields below
   * - mc_cmd_credit
     - in
     - one command credit granted in this cycle

.. list-table:: mc_cmd fields
   :header-rows: 1

   * - bits
     - field
     - read
     - cancel
   * - 63
     - cancel
     - 0
     - 1
   * - 62
     - read
     - 1
     - 0
   * - 61:56
     - tag
     - tracker entry of the read
     - tag of the read to cancel
   * - 55:50
     - opcode
     - the request's opcode
     - 0
   * - 49:46
     - confidence
     - bits 4:1 of the counter sum P + C
     - 0
   * - 45:0
     - line_address
     - the request's line address
     - the read's line address

Each command, read or cancel, uses one credit. The block starts each core reset with no credits, counts each cycle of mc_cmd_credit as one credit, and holds at most 63. A credit granted in cycle n can be taken by a read that leaves in cycle n + 4 or later, or by a cancel sent in cycle n + 3 or later. A credit beyond 63 is dropped and counted as a protocol error. A read leaves in the request's cycle 6 or not at all. A cancel is sent only in a cycle with no read and with a credit left over after the read decided in the same cycle. Tags are 0 to TRACKER_ENTRIES - 1. A tag is not reused until its read has been answered and the request's results are in. A cancel can reach the memory controller up to two cycles after the last answer to its read, and the controller must ignore a cancel for a tag that has no read outstanding. A later read that reuses the tag always follows that cancel on the link.

Memory answers (east)
=====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - mc_ret_valid
     - in
     - an answer is on the mc_ret ports
   * - mc_ret_tag[5:0]
     - in
     - tag of the read answered
   * - mc_ret_beat
     - in
     - 0 for the first 32 bytes of the line, 1 for the second
   * - mc_ret_cancelled
     - in
     - the read was not performed, and no data follows
   * - mc_ret_data[255:0]
     - in
     - one beat of the line

The memory controller answers each read exactly once, either with beat 0 and then beat 1, not necessarily in consecutive cycles, or with one answer that has mc_ret_cancelled set (mc_ret_beat and mc_ret_data are then ignored). It may cancel any read, whether or not a cancel command was sent, and a cancel command takes effect only if the read's answer says so. Answers to different tags may interleave in any order. An answer for a tag that has no read waiting, or a beat out of order, is dropped and counted as a protocol error. A read waits from the cycle in which it leaves on mc_cmd, so an answer on its tag in any earlier cycle, the one just before included, is such an answer.

Responses (west)
================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - rsp_data_valid
     - out
     - a beat of a forwarded line is on rsp_data
   * - rsp_data_last
     - out
     - 0 for beat 0, 1 for beat 1
   * - rsp_data_txn[13:0]
     - out
     - txn of the request
   * - rsp_data_requester[13:0]
     - out
     - requester of the request
   * - rsp_data[255:0]
     - out
     - the beat, as it came from memory
   * - rsp_nodata_valid
     - out
     - a no-data response is on rsp_nodata_txn and rsp_nodata_requester
   * - rsp_nodata_txn[13:0]
     - out
     - txn of the request
   * - rsp_nodata_requester[13:0]
     - out
     - requester of the request

The home agent gets exactly one response for each accepted request that is a clean miss. The response is either the line, as beat 0 and then beat 1 on the data port, or one no-data response. The home agent gets nothing for a request that is not a clean miss. A no-data response tells the home agent to read memory itself. Beats of different lines may interleave, and responses may come in any order. The ports have no back pressure.

A clean miss gets its line when its read was sent, both beats arrived, and beat 0 found room in the 32-line data buffer. It gets a no-data response when no read was sent, when the read was cancelled, or when beat 0 found the buffer full (the data is then lost and beat 1 is dropped as well).

Prediction and training
=======================

Two tables of 8,192 four-bit counters are kept, table P indexed by a fold of the page number and table C by a fold of the PC hash:

- P index = page[12:0] ^ page[25:13] ^ page[38:26] ^ {12'b0, page[39]}, where page = line_address[45:6]
- C index = pc_hash[12:0] ^ {10'b0, pc_hash[15:13]}

The request is predicted to miss when P + C is at least CTRL.threshold. The prediction uses the tables as they stand after all trainings written at or before the end of the request's cycle 2. A training is written at the end of the cycle in which its request retires, and req_credit for it is high in the next cycle. A training whose credit is seen in cycle n is therefore visible to a request whose cycle 0 is n - 3 or later.

A predicted miss leaves as a read in cycle 6 unless one of these holds, and it is then counted as suppressed:

- CTRL.predict_enable is 0
- no command credit is held (a cancel never takes the last credit from a read)
- all tracker entries are in use
- the line address equals that of a tracker entry in use in the request's cycle 2, or that of an older request that was sent as a read.

Retirement takes the oldest accepted request once both of its results are in and at least 6 cycles after its cycle 0, one request a cycle. It trains both counters of the request, +1 on a clean miss and -1 otherwise, each held between 0 and 15. The result is the same as applying each request's training to the tables in request order, however close together requests on one index come. A request that retires while CTRL.train_hold is 1 has no training: it is left out of that order, and writes nothing to either table. A request that retires after the bit is cleared trains from the value that the trainings before it left, none of the held ones included. The bit takes its new value at one core_clk edge (see Registers): every request that retires before that edge is trained or held under the old value, and every request after it under the new one. Retirement is held for one cycle whenever a no-data response for a read that was already resolved takes the no-data port. This keeps two no-data responses from falling due in one cycle.

Reads and data after the results
================================

When a request retires with a read in flight:

- On a clean miss each beat is forwarded once it is in the buffer, beat 0 ahead of beat 1. If the read was cancelled, or its data was lost, a no-data response is sent instead.
- On any other result the read is cancelled if no beat has arrived yet, and any data that arrives is dropped.

The tracker entry of a read is in use from the read's cycle 6 until its answer is complete and its request has retired. A no-data response owed for a read is sent before its entry is freed. A read whose line is forwarded is counted as useful, and any other read as wasted.

Lines that are ready for the data port share it in a free order, but none waits long. A clean miss's line is ready from the later of two cycles: the cycle of the req_credit that its retirement returns, and the second cycle after its beat 0 on mc_ret. Its beat 0 is on rsp_data at most 65 cycles after that. The block picks one beat for the data port in every cycle in which a line is ready, round robin over the 32 buffer lines, so at most two beats of each of the other 31 lines go ahead of it, and a pick is on rsp_data three cycles later.

Latency
=======

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - req_valid to mc_cmd_valid for a read
     - 6
     - 7
   * - mc_ret beat to the same beat on rsp_data, for a read whose results arrived before the beat, with the data port otherwise idle
     - 5
     - 6
   * - last lookup result to req_credit, in-order head, once the initial credits are out
     - 2 to 3
     -
   * - last lookup result to rsp_nodata for a request with no read
     - 3 to 4
     -

AHB-Lite slave (north)
======================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - hsel
     - in
     - slave select
   * - haddr[11:0]
     - in
     - byte address
   * - htrans[1:0]
     - in
     - transfer type. NONSEQ and SEQ start an access, and IDLE and BUSY are answered OKAY with no wait state.
   * - hwrite
     - in
     - 1 for a write
   * - hsize[2:0]
     - in
     - transfer size. Only 2 (word) is taken.
   * - hwdata[31:0]
     - in
     - write data, in the data phase
   * - hready
     - in
     - the previous transfer on the bus has ended
   * - hrdata[31:0]
     - out
     - read data, valid in the last cycle of a read's data phase
   * - hreadyout
     - out
     - high while hresetn is asserted. Low while the access is carried out in the core domain, and after hresetn is released until the hclk domain's synchronized reset ends.
   * - hresp
     - out
     - 1 for an ERROR response (two cycles, hreadyout low in the first)

All AHB ports are timed on hclk with 2.25 ns of the 5 ns period outside the block in each direction. The slave has no burst or lock support beyond taking each beat as a single access.

Transfers and bursts
--------------------

The slave takes every NONSEQ or SEQ transfer as one access at the haddr, hwrite and hsize given with it. It keeps nothing from one beat to the next, so incrementing, wrapping and undefined-length bursts are served alike, and the response to a beat depends on that beat alone. hburst, hprot and hmastlock are not ports, and the master must drive the address of every beat.

.. list-table:: Response to each transfer
   :header-rows: 1

   * - transfer in the address phase
     - data phase
   * - NONSEQ or SEQ, a word access to a register or an alias, core domain ready
     - wait states with hresp 0, then OKAY. The access is carried out once.
   * - NONSEQ or SEQ, any other address or size
     - ERROR. Nothing is accessed, and a write is ignored.
   * - NONSEQ or SEQ while the core domain is in reset or initializing its tables
     - ERROR, after wait states with hresp 0 when the reset starts during the access. Nothing is accessed.
   * - BUSY, or IDLE with hsel at 0 or 1
     - OKAY with no wait state. Nothing is accessed.

An ERROR response takes two cycles, with hreadyout low in the first and high in the second, and hresp 1 in both. The slave takes the next address phase at the end of the second cycle. After an ERROR beat the master may go on with the rest of the burst, and each later beat is served as if it came alone. It may instead end the burst by driving IDLE in the second cycle. A BUSY cycle inside a burst does not end it, and the beat that follows is taken as usual. An undefined-length burst may also end with BUSY followed by IDLE.

Wait states and the core_clk range
----------------------------------

Each access is carried out in the core_clk domain through a four-phase handshake. The slave raises a request one hclk cycle after it takes the address phase. The request crosses into core_clk through two flops, the core side carries out the access in the next cycle and raises its acknowledge in the cycle after, and the acknowledge crosses back through two flops on hclk. The slave ends the data phase when it sees the acknowledge, and drops the request at the same edge. The core side drops the acknowledge once it sees the request low.

The slave raises the next request only after it has seen the previous acknowledge fall. A master that pipelines its accesses puts the next address phase on the bus in the last cycle of the previous data phase, and that access then waits in addition for the previous acknowledge to fall, which takes two flops into core_clk, one core_clk cycle and two flops back on hclk. With hclk at 200 MHz this adds one hclk cycle at 800 MHz and 1 GHz, and about seven at 100 MHz. An access that follows an idle bus of at least three hclk cycles plus three core_clk cycles does not wait for it, and neither does an access after an ERROR response, which raises no request.

The slave is correct for core_clk from 100 MHz (10 ns) up to the block's own clock, against hclk at 200 MHz. The floor comes from the AHB reset, the slowest rule that the handshake must keep. hresetn clears the request, but an access whose request the core side has already taken goes on to its acknowledge, up to three core_clk cycles after the request fell. The first access after the reset looks at the acknowledge as the hclk synchronizer saw it seven hclk cycles after the request fell, when hresetn is held its shortest 8 hclk cycles. An acknowledge that rises later than that would end the new access: a read would return the cut access's data, and a write would be carried out after its OKAY response. Three core_clk cycles stay under 35 ns above about 86 MHz. The floor of 100 MHz keeps one hclk cycle (5 ns) of margin, which also covers a reset synchronizer that takes one cycle less at either end of hresetn's pulse. In general hresetn must be held for at least 8 hclk cycles and for at least three core_clk cycles plus two hclk cycles, which is 8 hclk cycles at the floor.

The other rules of the slave hold at any ratio of the two clocks. The start of a core reset reaches the slave after up to three core_clk cycles plus two hclk cycles (see Core reset).

Registers
=========

Registers are 32-bit words on the AHB-Lite slave at haddr[11:0] on hclk. Only word accesses (hsize 2, haddr[1:0] 0) to the addresses in the register table and the alias table below are taken. Any other access, at 0x02C or 0x04C for example, and any access while the core domain is in reset or initializing its tables, gets a two-cycle ERROR response, and a write is then ignored. An access takes several hclk cycles with hreadyout low, because it is carried out in the core_clk domain. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - 0 predict_enable, 1 train_hold, 12:8 threshold
     - RW
     - 0x0000_1001
     - predictor on, training on, threshold 16
   * - 0x004
     - SLICE_MASK
     - 15:0
     - RW
     - 0x0000_FFFF
     - slice result bits that make a result not clean
   * - 0x008
     - SF_MASK
     - 15:0
     - RW
     - 0x0000_FFFF
     - snoop filter result bits that make a result not clean
   * - 0x00C
     - STATUS
     - 0 ready, 14:8 tracker entries in use, 21:16 order queue entries in use, 29:24 buffer lines in use
     - RO
     - 0
     - ready is 1 once the tables are initialized
   * - 0x010
     - COUNT_REQUESTS
     - 31:0
     - RW
     - 0
     - requests accepted
   * - 0x014
     - COUNT_PREDICTED
     - 31:0
     - RW
     - 0
     - requests predicted to miss
   * - 0x018
     - COUNT_ISSUED
     - 31:0
     - RW
     - 0
     - reads sent
   * - 0x01C
     - COUNT_SUPPRESSED
     - 31:0
     - RW
     - 0
     - predicted misses not sent
   * - 0x020
     - COUNT_USEFUL
     - 31:0
     - RW
     - 0
     - reads whose line was forwarded
   * - 0x024
     - COUNT_WASTED
     - 31:0
     - RW
     - 0
     - reads not forwarded
   * - 0x028
     - COUNT_ERRORS
     - 31:0
     - RW
     - 0
     - protocol errors

A count and STATUS are read as they stand in the core domain during the access. A write to CTRL, SLICE_MASK or SF_MASK takes effect at one core_clk edge, the same edge for every field of the write, and requests in flight at the time may see either value. The write crosses into the core domain through a two-flop synchronizer and is carried out in the next cycle, and its acknowledge crosses back through two flops on hclk before the response. The edge is therefore no earlier than the fourth rising edge of core_clk after the hclk edge that ends the first cycle of the data phase, and it comes before the hclk edge three cycles ahead of the one that ends the response. This holds at any ratio of the two clocks and however the synchronizers resolve, so the new value is always in place when the response ends. With hclk at 5 ns, an idle slave and neither synchronizer taking an extra cycle, the data phase of a write lasts five hclk cycles, and the bound places the edge as follows:

.. list-table::
   :header-rows: 1

   * - core_clk
     - edge after the end of the first data-phase cycle
     - core_clk cycles before the end of the response
   * - 1.25 ns
     - the fourth
     - 12 to 13
   * - 1.0 ns
     - the fourth, or at most the fifth
     - 15 to 17

CTRL.train_hold (release 1.2) holds the tables. While it is 1, requests retire as before (order, credits, responses and counts are unchanged), but no retiring request trains either table, so prediction reads the tables as they stand. Software sets it to keep the learned tables while it measures prediction with COUNT_USEFUL and COUNT_WASTED, or to stop training that harms a workload. Its reset value is 0, so a write of CTRL that leaves bit 1 at 0 keeps the behavior of release 1.1.

Counts
------

A count adds the events that reach it in a core_clk cycle at the edge that ends the cycle. Several protocol errors can reach COUNT_ERRORS in one cycle, and they are added together. A count stops at 2^32 - 1 (0xFFFF_FFFF). An increment that would take it past 2^32 - 1, whether of one event or of several, leaves it at 2^32 - 1, and the events beyond are lost. A write sets the count to the value written, 0xFFFF_FFFF included, and it then counts on from there. A read at the count's own address leaves it unchanged.

Each count can also be read at an alias 0x20 above its address:

.. list-table::
   :header-rows: 1

   * - address
     - alias of
     - access
   * - 0x030
     - COUNT_REQUESTS
     - read restarts the count
   * - 0x034
     - COUNT_PREDICTED
     - read restarts the count
   * - 0x038
     - COUNT_ISSUED
     - read restarts the count
   * - 0x03C
     - COUNT_SUPPRESSED
     - read restarts the count
   * - 0x040
     - COUNT_USEFUL
     - read restarts the count
   * - 0x044
     - COUNT_WASTED
     - read restarts the count
   * - 0x048
     - COUNT_ERRORS
     - read restarts the count

A read at an alias returns the count as it stands before the core_clk edge that carries out the access. At that same edge the count restarts from the increment of the cycle, so the events of that cycle are the first of the next sample. No event is lost or counted twice between samples, and the samples of a reader that reads a count only at its alias add up to every event since the last core reset. A sample of 0xFFFF_FFFF means that the count reached the top, and events since the previous sample may have been lost. At one event a cycle a count reaches 2^32 - 1 after 2^32 cycles of core_clk (5.37 s at 800 MHz, 4.29 s at 1 GHz), so a reader must sample each count within 2^32 cycles to keep an exact total. A write to an alias gets OKAY and is ignored.

On one edge a write to a count takes the place of the increment, which is lost, and a restart keeps only the increment. A write and a restart of one count never fall on the same edge, because the slave carries out one access at a time.

Resets
======

Each reset is synchronized into its domain by two flops, and its effect starts two to three cycles after the port changes. It must be held asserted for at least 8 cycles of its clock, and hresetn also for at least three core_clk cycles plus two hclk cycles (see Wait states and the core_clk range), which 8 hclk cycles cover from 100 MHz up. Only hreadyout follows hresetn at once (see AHB reset). Reset acts on control state only. Payload registers, SRAM contents and the counter tables are not reset.

Core reset
----------

While the synchronized core reset is asserted, and until the counter tables are initialized, the block:

- returns no request credit and ignores req_valid
- ignores lookup results and memory answers, and ignores command credits only while the synchronized reset is asserted
- drives req_credit, rsp_data_valid, rsp_nodata_valid and mc_cmd_valid low
- answers AHB accesses with an ERROR response

The AHB slave sees the core domain's state through a two-flop synchronizer on hclk. An access that starts up to three hclk cycles after the tables become ready can therefore still get ERROR, and software polls STATUS until an access completes with OKAY.

The AHB side also sees the start of a core reset late. The reset synchronizer and the flag that it clears take up to three core_clk cycles, and the synchronizer on hclk up to two hclk cycles more. This window is less than three hclk cycles at 800 MHz and 1 GHz, and 40 ns (8 hclk cycles) at the slave's floor of 100 MHz. An access in progress when core_rst_n is asserted, or one that starts within the window rounded up to whole hclk cycles, with at least three (three hclk cycles at 800 MHz and 1 GHz), either gets ERROR or is carried out before the reset and gets OKAY. A read that gets OKAY then returns the register as it stood before the reset. Every access that starts later, until the tables are ready, gets ERROR. A burst can go on through these ERROR beats and gets OKAY again once the tables are ready. No access that starts before a core reset ends takes effect after it.

After the synchronized reset ends, the counter tables are initialized in 128 cycles, with each counter set to 8. From the second cycle after the last initialization write the block returns 32 request credits, one a cycle. A core reset ends all requests, reads and lines held by the block. No response is sent for any of them, and the home agent must treat each request that was accepted before the reset and not answered as if it had received a no-data response. Registers return to their reset values, and all counts are cleared.

core_rst_n is also the reset of the far end of both credit links. The mesh stop clears its request credit count and the memory controller clears its command credit state for this block. Both links then restart from zero. The memory controller must not assert mc_cmd_credit earlier than 8 core_clk cycles after core_rst_n is released at the block's port, because the block's synchronized reset ends up to 3 cycles after the port's. A memory answer to a read issued before the reset must not arrive after the reset is released.

AHB reset
---------

hresetn resets only the AHB slave. The configuration registers and counts are kept. While hresetn is asserted, hreadyout is high, as AHB-Lite requires of every slave, and the master drives IDLE. hreadyout follows hresetn through a gate, not a register, so it rises as soon as hresetn is asserted. After the release hreadyout is low until the synchronized reset ends, at the first two rising edges of hclk when hresetn is released just after an edge, as AHB-Lite has it, and at three at most, and the master then starts again with NONSEQ, whose address phase the slave takes in the first cycle with hreadyout high. An access in progress when hresetn is asserted may or may not take effect, and its response is not given. A burst cut by hresetn ends there. Its beats that completed before the reset have taken effect, and no later beat is taken. The handshake between the two domains returns to idle from either side, and the first access after either reset therefore completes normally.

Collisions and ordering
=======================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests on one line in flight
     - the younger is not sent as a read while the older's read is in use, and both train the tables
   * - two requests on one counter index
     - trainings apply in request order, each from the value the previous one left
   * - a request on an index whose training is written in the same cycle as its read
     - the request sees the training (as in the prediction rule above)
   * - a cancel against data already on its way
     - the answer decides. Beats are dropped on arrival, and a cancelled answer ends the read.
   * - data before the results
     - held in the buffer until the request retires, then forwarded or dropped
   * - data after the results
     - forwarded (clean miss) or dropped on arrival
   * - data buffer full at beat 0
     - the line is lost, beat 1 is dropped, a clean miss gets a no-data response
   * - all tracker entries in use
     - predicted misses are suppressed until one is freed
   * - no command credit
     - predicted misses are suppressed, cancels wait
   * - no request credit held by the mesh stop
     - a request sent anyway is dropped and counted as an error
   * - two no-data responses due in one cycle
     - the one for an already resolved read goes first, and retirement waits a cycle
   * - two lines ready for the data port in one cycle
     - one goes first, and the order is free (round robin over buffer lines), within the wait given under Reads and data after the results
   * - a clean result and a lost or cancelled answer for one read in the same cycle
     - exactly one no-data response
   * - an AHB write to a count in the cycle it increments
     - the written value is kept, the increment is lost
   * - a read at a count's alias in the cycle the count increments
     - the read returns the count without the increment, and the count restarts at the increment
   * - a read at a count's alias while the count is at 2^32 - 1
     - the read returns 0xFFFF_FFFF, and the count restarts at the increment of that cycle
   * - a write to a count's alias in the cycle the count increments
     - the write is ignored, and the increment is counted
   * - a count at 2^32 - 1 that increments
     - the count stays at 2^32 - 1, and the events are lost
   * - an increment of more than one that would take a count past 2^32 - 1
     - the count stops at 2^32 - 1
   * - a write that changes CTRL.train_hold while requests retire
     - one core_clk edge splits them: each request before it follows the old value, each after it the new one
   * - two writes that change CTRL.train_hold back to back
     - each lands at its own edge within its own bound (see Registers), the second after the first
   * - requests on one index that retire back to back while CTRL.train_hold is cleared
     - each trained request trains from the value that the trained requests before it left; the held ones count for nothing
   * - a request on an index whose training is held in the cycle of its read
     - the request reads the table as it stands, since no training is written
   * - a core reset
     - CTRL.train_hold returns to 0, and training resumes once the tables are initialized

Changes since release 1.0
=========================

Release 1.1 changes the counts only. The ports, the other registers and all timing at the ports are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - release 1.0
     - release 1.1
   * - a count wraps at 2^32
     - a count stops at 2^32 - 1
   * - 0x030 to 0x048 get ERROR
     - 0x030 to 0x048 are the aliases of the seven counts, where a read returns the count and restarts it, and a write is ignored
   * - a reader takes the difference of two samples modulo 2^32
     - a reader reads the aliases and adds the samples

Changes since release 1.1
=========================

Release 1.2 adds one control bit. The ports, the other registers, the counts and all timing at the ports are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - release 1.1
     - release 1.2
   * - CTRL bit 1 reads 0 and a write to it is ignored
     - CTRL bit 1 is train_hold (RW, reset 0): while it is 1, requests retire but train neither table
   * - every retiring request trains both tables
     - a request that retires while train_hold is 1 trains nothing, and later requests train from what the trained ones left

Changes since release 1.2
=========================

Release 1.3 is a second speed grade of release 1.2, with core_clk at 1 GHz (1.0 ns). hclk and scan_clk are unchanged. The ports, the registers, the counts and every rule in cycles are those of release 1.2, so the block behaves cycle for cycle as release 1.2 at either speed. Rules that were given in time are now given in cycles.

.. list-table::
   :header-rows: 1

   * - release 1.2
     - release 1.3
   * - core_clk at 800 MHz
     - core_clk at 800 MHz, or at 1 GHz in the 1 GHz grade
   * - a reader samples a count at least every 5.4 s
     - a reader samples a count within 2^32 cycles of core_clk (5.37 s at 800 MHz, 4.29 s at 1 GHz)

Release 1.4 is a lower-power build of release 1.2 at 800 MHz. Inside the tracker and the order queue, each group of registers that one write strobe loads is clocked through a clock gate of its own instead of a load enable. Nothing changes at the ports or in the registers: the block behaves cycle for cycle as release 1.2, and the table above holds for it as for release 1.2.

Changes since release 1.4
=========================

Release 1.5 changes no RTL. The rules below were implied by the RTL of every release and are now written down, so that a testbench can check them at the ports.

.. list-table::
   :header-rows: 1

   * - rule
     - section
   * - the response to each AHB transfer type, and bursts served beat by beat
     - Transfers and bursts
   * - what a burst sees when either reset cuts it
     - Transfers and bursts, Resets
   * - the core_clk edge at which a register write lands, bounded from the end of its first data-phase cycle and from the end of its response
     - Registers
   * - a ready line's beat 0 is on rsp_data at most 65 cycles after the line is ready
     - Reads and data after the results
   * - with test_mode at 1 and scan_en at 0, scan_clk clocks both domains on its rising edge, and the block works as in functional mode
     - Clocks and resets
   * - two writes that change train_hold back to back each land within their own bound
     - Collisions and ordering

Release 1.6 is a derivative of release 1.4 for a die on which each copy's slot is turned, laid out again with the request, lookup and response ports on its south edge, the memory controller's ports on its north edge, and the AHB, clock and test ports on its west edge. Nothing changes at the ports or in the registers. The block behaves cycle for cycle as release 1.4, and every rule of this specification holds for it. The sides in the section titles above are those of releases 1.0 to 1.4, and *pacarana_mp integration notes*, section The derivative for a turned slot, gives the derivative's.

Release 1.7 lays the lower-power build out again inside release 1.4's outline and pins. Nothing changes at the ports or in the registers, and the block behaves cycle for cycle as release 1.4.

Changes since release 1.7
=========================

Release 1.8 changes no RTL. The rules below were implied by the RTL of every release and are now written down, so that a testbench can check them at the ports.

.. list-table::
   :header-rows: 1

   * - rule
     - section
   * - an access whose address phase is taken in the last cycle of the previous data phase waits for the previous acknowledge to fall
     - Wait states and the core_clk range
   * - the slave is correct for core_clk from 100 MHz up to the block's own clock against hclk at 200 MHz, and hresetn is held for at least three core_clk cycles plus two hclk cycles as well as 8 hclk cycles
     - Wait states and the core_clk range, Resets
   * - the window after core_rst_n in which an access may still be carried out, in core_clk and hclk cycles
     - Core reset

Changes since release 1.8
=========================

Release 1.9 mends two faults in every configuration. Nothing else changes at the ports or in the registers.

.. list-table::
   :header-rows: 1

   * - release 1.8
     - release 1.9
   * - hreadyout is low while hresetn is asserted
     - hreadyout is high while hresetn is asserted, and low after the release until the synchronized reset ends
   * - an answer on mc_ret in the cycle before a read on its tag leaves is taken as that read's answer
     - that answer is dropped and counted in COUNT_ERRORS, and the read waits for its own answer
