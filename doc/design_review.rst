=========================
pacarana_mp design review
=========================

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's hazards. Each fault is listed with its failing case, the fix made in the plan or the specification, and the test or run that covers it. Rows R1 to R10 came from the first review, and R11 to R14 from a second reading of the plan. Rows E1 to E5 came from the review of the release 1.1 plan (counts that stop at 2^32 - 1, made as an ECO on the release 1.0 layout, with spare cells and hand-off constraints that stand alone). Rows M1 to M3 came from the review of the release 1.2 plan (CTRL bit train_hold, made in metal alone on the spare cells of release 1.1). Rows G1 to G4 came from the review of the release 1.3 plan (a 1 GHz grade of release 1.2, laid out from synthesis), rows L1 to L4 from the review of the release 1.4 plan (write-strobe clock gates in a lower-power 800 MHz build of release 1.2), rows T1 and T2 from the review of the release 1.6 plan (the lower-power build laid out again for a turned slot), rows C1 to C4 from the review of the release 1.7 plan (the lower-power build laid out again so that its latest clock sink meets 350 ps with the derate), and rows B1 to B5 from the review of the release 1.8 plan (the testbench's AHB waits, a reference model that follows a landing write, and the same traffic in both simulators). Runs are those of the testbench listed in *pacarana_mp design plan*, section Verification, and the run names in parentheses are those of the run records. A cover marked open names the step that adds it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - row
     - case
     - severity
     - fix
     - covered by
   * - R1
     - After an idle gap the gates are closed. The first request then gets no cycle-1 edge and is predicted and trained with the previous request's contents. An AHB access at idle hangs the same way.
     - high
     - The req and ctr gates open from the west-edge valid register of cycle 0. The bridge's core-side synchronizers are free-running and open the cfg gate.
     - idle_gaps run of the testbench (bench-01), and each gate's enable slack in the clock report, at least 118.9 ps at SS (route-03).
   * - R2
     - A training written on the edge where a same-index request samples its read address, or writes its order-queue slot, is missed. The later training then starts from a stale count.
     - high
     - The SRAM wrapper returns the old word on a same-edge read and write. The forward reaches each held value from the read sample to the order-queue write, and the previous training is held one cycle for the request in cycle 2.
     - pipeline model, with its variant without the held previous training failing as it must, and the index_spacing run of the testbench (bench-01).
   * - R3
     - Data waits for its result while the entry is released and reused, and the line then leaves with the new request's txn and requester.
     - high
     - The payload row is read at beat 0 and carried with the line. The entry is released after the later of answer and result.
     - message model, with its variant that reads the payload at send failing as it must, and the data_first run of the testbench (bench-01).
   * - R4
     - Reset clears the valids, and all gates stay closed. The synchronous resets and the 128 initialization writes then do not act, and the first decision is unknown.
     - high
     - All gates of a domain are held open during its reset and the initialization.
     - four-state reset simulation on the RTL and on the placed and routed netlists (project check, place-01 and route-03), and the sign-off's gate simulation from three random starts and from all ones (route-03).
   * - R5
     - Free-running flops hang on the trunk about 230 ps ahead of gated flops, and a second gate level puts insertion near 380 ps at SS.
     - high
     - One gate on each clock path, with always-enabled gates for free-running flops and per-bank gates for SRAM clock pins. Leaf trees are built to one latency, with SRAM and free-running branches padded (296 ps at SS).
     - clock report (route-03), with 341.4 ps of insertion at SS and a skew of 27.0 ps over flops and SRAM clock pins.
   * - R6
     - The sizing counts only the port round trip. At 128 cycles port to port an entry is held about 131 cycles. At that occupancy 64 entries carry 25.0 GB/s, not 25.6, and 48 entries carry 19.2 GB/s.
     - high
     - Occupancy is counted from allocation to reuse, the workload runs at an occupancy of 128, and the figure at 128 cycles port to port is reported too. Below 64 entries the throughput goal is listed as open.
     - workload run of the testbench (bench-01), with 25.6 GB/s at an occupancy of 128 cycles and 24.85 GB/s at 128 cycles port to port, which is listed as open.
   * - R7
     - A result three cycles after its request arrives before its slot is written, and each later pairing slips by one.
     - medium
     - The slot is taken at the end of cycle 1, and retirement waits until the request has left cycle 5.
     - lookup_sweep run of the testbench (bench-01).
   * - R8
     - A core reset alone leaves the mesh stop with a spent credit and then 32 fresh ones, and the controller grants no command credits again.
     - medium
     - core_rst_n also resets the far end of both credit links. Results and answers during reset and initialization are discarded.
     - core_reset and ahb_reset runs of the testbench (bench-01). The core_reset run sends memory answers in the two cycles before the synchronized reset takes effect and reads COUNT_ERRORS after the reset (bench-12).
   * - R9
     - Each clocked SRAM draws 4.3 mW from its Liberty view on top of the 2.5 mW of the specification. The drop is then budgeted low.
     - medium
     - The grid is sized to the sum, and each counter bank's clocks are gated by its read and write.
     - power charged to each SRAM from the workload's full-load window by the project's figures check, 3.5 to 3.6 mW for a counter SRAM and 6.8 mW for a buffer SRAM clocked every cycle (route-03), and the sign-off drop check, 0.69% (route-03).
   * - R10
     - With a register at mid-width and one at the west edge, the data path takes six cycles and has no spare.
     - low
     - The read register drives the west-edge output register across the width in one cycle, five cycles in all.
     - workload run of the testbench (bench-01), 5 cycles.
   * - R11
     - A writeback finishes between the speculative read and the lookup, and the stale line is forwarded if the slice reports pending only at the lookup.
     - high
     - The slice's pending must cover the whole window from the request's cycle at the west port to its lookup (integration rule, and the message model's slice).
     - message model, with its variant that reports pending only at the lookup failing as it must (stale line forwarded).
   * - R12
     - With the buffer full, a resolved read's no-data response falls due in the cycle of a no-data retirement, and one of the two is lost. Back-to-back no-data retirements leave no free cycle.
     - high
     - A lost or cancelled read's entry stays in use until its no-data response is sent, that response has priority at the port, and retirement waits a cycle.
     - message model, with its variant without the retirement hold failing as it must, and the buffer_full run of the testbench (bench-01).
   * - R13
     - A memory controller that leaves reset before the block grants its first credits while the block still discards them, and no read is sent at all.
     - medium
     - The controller sends its first credit no earlier than 8 cycles after core_rst_n is released at the block's port. The bench's controller grants credits from then.
     - core_reset run of the testbench (bench-01), whose controller grants its first credit 8 cycles after the reset is released.
   * - R14
     - A core reset in mid-traffic ends clean misses that get no response.
     - high
     - The reset ends all unanswered requests, and the home agent treats each as a no-data response.
     - core_reset run of the testbench in mid-traffic (bench-01), whose home agent model ends all unanswered requests at the reset.
   * - E1
     - Software reads COUNT_REQUESTS every second and takes differences. With a count that stops at 2^32 - 1 it stops after 5.4 s, and a read followed by a write to restart it loses every event between the two.
     - high
     - Each count also reads at an alias 0x20 above its address, where a read returns the count and restarts it on the same core_clk edge from that cycle's increment.
     - count_aliases run of the release 1.1 testbench, which samples every alias under full traffic and checks the sum of the samples against the events counted at the ports, and count_saturation for a reader that samples too late (bench-04). Both fail on the release 1.0 RTL.
   * - E2
     - The spare flops are on no scan chain, so the scan shift check fails on the ECO layout, and the frozen clock tree counts each spare flop as an added cell.
     - high
     - All spares carry the prefix spare\_ and stand under the frozen table's except. The scan check counts a spare flop apart while its clock pin is tied.
     - scan shift check on the ECO layout, with 40 spare flops counted apart, and its bad inputs with an ordinary flop off its chain and with a spare flop on a clock (eco-01).
   * - E3
     - The count registers take the synchronized reset in their D logic. The copied cones would hang about 300 new reset pins on the synchronizer with no repair, failing capacitance, slew and setup, and hold at FF.
     - high
     - The ECO repairs the new cells and nets for slew, capacitance, setup at SS and hold at FF with every start cell held, first on placement estimates and again on the extracted routes.
     - electrical and slack checks of the ECO's sign-off, and the counter paths before and after in the run record (eco-01).
   * - E4
     - The signal pins lie on the M4 and M5 tracks at 0.012 um plus a multiple of 0.048 um. A check against a plain 0.048 um grid would refuse every pin.
     - medium
     - Each pin's centre is checked against the offset and pitch of the tracks of its layer in the layout.
     - make handoff-check, with a bad input that moves one pin by half a pitch (eco-01).
   * - E5
     - A delivered constraints file that carries the SS clock reference at FF passes a comparison run in func alone and without the built tree, with every FF budget about 100 ps off.
     - medium
     - For each mode and corner the routed block is timed with the project's own constraints and with the delivered file, and each port's slack is compared within 0.05 ps.
     - make handoff-compare, with a bad input whose fast file carries the slow corner's references (eco-01).
   * - M1
     - The tables hold P = C = 8 and train_hold is set. A run of same-index requests retires back to back. The training unit writes nothing, but the order queue's head copy loads the training value under its own ungated retire and climbs to 15. Once the bit is cleared the next result writes 15 where 9 is right, and a later request is predicted from 30 against a threshold of 20.
     - high
     - Every consumer of a training takes the gated retire, the head copy included: it takes the training value only while training is valid. The pipeline model gets the head copy and the bit.
     - train_hold run of the release 1.2 testbench, which clears the bit in the middle of a same-index run and checks every later decision, and the pipeline model with the invariant that the head copy follows the tables, which fails with the head copy on the ungated retire (bench-05).
   * - M2
     - Release 1.0's sign-off holds the committed clock tables to those built from release 1.0's layout. Release 1.2's tables differ (one more sink on u_gate_cfg, moved enable slacks), so one file can match only one of the two.
     - medium
     - Release 1.0's tables stay in their file. Release 1.2's go into a file of their own, held by a rebuilt item of release 1.2's configuration, and the clock tree document includes both.
     - rebuilt checks of both configurations in the closing make signoff (signoff-05).
   * - M3
     - If each result in the window of a CTRL write could train or be held on its own, a counter hit seven times in that window could end anywhere within 7 of the model's value, and no later decision on that index could be predicted.
     - medium
     - The bit changes at one core_clk edge in the window. Every result before that edge follows the old value and every result after it the new one. The reference model follows each possible edge and drops those that the ports contradict.
     - train_hold run of the release 1.2 testbench, which sets and clears the bit under traffic and checks every decision after the window (bench-05).
   * - G1
     - Carried from the 800 MHz slacks to 1.0 ns, the count increments inside core_clk fall to about -102 ps, the data buffer's write gate enables to about -52 ps, its read address from the line pointer to about -50 ps and its write address from the capture tag to about -20 ps. The plan's work list named none of them, and named the inputs from req_valid and mc_ret_valid, which keep about 20 ps.
     - high
     - The work list is ranked by slack on the grade's first placed layout at 1.0 ns, and RTL work starts from that ranking, with the paths above reported by name.
     - the ranked placed timing report with the named paths, and the same paths on the routed layout with sign-off's parasitics (ghz-01).
   * - G2
     - The bench's memory answers in 128 cycles, which is 128 ns at 1 GHz, and shows about 31 GB/s at 128 cycles port to port. A DRAM round trip of 160 ns is 160 cycles at 1 GHz, an entry is held about 163, and 64 entries carry about 25.1 GB/s against 25.6.
     - medium
     - The grade keeps an open row at a 160 ns round trip with the derived figure, and the bench's figures are labelled as those of a 128 ns memory.
     - the grade's row in signoff/pending, and the targets table of the README.
   * - G3
     - The specification gives the lookups 125 ps more than the requests for the slice's distance. Scaling every budget by 0.8 would leave that distance 100 ps, so the block would be judged against a nearer slice.
     - medium
     - The 125 ps stays, so the lookups get 525 ps at 1 GHz. The other budgets keep their share of the period, since the neighbours' ports are registered at their edges.
     - the grade's locked limits, its constraints and the port timing of its sign-off (ghz-01).
   * - G4
     - The specification tells a reader of the plain count addresses to sample at least every 5.4 s. At 1 GHz and one event a cycle a count reaches 2^32 - 1 after 4.29 s.
     - low
     - The rule is given in cycles (2^32 cycles of core_clk, 5.37 s at 800 MHz and 4.29 s at 1 GHz), and the list of changes gains release 1.3.
     - the specification's section Registers and its changes since release 1.2.
   * - L1
     - An order-queue slot is written on three edges: txn and requester at capture, indexes and values at cycle 4, issued bit and tag at cycle 5. With requests A to D back to back, D's capture edge is A's cycle-4 edge. A slot gate opened on allocation alone leaves D's indexes unwritten at D's own cycle 4, and one opened on any of the three strobes reloads D's txn from the capture bus, so D's no-data response carries another request's txn. A tracker entry's address (at allocation) and line number (at beat 0) split the same way.
     - high
     - One gate for each write strobe of each entry, over the flops that the strobe loads: 224 gates.
     - the back-to-back runs and the no-data responses of the locked testbench on the build's RTL and final netlist (lp-01, signoff-09).
   * - L2
     - P[X] is 7 and request B on X waits two slots behind the head, also on X. The head retires and trains X to 8. With B's slot gated shut, B keeps 7, the next retirement trains X from 7 to 8 again, and in-order training gives 9.
     - high
     - The held counter values stay load-enable flops. Only fields with a single write strobe are gated.
     - the index_spacing run of the locked testbench (lp-01, signoff-09).
   * - L3
     - Release 1.2's 76.4 mW is sign-off's figure over the whole workload run, in which the standard cells draw about 17.0 mW. A goal of 72.5 mW asked them for 3.9 mW of the run's figure, about 23% of full load rather than the 20% it stated, and counted about 7,800 gated flops where about 5,200 have a single strobe.
     - high
     - The goal is 20% of release 1.2's 19.4 mW of full-load standard-cell power, seen as about 3.4 mW by the run's figure, so power_mw is at most 73.0 mW on the same run with no window. The saving is sized from 5,216 flops.
     - the power goal of the build's sign-off, and the project's full-load and idle figures beside release 1.2's (power-01, signoff-09).
   * - L4
     - Release 1.2's latest tracker flop is 314.0 ps, and 329.7 ps with the derate. With entry gates on the regional gate's net beside the state flops, the tree builder adds a level above both, an address flop reaches 356.1 ps with the derate, and the state flops of the same entry arrive 63 ps earlier. Padding after the regional gate moves both together, and the trunk script took every clock gate for a trunk gate.
     - medium
     - Every flop of a gated region sits below an entry-level gate, an always-enabled one for the others. The project's script builds the regional gates' nets to the entry-level gates with one level of buffers, the tree builder works below the entry-level gates, and the trunk and padding scripts find the trunk's gates by name. As built the latest sink is later than the plan's 317.9 ps with the derate, for the reasons in *pacarana_mp design plan*, section The lower-power build, and stayed open until release 1.7 met it (lp-02).
     - the build's clock-tree runs and its clock report and sign-off at SS, TT and FF (lp-01, signoff-09).
   * - T1
     - The derivative's return bus, about 290 wires, passes the counter cluster in a band of at most 16.7 um. On M3 and M5 it needs about 94% of the band's free M5, where the grid's straps and the SRAMs' macro grids already stand, or two thirds of an M3 that the cells also use, and global routing overflows.
     - high
     - The bus runs on M5 and M7, the vertical pair that matches the build's M4 and M6, over the cluster where it must, and M3 is left to the cells' pin access.
     - the derivative's global route with no overflow, and its wire by layer (tall-01).
   * - T2
     - At the build's channels of 19 um the cluster is 72.5 um wide, and on a core 104 um wide each side band keeps 13.7 um of rows after the halo, under the floorplan check's 14 um.
     - medium
     - The cluster's channels and its side bands are set together: channels of 18 um give a cluster of 70.6 um and bands of 16.5 um.
     - the project's floorplan check on the derivative (tall-01, ``make tall-flow-check``).
   * - C1
     - The netlist-to-netlist route already held scan_en at 0, and the plan took the layout's scan_en buffer tree for the reason that the clock gates stayed unpaired. A fix that only repeated that setup would leave the route undecided.
     - high
     - The route's copy of a layout netlist ties every scan enable that scan_en reaches to 0, takes the lockup latch out as part of shift, and a route that still cannot decide leaves the item open with its cause. The runs then showed scan_out and the latch to be the causes, not the tree.
     - the route on the derivative's and the build's routed netlists, EQUIVALENT, and its bad input proved different (equiv-02, signoff-12).
   * - C2
     - The plan said that a die which integrated release 1.4 takes release 1.7 without a change. Only the outline, pins and abstract stay, while the netlist, SPEF, Liberty clock arrivals, delivered reference-register arrivals and scan order change, and kept views would time the ports up to 16 ps off.
     - high
     - The plan names the views that stay and those that a die takes together, and the integration notes give the new insertion and arrivals beside release 1.4's.
     - ``make lp-lef-compare`` with its moved-pin bad input, and the build's views built and read back (lp-02, signoff-12).
   * - C3
     - The derivative's settings include the build's, so a setting for release 1.7 in the build's file would move the derivative off release 1.6's layout.
     - high
     - The build's new settings stand in a file that only the build reads.
     - the derivative's final DEF equal byte for byte to release 1.6's (signoff-12).
   * - C4
     - The plan said that hold at FF would not fall, but the same method on the same netlist gave +10.9 ps in shift against the build's +12.4 ps.
     - low
     - The target stays the specification's, 0 or more in both modes, and the figure and the hold-buffer count are recorded beside release 1.4's.
     - the build's sign-off, +13.3 ps at FF in both modes with 4,514 hold buffers against +12.4 ps and 4,271 (lp-02).
   * - B1
     - At core_clk 50 MHz an access has raised its request and the core's synchronizer has taken it when hresetn clears the request. The core side goes on and raises its acknowledge about 40 ns later, while hresetn held its shortest 8 hclk cycles ends after 35 ns. The first access after the reset raises a new request and ends on the old acknowledge, so a read returns the cut access's data and a write is carried out after its OKAY. The window opens below about 86 MHz.
     - high
     - The specification states the slave's core_clk range, from 100 MHz up, with the floor derived from the AHB reset and one hclk cycle of margin, and hresetn's shortest assertion in core_clk cycles as well. The core reset's window is stated in both clocks.
     - the slow AHB run at 10 ns, which asserts hresetn between the core's request synchronizer and its acknowledge and checks the first access after it (bench-10).
   * - B2
     - At 800 MHz the core side drops its acknowledge within 3.75 ns of the previous OKAY, so an access whose address phase comes one cycle after the last data phase sees no acknowledge and does not wait. Only an address phase in the previous data phase, as a master pipelines and as burst beats come, reaches the wait.
     - medium
     - The run pipelines single accesses that way, reads and writes mixed over every register and alias, and fails unless they take the extra cycle against lone accesses.
     - the pipelined AHB run, ahb_pipelined (bench-10).
   * - B3
     - A write's data phase already lasts several hclk cycles at 1.25 ns, so a slow run whose only rule is waits of two cycles or more passes where its period plusarg is lost.
     - medium
     - The slow run measures its own core_clk period against the floor, and fails unless accesses that follow at once take two or more cycles longer than lone ones.
     - the slow AHB run, and ``make bench-checks``, whose bad input is the bench description's entry without its period (bench-10).
   * - B4
     - In the random run the traffic process and a thread that draws a new threshold resume in one time step and draw from one generator, in an order that the language leaves free, so the two simulators swap values. A digest of drawn values in draw order stays equal while the traffic differs, and reordering the workload's draws in one simulator moves sign-off's recorded power_mw.
     - medium
     - Each agent that draws has its own generator, seeded from the run's seed and a stream number, and draws one value a statement. The runs print a digest of the inputs as driven at the ports. The workload's figures were recorded again where they moved.
     - ``make bench-checks``: the random run's digests equal in the simulator and in sign-off's bench, and another seed's different, in every configuration; sign-off's record check (bench-10, signoff-13).
   * - B5
     - The grade's and the build's bench descriptions already list twelve runs, the derivative takes the build's, and the slow run cannot share another run's period. A run chained after another at 40 ns a cycle would get only what the fixed watchdog of 200,000 ns leaves.
     - medium
     - Runs follow each other on one reset where they must, each chain named in every bench description, and the watchdog counts 160,000 core_clk cycles.
     - sign-off's bench in all six configurations (signoff-13).
