=========================
pacarana_mp release notes
=========================

Release 1.11
============

Release 1.11 changes the testbench and its mutant cases alone. The RTL, the constraints, the layouts and the ports are release 1.10's.

.. list-table::
   :header-rows: 1

   * - change
     - what it closes
   * - the core_reset run sends a memory answer in each of the two cycles after core_rst_n falls, before the synchronized reset takes effect, and reads every count after the reset as before (``tb/pacarana_mp_tb.sv``)
     - ``pmp_data_buffer.sv`` without the reset of ``capture_valid`` passed release 1.10's core_reset run in all five trees, in which no answer reached the port in the last cycle before the synchronized reset. The flag then kept that answer through the reset and the tracker counted it as a stray answer after it. The run now fails on that fault with COUNT_ERRORS 1 against the model's 0, and passes on the RTL (bench-12)
   * - five mutant cases, one a tree, in ``tests/cases/mutants.tsv``
     - ``make mutant-cases`` runs the fault in every tree with each release signed off: 71 cases, all caught

``make signoff`` from a clean clone of commit 5406126 laid all six configurations out again, their final DEFs equal to signoff-16's byte for byte, and gave **SIGNOFF PASS** in all six with the record check passing against ``runs/signoff.csv`` and the project's own checks passing, status 0, in 2 h 26 min (signoff-17). CI ran ``.ci/run`` from a clean clone of the same commit in 1,000 s with the machine otherwise idle, all six lanes passing. No run with the release bars was made, and seeds 2 to 4 of the mutant draws were not drawn again. Release 1.11 is tagged v1.11, on the commit that adds these records to 5406126.

Release 1.10
============

Release 1.10 mends the three failures of release 1.9's layouts at their causes, and lays the configurations that they touch out again (route-08, signoff-16). The RTL, the testbench and the ports are release 1.9's.

.. list-table::
   :header-rows: 1

   * - change
     - what it closes
   * - the metal-only change's taps share the spare buffers by a bottleneck matching on their distance from the tapped driver, with the least sum of squared distances within it (``scripts/metal_assign.py``); the ECO's routed repair keeps 20% of slew and load margin on its new nets (``ECO_SLEW_MARGIN``)
     - taken in the order of their names, the taps left eco_net_47, an INVx1 with 18 loads, a spare 64 um away, and release 1.2 failed the slew limit at 0.327 ns against 0.32. Its spare now stands 19.6 um away, the farthest tap 40.5 um, and the net reaches 283.0 ps on the flow's extraction (``make metal-slew``, route-08); sign-off's slew check passes
   * - a trunk tap drives at most eight gates, and more gates nearest one tap place are split by place among taps of their own (``CLOCK_TRUNK_TAP_LOADS``)
     - the derivative's tracker gates had joined the data buffer's on one tap of 14 loads, 27 ps late: the trunk spread was 37.6 ps against 30. It is 11.8 ps at SS now; the build's and the grade's taps of nine gates part too (12.6 and 17.4 ps). Release 1.0's trunk is unchanged
   * - hresetn's path to hreadyout has a bound of its own in both functional constraint files, the delivered constraints take hclk's reference arrival back from it, and their writer refuses a bound from an input that reaches such an output without one; the hand-off port reports keep the worst path of each check and clock
     - the Liberty check found no setup of hresetn against hclk, hidden behind the bound to hreadyout in the same path group, and the delivered constraints kept the reference arrival on that path, up to 214 ps apart from the block's own

No ECO or metal-only script or patch went out of use: release 1.1 is made by its ECO script on release 1.0's layout, which is unchanged byte for byte, and release 1.2 by its metal-only change on that ECO.

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 2454843 laid all six configurations out again, their final DEFs equal to the working checkout's, and gave **SIGNOFF PASS** for all six with the project's own checks passing, status 0, in 1 h 16 min (signoff-16). Six sign-off runs without ``--record`` in the same clone then gave SIGNOFF PASS in all six, the record check passing against the renewed ``runs/signoff.csv``. CI ran ``.ci/run`` from a clean clone of 0ab642b, the last commit before the records, in 533 s with the machine otherwise idle, all six lanes passing. No run with the release bars was made, and seeds 2 to 4 of the mutant draws were not drawn again. Release 1.10 is tagged v1.10, on the commit that adds these records to 2454843.

Release 1.9
===========

Release 1.9 mends two faults of the RTL that every configuration shared, and lays all six configurations out again for them (signoff-15). Nothing else changes at the ports or in the registers (``doc/interface.rst``, section Changes since release 1.8).

.. list-table::
   :header-rows: 1

   * - change
     - what it closes
   * - hreadyout follows hresetn through an OR gate in ``pmp_ahb_bridge.sv``
     - hreadyout was low for the whole of hresetn's assertion, where AHB-Lite asks every slave to hold it high. It is now high while hresetn is asserted, and after the release low until the synchronized reset ends, as before. Run ahb_reset_ready, after core_reset (bench-11)
   * - the tracker keeps the allocation's tag for a cycle in ``pmp_tracker.sv``
     - an answer on the port in the cycle before a read on its tag was taken as that read's answer, its data forwarded or a no-data response sent. It is now dropped and counted in COUNT_ERRORS. Run stray_answer, after errors (bench-11)
   * - release 1.0's pins from ``flow/pin_places.tsv``
     - laid out again, release 1.0's pins had moved with the new placement. They now keep their released places, and so do those of releases 1.1 and 1.2 (route-07)
   * - the metal-only change's search passes through an inverter
     - the new synthesis put an inverter between CTRL.train_hold's flop and its gates, where the derive step stopped (route-07)
   * - the ECO's routed stage repairs slew on the nets that new cells drive
     - two new nets of the ECO were 64 ps over the slew limit once routed (signoff-14)
   * - documents only
     - an entry is held four cycles beyond the port round trip, so 64 entries carry 24.8 GB/s at 128 cycles port to port and the grade 25.0 GB/s at 160 ns; when a command credit can be used; retirement credits after the initial ones; command credits during table initialization; the first request credit; a write's data phase of five hclk cycles; u_gate_ctr's enable; the bridge crossing's reason (commit 17b2e3d)

ECO and metal-only change stay what they were: release 1.1 is made by its ECO script on release 1.0's new layout, with no start cell moved, and release 1.2 by its metal-only change on that ECO, so no ECO script or patch went out of use. ``flow/pins.tcl``, which placed release 1.0's pins by region up to release 1.8, is no longer run by the build and runs at tag v1.8 (commit 32f8ca0).

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1cf5523 stopped on the ECO's slew (signoff-14). From a clean clone of e648590 it laid all six configurations out again, their final DEFs equal to the working checkout's, and gave **SIGNOFF PASS** for releases 1.0, 1.1, 1.3, 1.6 and 1.7 and SIGNOFF FAIL for release 1.2 on the slew of one net (0.327 ns against 0.32), with status 2 (signoff-15, 2 h 4 min). The project's own checks after it found the derivative's trunk spread at 37.6 ps against 30 and the hand-off views' checks failing in every configuration on hresetn's new path to hreadyout. The three misses stand in ``signoff/pending``, and release 1.9 is not signed off in full. CI ran ``.ci/run`` from a clean clone of 1cf5523 in 1,354 s beside signoff-14, all six lanes passing. No run with the release bars was made. Release 1.9 is tagged v1.9, on the commit that adds these records to e648590.

Release 1.8
===========

Release 1.8 changes the testbench and the documents alone. The RTL, constraints, flow settings and layouts of releases 1.0 to 1.7 stay, and every configuration is signed off again with the new testbench (signoff-13). bench-10 records the new runs, the model's case before and after, the digests, the mutant draws and coverage.

.. list-table::
   :header-rows: 1

   * - run or change
     - what it closes
   * - ahb_pipelined, after ahb_reset
     - single AHB accesses pipelined as a master issues them, over every register and alias with reads and writes mixed, and bursts that read the aliases so that each beat restarts its count, each checked against the model. It fails unless the accesses that follow at once take the extra hclk cycle of the wait for the previous acknowledge (6 against 5 at 1.25 ns and 1.0 ns)
   * - ahb_slow, at 10 ns
     - the bridge at its core_clk floor of 100 MHz, which ``doc/interface.rst`` now states and derives from the AHB reset. The run measures its own period, cuts a write with hresetn three times between the core's request synchronizer and its acknowledge with the next access at once, and fails unless the accesses that follow at once take two or more cycles longer than lone ones (18 against 11). Its bench entry without the period is its bad input
   * - landing_write, before cancels
     - a write that clears predict_enable lands while the tracker fills with a request every cycle. Release 1.5's model failed it on the correct RTL. The model no longer takes a suppression in the landing window as a bound on the tracker's size
   * - one generator for each agent, one draw a statement, input digests
     - the simulator and sign-off's bench drive the same random traffic from the same seed, shown by ``make bench-checks`` for every bench description
   * - chains on one reset in every bench description, watchdog in cycles
     - sign-off's limit of twelve runs, with the slow run on an entry of its own

The specification's new rules are listed in ``doc/interface.rst``, section Changes since release 1.7. The workload's traffic changed with the generators, and power_mw rose by 0.02 mW in each configuration, recorded again with ``--record`` (bench-10). Every survivor of the configured draw and of seeds 2, 3 and 4 in all six configurations is answered as in release 1.5, one new one by an argument (A7), and coverage equals release 1.5's. The review of the release 1.8 plan gave rows B1 to B5 of *pacarana_mp design review*.

Release 1.7
===========

Release 1.7 lays the lower-power build (``pacarana_mp_lp``) out again so that its latest core_clk sink with the 5% late derate is at or under 350 ps, which release 1.4 missed at 350.8 ps. Release 1.4's netlist, RTL, constraints by mode, core_clk at 1.25 ns, outline, pins, macro places, grid and trunk root stay. The layout takes the derivative's clock method (tall-01): the clock net of every entry-level gate weighs four times a plain net in global placement, so that each write-strobe gate's flops stay together with their logic, and the five entry-level gates over 100 flops hang on their regional gate directly. Both settings stand in ``flow/lp_build_config.mk``, which only the build reads, because the derivative's settings include the build's ``flow/lp_config.mk`` and must keep release 1.6's layout. Nothing changes at the ports or in the registers (``doc/interface.rst``).

lp-02 records the layout, which closed at its first run. An entry's 46 address flops no longer spread over the tracker, so the address gate's own stage fell from 59.7 to 27.6 ps, its leaf tree gained a level, and the latest flop below a write-strobe gate came 13 ps earlier. The data buffer's SRAM read clocks, padded to it, remain the latest sinks: 323.0 ps at SS and 339.2 ps with the derate, against 334.1 and 350.9 ps in the same report of release 1.4. Global routing used less wire (345,622 um against 367,361), and 15 gcell edges stayed over the adjusted capacity by a track each, all with free tracks, against 48 in release 1.4. Hold at FF is +13.3 ps in both modes (release 1.4: +12.4 ps) with 4,514 hold buffers (4,271), and setup at SS fell from +142.6 to +103.1 ps, on paths that the added hold buffers lengthen.

The die keeps release 1.4's outline, pins and abstract: ``make lp-lef-compare`` finds the abstract equal to release 1.4's statement by statement and refuses a copy with one pin moved. Everything that carries the clock tree or the placement is new and must be taken together: the netlist, the SPEF, the Liberty views with their clock arrivals, the delivered constraints with the reference registers' arrivals (270.0 and 319.9 ps at SS against 279.2 and 335.8 ps) and the scan chains, stitched again by place. ``doc/integration.rst``, section The lower-power build, lists the views and gives the new insertion and arrivals beside release 1.4's.

.. image:: images/pacarana_mp_lp.png
   :width: 640
   :alt: the lower-power build's second layout after routing: release 1.4's macro plan and die, with the clock wires of the entry-level gates over the tracker

The picture is the routed layout of release 1.7 (run 1 of lp-02, which signoff-12 rebuilt), with its macros and clock wires and without the signal wires.

The netlist-to-netlist equivalence route now decides for layout netlists (equiv-02). tall-01's NOT-EQUIVALENT came from scan_out, which the synthesized netlist leaves undriven, and then from the lockup latch, on which one scan input rested without a partner, and not from the scan_en tree. The route's copy of a layout netlist takes scan_out off, ties every scan enable that scan_en reaches through its buffer and inverter tree to 0, and takes the latch out as part of shift. The derivative's and the build's routed netlists are both proved EQUIVALENT to the build's synthesized netlist, 9,250 registers and gates paired and 21,561 of 21,561 points compared, and a copy with one flop's input changed is proved NOT-EQUIVALENT (``make tall-equivalence-layout``, ``lp-equivalence-layout`` and their ``-bad`` twins). Four more drc draws on each of the two layouts new since release 1.5 passed, each on 44 of 220 windows, and together with the configured draws judged 129 of the build's and 133 of the derivative's windows (drc-01, ``make lp-drc-draws``, ``tall-drc-draws``). The deck still judges a sample of the windows.

The build is made by ``make lp-place lp-final`` as before, and ``make signoff`` builds and judges it beside the others. ``make signoff`` from a clean clone of commit bbc511b built the build's second layout equal to lp-02's run 1, rebuilt releases 1.0 to 1.3 and the derivative with final DEFs equal byte for byte to signoff-11's, and gave **SIGNOFF PASS** in all six configurations, each record check equal to the recorded figures, with status 0 for every own check, bad input and equivalence route after them (signoff-12, 1 h 17 min). The build's sign-off with the release bars in that clone gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-07), with power_mw 71.7 against 73.0 and a die of 20,651 um2 against 21,000. CI (``.ci/run``) ran in 9 min 9 s from a clean clone of bbc511b with nothing else on the machine, with its six lanes unchanged. Release 1.4's layout is no longer built by ``make signoff``. It stays buildable from its commit and was rebuilt byte for byte from a clean clone of fc9dd02 in this release's work (lp-02). Release 1.7 is tagged v1.7, on the commit that adds these records to bbc511b.

Release 1.6
===========

Release 1.6 is a derivative of the lower-power build for a turned slot, configuration ``pacarana_mp_tall``. A die whose DDR5 controllers sit on its north and south edges turns each copy's slot: the mesh stop lies to the south of the block, the memory controller to the north, and the slot is about 1.8 times as tall as wide. A FinFET block cannot be placed turned by 90 degrees, since the poly of every gate on the die runs in one direction, so the build could not simply be rotated. The derivative is a layout of its own, from release 1.4's synthesized netlist (release 1.2 with ``lp/rtl.patch``), its constraints by mode and core_clk at 1.25 ns, unchanged. A mirror keeps the poly's direction, so the copies on the die's south edge are the same layout mirrored about the x axis, and one set of hand-off views serves both edges (``doc/integration.rst``, section The derivative for a turned slot). Nothing changes at the ports or in the registers (``doc/interface.rst``). Releases 1.0 to 1.4 keep their sources, layouts and sign-offs.

``doc/plan.rst``, section The derivative for a turned slot, derives the layout as the build's was: the request, lookup and response pins on the south edge, the memory controller's on the north edge and the AHB, clock and test pins on the west edge, in release 1.4's order turned with the block (``flow/pin_places_tall.tsv``, written by ``scripts/turn_pins.py``); the request flow north through the middle and the return data south along the east band; the data buffer's SRAMs in the north-east; the counter cluster and its side bands of 16.5 um set together (*pacarana_mp design review*, T2); the return bus on M5 and M7 with M3 left to the cells' pin access (T1); every macro in R0, MX, MY or R180; the trunk from the middle of the west edge along the block's long axis; the build's grid; and the build's core turned, 103.68 x 186.84 um. The floorplan check knows the derivative's shape and edges, and refuses a macro turned by 90 degrees, a pin on the wrong edge or layer, and two swapped pins (``make tall-flow-check-bad``).

tall-01 records six layout runs. The build's way of keeping each write-strobe gate's flops together, drawing them to their median after placement, overflowed global routing in the tracker's rows (990 in run 2). The derivative instead weights the clock net of every entry-level gate four times before global placement (``flow/gate_net_weights.tcl``), so the placer keeps each gate's flops with their logic, and the five entry-level gates of over 100 flops hang directly on their regional gate. Global routing then has no overflow, and the latest clock sink is 313.0 ps at SS with the 5% late derate, under 350 ps, where the build is 0.8 ps over (lp-01). The build's pending row is the build's, and stayed open until release 1.7.

The figures of the derivative's column in the README's targets table are those of the closing run, signoff-11, which rebuilt tall-01's run 6 with the figures that tall-01 recorded. The derivative's own sign-off (``signoff run signoff/pacarana_mp_tall.toml``) gave **SIGNOFF PASS** in both modes, with power_mw 71.2 against 73.0 and a die of 20,645 um2 against 21,000, and with the release bars too (release-06). The project's own checks pass on its layout: the four-state run, scan shift through all 16 chains, the clock report at SS, TT and FF, utilization and aspect, the SLVT share, idle power, the idle clock-gate and write-strobe gate checks, and the read-back of the views, the LEF with ``SYMMETRY X`` for the mirrored copies, each with its bad inputs. Sign-off's equivalence check proves the routed netlist equal to the build's synthesized netlist, which the build's own routed netlist is proved equal to by the same check, and the placed netlist is proved equal to the build's RTL (``make tall-equivalence-placed``). The netlist-to-netlist route of equiv-01, run between the derivative's layout netlist and the build's synthesized one, ended NOT-EQUIVALENT on the clock gates and the lockup latch that scan insertion wires, and is not counted as a proof (tall-01).

.. image:: images/pacarana_mp_tall.png
   :width: 360
   :alt: the derivative for a turned slot after routing: the counter cluster in the middle moved south, the data buffer SRAMs in the north-east, the payload SRAM beside them, and the clock wires

The picture is the routed layout of the derivative (run 6 of tall-01, which signoff-11 rebuilt), with its macros and clock wires and without the signal wires.

The derivative is made by ``make tall-place tall-final`` from the build's synthesized netlist (``lp-source`` and ``lp-synth`` run first), and ``make signoff`` builds and judges it after the lower-power build, beside the others. CI gained one lane for it, ``ci-tall``: its placement, the equivalence check of its placed netlist, its early sign-off run and the floorplan check with its five bad inputs. ``make signoff`` from a clean clone of commit d498aec built the derivative and rebuilt the five earlier layouts with final DEFs equal byte for byte to those of release 1.5's commit, and gave **SIGNOFF PASS** in all six configurations, each record check equal to the recorded figures, with status 0 for every own check and bad input after them (signoff-11, 2 h 26 min). The derivative's sign-off with the release bars gave SIGNOFF PASS, 30 passed, the record check 24 of 24 (release-06). CI (``.ci/run``) ran in 15 min 8 s from a clean clone of 56076d9 with nothing else on the machine. Release 1.6 is tagged v1.6, on the commit that adds these records to d498aec.

Release 1.5
===========

Release 1.5 is the testbench's release. The RTL, constraints and layouts of releases 1.0 to 1.4 are unchanged and rebuild equal to signoff-09, and every configuration is signed off again with the new testbench. Sign-off's mutants check had left survivors in every draw, and those outside each release's own change had been set aside. Every survivor of the configured draw and of seeds 2, 3 and 4, in all five configurations, is now answered by a run that kills it, by the idle clock-gate check where it only holds a gate open, or by a written argument that it changes nothing at the ports (bench-09). The testbench, ``eco/bench.patch`` and ``metal/bench.patch`` changed. No run, check or comparison of the earlier testbench was removed or loosened, apart from one guard on the testbench's own stimulus that the new reference model made needless (bench-09, train_hold).

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - checks
     - new in release 1.5
   * - workload
     - one request a cycle, read throughput at an occupancy of 128 cycles and at 128 cycles port to port, full-load and idle windows for power
     - ``+memory_cycles`` sets the memory's latency of the port-to-port window; the 1 GHz grade runs it at 160 cycles too (bench-06)
   * - random
     - random traffic, results, answers, cancels and register accesses
     - \-
   * - idle_gaps, lookup_sweep
     - single requests after gaps, each lookup stream's latency from 1 to 24 cycles
     - \-
   * - index_spacing
     - requests on one index at every spacing from 0 to 30 cycles
     - \-
   * - data_first
     - data ahead of results with the data port fully loaded
     - 32 lines ahead of their results, and lines refilled at one beat a cycle while a higher line waits (bench-09)
   * - core_reset
     - core reset in mid-traffic, the first request and access after it
     - a core reset that meets an AHB burst (bench-07), and a core and an AHB reset in test mode on scan_clk (bench-09)
   * - ahb_reset
     - hresetn alone in mid-transfer, an access in the first cycle after it
     - a burst cut by hresetn and a burst as the first access after it (bench-07)
   * - buffer_full
     - beat 0 with the data buffer full, two no-data responses due in one cycle
     - \-
   * - cancels
     - cancels against data, the controller's own cancels, cancels waiting for credits
     - every tracker entry through a cancelled answer, a lost line, a forwarded line and an owed cancel, and 32 rounds of a full order queue (bench-08)
   * - errors
     - each protocol error and COUNT_ERRORS
     - AHB bursts (INCR, INCR4 to INCR16, WRAP4, WRAP8, undefined length) with BUSY cycles and ERROR beats (bench-07)
   * - count_saturation, count_aliases (from release 1.1)
     - counts at 2^32 - 1 and the aliases that restart them
     - \-
   * - train_hold (from release 1.2, after buffer_full)
     - CTRL.train_hold under traffic, its landing edge and a core reset
     - the bit written back to back and during the initial credits, its landing held to the bound that ``doc/interface.rst`` now states (bench-09)
   * - every run
     - every command, response and count against the reference model
     - a ready line's beat 0 on rsp_data at most 65 cycles after the line is ready (bench-09)

The specification gained what these runs check: the response to each AHB transfer type and to bursts, what a burst sees across either reset, the landing bound of a register write, the longest wait of a ready line at the data port, and what the block does in test mode with scan_en at 0 (``doc/interface.rst``, changes since release 1.4). The 1 GHz grade's read throughput at a DRAM round trip of 160 ns is now simulated: 25.09 GB/s, against 25.6, with 64 entries, the most that its 6-bit tag allows (bench-06). At 800 MHz the workload's figures are unchanged, 25.6 GB/s at an occupancy of 128 cycles and 24.85 GB/s at 128 cycles port to port. The lower-power build's RTL is now proved equal to release 1.2's through the two netlists (equiv-01), and the 1 GHz grade's bench kills the mutant it had left alive at 1.0 ns (bench-08), so both pending rows are closed.

.. list-table:: Mutants caught, all modules of 30 and control logic of 20, before and after release 1.5's testbench
   :header-rows: 1

   * - configuration
     - configured draw
     - seed 2
     - seed 3
     - seed 4
   * - release 1.0
     - 27 / 19 to 28 / 19
     - 27 / 18 to 27 / 19
     - 24 / 18 to 26 / 20
     - 24 / 17 to 28 / 18
   * - release 1.1
     - 27 / 19 to 28 / 19
     - 27 / 18 to 27 / 19
     - 25 / 18 to 27 / 19
     - 26 / 17 to 28 / 18
   * - release 1.2
     - 27 / 19 to 28 / 19
     - 27 / 18 to 27 / 19
     - 25 / 18 to 27 / 19
     - 26 / 17 to 28 / 18
   * - release 1.3 (1 GHz)
     - 26 / 19 to 28 / 19
     - 27 / 18 to 27 / 19
     - 25 / 18 to 27 / 19
     - 24 / 17 to 28 / 18
   * - release 1.4 (lower power)
     - 27 / 19 to 28 / 19
     - 27 / 18 to 27 / 19
     - 24 / 18 to 27 / 19
     - 26 / 16 to 28 / 18

Line coverage rose from 99.2% to 99.7% and branch coverage from 98.4% (98.35% in release 1.0) to 99.6% in every configuration (signoff-09 to signoff-10). The mutant bars are 26 of 30 and 14 of 20. Before release 1.5, seed 3 fell below the first in every configuration and seed 4 in releases 1.0 and 1.3. After it every draw passes, and every survivor left is one that only holds a clock gate open (refused by the idle clock-gate check) or one without effect at the ports (bench-09 lists each).

Each survivor's patch stands in ``tests/cases/mutants/``, and ``make mutant-cases`` runs its 64 cases in CI, 62 for the killed survivors in each release tree that draws them and two for the train_hold landing bound. The nine mutants that only hold a clock gate open are bad inputs of the idle clock-gate check, and one of the lower-power build's capture gates is a bad input of its write-strobe gate check too. Six survivors change nothing at the ports, each with its argument in bench-08 or bench-09. A mutant answered by the idle gate check or by an argument is still counted as a survivor by sign-off's bench, which sees the ports alone.

What the testbench of release 1.5 does not see:

- power alone: a clock gate held open, which only the idle clock-gate check sees, on the RTL;
- mutants without effect at the ports (bench-08 and bench-09), and mutants of long counters that no short run reaches;
- a single AHB access that follows the one before at once, and a wait of more than one hclk cycle at the bridge. Only burst beats that follow at once reach the bridge's wait for the previous acknowledge, and they wait one cycle there, because the testbench leaves an idle hclk cycle after each single access, by which time the synchronized acknowledge has fallen. A longer wait needs core_clk under about 600 MHz against the 200 MHz hclk, or two accesses in a row in test mode, and no run has either. No burst reads an alias;
- two changes of train_hold while the initial credits go out, and the landing of the threshold and enable fields, which keep the window of 16 cycles after the response;
- scan shift, which the project's scan shift simulation covers on the netlist, not the testbench;
- the reference model can fail a correct design in one case: it takes a suppression as proof of a full tracker while a write that clears predict_enable is still landing (seen only with a mutant, in the simulator's random run);
- the simulator and sign-off's bench draw different random traffic in the random run, because several draws in one argument list are evaluated in another order, so the mutant cases and sign-off see different traffic there.

``make signoff`` from a clean clone of commit 883e981 rebuilt all five layouts with the figures of signoff-09 and gave **SIGNOFF PASS** in all five configurations (signoff-10), with the own checks, the mutant cases and the build's equivalence with release 1.2 in the same run. The draws of seeds 2, 3 and 4 ran on a clean clone of the same commit beside it. CI (``.ci/run``) ran in 13 min 51 s from a clean clone of cf48a64, with nothing else on the machine, so nothing was cut. Release 1.5 is tagged v1.5, on the commit that adds these records to 883e981.

Release 1.4
===========

Release 1.4 is a power and area recovery of release 1.2 at 800 MHz, configuration ``pacarana_mp_lp``, for a package whose budget is set by the 24 copies at full load. It has exactly release 1.2's function, cycle for cycle at the ports, and nothing changes at the ports or in the registers (``doc/interface.rst``, changes since release 1.2). At full load the regional gates are open on nearly every edge, so the tracker's and the order queue's payload registers were clocked on every edge, each through a feedback multiplexer, although each is loaded on one event of its entry. In release 1.4 every group of flops that one write strobe loads sits behind a clock gate of its own, enabled by that strobe, and has lost its multiplexer: the tracker's line addresses and line numbers, and the order queue's txn and requester, indexes, and issued bit and tag, 5,216 flops behind 224 gates. A gate serves one strobe and never one entry, and the held counter values, which take every training of their index, stay load-enable flops (*pacarana_mp design review*, L1 and L2). The gated set was chosen from release 1.2's power by unit (power-01), and ``doc/plan.rst``, section The lower-power build, derives it with the clock structure, the insertion, the power and the die.

The change is ``lp/rtl.patch``, applied on top of release 1.2's patches in a copy in ``build/lp/src`` (``make lp-source``). Each region with write-strobe gates has an always-enabled gate for its other flops, so that every flop of the region sits below an entry-level gate at one depth (L4). The trunk script finds the trunk's gates by name and drives the 229 entry-level gates from their 5 regional gates through one level of placed buffers, and the tree builder makes the trees below them. The build is synthesized and laid out from the copy with ``flow/lp_config.mk`` on release 1.0's scripts, at 53% utilization in an outline fixed at its RTL freeze, with the pins on release 1.2's edges and in its order and the spare modules of release 1.1's plan put in by the flow. lp-01 records its synthesis and thirteen layout runs.

The testbench of release 1.2, locked for this release, judges the build against release 1.2's function on its RTL and on its final netlist (12 runs at 1.25 ns, index_spacing and the back-to-back runs among them), with coverage and mutants. The equivalence checker proves the build's netlist equal to the build's RTL, and release 1.2's netlist equal to release 1.2's RTL. It also proves the build's netlist equal to release 1.2's, register by register from any state, with every register paired with the one of the same RTL name (``lp/register_names.tsv`` for the order queue's renamed fields) and the write-strobe gates standing for load enables, so the build's RTL is proved equal to release 1.2's through the two netlists, with scan held off (``make lp-equivalence-release12-flops``, equiv-01). The direct check of the build's netlist against release 1.2's RTL ends INCONCLUSIVE, because the order queue's arrays are word registers without names in that reference (``make lp-equivalence-release12``, lp-01 and equiv-01). The idle clock-gate check covers the 224 new write-strobe gates through ``scripts/entry_gates_check.sv``, and the four-state run covers all 270 gates.

Against release 1.2, the standard cells draw 13.7 mW at full load instead of 19.4 mW (29% less) and 1.36 mW at idle instead of 1.27 mW, and sign-off's power over the workload run is 71.4 mW against 76.4 mW (goal at most 73.0, 20% of release 1.2's full-load standard-cell power as the run sees it, *pacarana_mp design review*, L3). Synthesis gives 5,177 um2 of cells against 5,805 um2, the routed cells, taps and macros fill 53.3% of a core of 186.9 x 103.7 um, and the die is 191.2 x 108.0 um, 20,651 um2 against release 1.2's 21,676 (goal at most 21,000). The latest clock sink is 334.1 ps at SS, under the specification's 350 ps, but 350.8 ps with the 5% late derate, 0.8 ps over the 350 ps that the plan aimed at with the derate, because the regional-to-entry buffer stage and the trees below the write-strobe gates take longer than planned (*pacarana_mp design plan*, section The lower-power build). That miss stood in ``signoff/pending`` until release 1.7's layout closed it.

Release 1.7 replaced this layout in ``pacarana_mp_lp``, and the picture of the build is now release 1.7's (section Release 1.7). Release 1.4's layout stays buildable from its commit.

The build is made by ``make lp-place lp-final`` from release 1.2's copy with ``lp/rtl.patch`` (``lp-source`` and ``lp-synth`` run first), and ``make signoff`` builds and judges it beside releases 1.0 to 1.3. From a clean clone of commit 26575ad, ``make signoff`` gave SIGNOFF PASS for the five configurations, every record check equal to the recorded figures (signoff-09). On the same commit, ``signoff run signoff/pacarana_mp_lp.toml --release`` gave SIGNOFF PASS with the release bars, 30 passed, the record check 24 of 24 (release-05). Release 1.4 is tagged v1.4, on the commit that adds these records to 26575ad.

Release 1.3
===========

Release 1.3 is a second speed grade of release 1.2, configuration ``pacarana_mp_1ghz``, with core_clk at 1.0 ns (1 GHz) for a faster mesh, and hclk and scan_clk unchanged. It has exactly release 1.2's function, cycle for cycle at the ports: the same registers, train_hold, 6 cycles from request to command and 5 from return to data. The specification states rules in cycles so that they hold at both speeds (``doc/interface.rst``, changes since release 1.2). The grade is a layout of its own, from synthesis to GDS, and the 800 MHz releases keep their sources, layouts and sign-offs.

The mesh stop, the cache slice and the memory controller run on the faster clock too, so each port budget keeps its share of the period, except that the lookups keep the 125 ps of flight that the slice's distance adds (525 ps). Uncertainty and the clock targets are not scaled, each SRAM is charged 3.125 mW for the drop, and the die may grow by at most 10% over the 800 MHz part (23,800 um2). ``doc/plan.rst``, section The 1 GHz grade, derives these figures, and ``doc/integration.rst`` gives the grade's outline, pins and budgets to the die.

The grade's sources are release 1.2's copy (``make ghz-source`` builds them in ``build/ghz/src``), synthesized against ``constraints/func_1ghz.sdc`` and laid out with ``flow/ghz_config.mk`` on release 1.0's floorplan, grid, trunk, gate and repair scripts. Its outline is fixed at 193.104 x 107.19 um of core, the spare modules of release 1.1's plan are put in by the flow after detailed placement, the pins keep release 1.2's edges and order (``flow/pin_places.tsv``), and the routed hold repair aims at 15 ps. The first placed layout met setup at SS with +57.0 ps, so no path called for a change to the RTL, and the paths that the review expected to fail all closed by synthesis and repair at 1.0 ns (*pacarana_mp design review*, G1). The grade's RTL is release 1.2's, with no patch of its own, frozen at commit a50bab2. ghz-01 records its synthesis, placement, three layout runs and their sign-offs.

The testbench of release 1.2, locked for this release, runs at 1.0 ns (``+period_ns=1.0`` in ``ghz/design.json``). Its memory answers in a fixed 128 cycles, which is 128 ns at 1 GHz, so its throughput figures are those of a memory faster than the DRAM (32 GB/s at an occupancy of 128 cycles, 31.06 GB/s at 128 cycles port to port). A DRAM round trip of 160 ns is 160 cycles at 1 GHz, an entry is then held about 163 cycles, and 64 entries, the most that the 6-bit tag allows, carry about 25.1 GB/s against 25.6. That figure was derived for this release and stood open in ``signoff/pending`` (*pacarana_mp design review*, G2). At 1.0 ns the bench also left alive one mutant of the draw that it kills at 1.25 ns on the same RTL (``pmp_tracker.sv`` line 195, in a tracker entry's no-data answer, signoff-07). Release 1.5 simulates the throughput at 160 cycles (25.09 GB/s, bench-06, still open) and kills that mutant at both periods (bench-08).

.. image:: images/pacarana_mp_1ghz.png
   :width: 640
   :alt: pacarana_mp_1ghz after routing: the floorplan of release 1.2 on a die 0.8% wider and taller

The picture is the routed layout of the 1 GHz grade (run 3 of ghz-01, which signoff-07 rebuilt), with its macros and clock wires and without the signal wires.

.. list-table::
   :header-rows: 1

   * - figure of the grade (ghz-01, run 3)
     - value
   * - worst setup, func at SS
     - +30.4 ps, ``u_regs.increment[5][0]`` to ``u_regs.count[5][30]`` (a count increment)
   * - worst hold at FF
     - +10.3 ps in both modes, between two tracker entries
   * - synthesized cells
     - 41,186 (release 1.2: 41,096)
   * - placed cells
     - 51,550, SLVT 1.4%
   * - die
     - 197.424 x 111.510 um, 22,015 um2 (release 1.2: 21,676 um2)

The 1 GHz grade is built by ``make ghz-place ghz-final`` from release 1.2's copy (``ghz-source`` and ``ghz-synth`` run first), and ``make signoff`` builds and judges it beside the 800 MHz releases. From a clean clone of commit a50bab2, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for the four configurations (signoff-07). Commit 4b38379 then mended the two rules that had failed after the sign-offs on their own make plumbing (a closing-path session and the grade's floorplan check), and 8a9113e added signoff-07's figures. A clean clone of 8a9113e then ran ``make signoff`` again with status 0, SIGNOFF PASS for the four configurations and every record check equal to signoff-07 (signoff-08). In signoff-07's clone, updated to 8a9113e, the two rules passed and ``signoff run signoff/pacarana_mp_1ghz.toml --release`` gave SIGNOFF PASS with the release bars, 30 passed, the record check 24 of 24 against signoff-07 (release-04). Release 1.3 is tagged v1.3, on the commit that adds these records to 8a9113e.

Release 1.2
===========

Release 1.2 adds CTRL bit 1, train_hold (RW, reset 0). While it is 1, requests retire as before, with their responses, credits and counts, but no result trains either table, and prediction reads the tables as they stand. Software can hold the learned tables while it measures prediction with COUNT_USEFUL and COUNT_WASTED, or stop training that harms a workload. The bit takes its new value at one core_clk edge before the write's response ends, and every result before that edge follows the old value and every result after it the new one. CTRL's reset value stays 0x0000_1001, so software that leaves bit 1 at 0 sees release 1.1. The rules are in ``doc/interface.rst``, sections Registers, Prediction and training and Collisions, with the list of changes since release 1.1. The hold gates the retire as training takes it, for every consumer: the table writes, the forwarding to lookups in flight, the held previous training, the order queue's entries and its head copy (*pacarana_mp design review*, M1).

The change was made in metal alone on release 1.1's routed layout, on the spare cells that release 1.1 put in. The RTL, testbench and pipeline model of release 1.1 are unchanged, and ``metal/rtl.patch``, ``metal/bench.patch`` and ``metal/model.patch`` are applied on top of release 1.1's patches in a copy in ``build/metal/src``. The netlist of record is synthesized from that copy. The patch was derived from it and release 1.1's routed netlist by simulation and the Z3 solver, mapped onto the spare cells' types by synthesis and assigned to the nearest free spares. The train_hold flop is the spare flop nearest the CTRL register, on a leaf of u_gate_cfg and on the scan chain of the register beside it. Only V1 and M2 to M7 changed, the fill stayed, and the one hold miss of the new logic was mended with spare buffers. metal-01 records the change's runs and bench-05 the testbench's. The testbench's train_hold run also writes the bit back to back and while the initial credits go out after a core reset. Two changes in that time are not run, because a retirement's cycle is then known only within bounds, and the reference model would need more than its 64 copies of the tables to follow both.

.. list-table::
   :header-rows: 1

   * - figure (signoff-05)
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - spares taken
     - 53 of 600 (the flop, 32 gates, 15 buffers beside the drivers of the nets that the new logic reads, 3 buffers of the flop's tree, 2 for hold); 547 left
   * - nets
     - 53 new (1,458 um), 42 with new pins (1,251 um), 1,452 with changed wires in all
   * - worst setup through the new logic, func at SS
     - +138.2 ps, ``u_order_queue.head_ptr[1]`` to ``head_c_value[2]/D`` (the head copy's gated match)
   * - worst hold through the new logic at FF, both modes
     - +30.4 ps, the spare flop to the next flop's scan input
   * - block's worst setup, func at SS
     - +114.0 ps, ``u_ahb_bridge.access_write`` to ``u_regs.count[6][1]/D`` (release 1.1: +138.6 ps at ``count[3][0]``)

The setup slack fell because the read-back of bit 1 reads the read strobe, a net driven by a NOR2x1 that also sets the path from the hclk flops to COUNT_ERRORS. The spare buffer that taps it stands 15 um from the driver and adds 2.8 fF to a net of 10 fF, which delays that path by 25 ps. The paths through the new gates themselves keep 138 ps.

Release 1.0 is built by ``make synth flow-final`` from the frozen sources, release 1.1 by ``make eco-final`` on top of it, and release 1.2 by ``make metal-final`` on top of release 1.1. ``make signoff`` builds and judges all three. From a clean clone of commit bffa3a5, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for the three configurations (signoff-05). The machine was then replaced before the record of the release run was kept, so a clean clone of commit 269a9f4, which adds only those records and figures to bffa3a5, ran ``make signoff`` again on the new machine, with SIGNOFF PASS for the three configurations and figures equal to signoff-05's (signoff-06), and ``signoff run signoff/pacarana_mp_metal.toml --release`` then gave SIGNOFF PASS with the release bars (release-03). Release 1.2 is tagged v1.2, on the commit that adds these records to 269a9f4.

Release 1.1
===========

Release 1.1 changes the counts. In release 1.0 a count wrapped at 2^32, and a reader that sampled COUNT_REQUESTS less often than every 5.4 s could not tell how often it had wrapped. Each count now stops at 2^32 - 1 and still takes the value written to it, and each can also be read at an alias 0x20 above its address (0x030 to 0x048), where a read returns the count and restarts it on the same core_clk edge from that cycle's increment. A reader that samples by the aliases keeps an exact total at full rate. The rules and addresses are in ``doc/interface.rst``, section Registers, with the list of changes since release 1.0.

The change was made as an ECO on release 1.0's routed layout, so that 1.0's closure is kept. The frozen RTL, testbench and layout scripts of release 1.0 are unchanged, and ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy in ``build/eco/src``. The new netlist is synthesized from that copy, and the changed registers' input cones (224 count bits, 32 read data bits and two bits of the bridge's state) are copied into release 1.0's database, the old cones are removed, and the new cells are placed in free sites, repaired and routed with every start cell held. 40 spare modules of 15 cells, one scan flop among them, were put in on a grid so that a later change can be made in metal alone (``doc/plan.rst``, section Spare cells and metal-only changes). The hand-off constraints now stand alone, one file for each mode and corner with the clock references written out, and the pins are checked against the routing tracks. eco-01 records the ECO's runs, and bench-04 the testbench's.

.. list-table::
   :header-rows: 1

   * - ECO figure (signoff-04)
     - value
   * - cells added, removed, resized, moved
     - 2,803 (1,321 copied, 600 spares, 882 of repair), 1,011, 0, 0
   * - nets rerouted
     - 4,126
   * - placed cells
     - 51,062
   * - worst setup to a count register, func at SS
     - +137.9 ps (release 1.0: +143.8 ps, then the block's worst register path)

Release 1.0 is built by ``make synth flow-final`` from the frozen sources, and release 1.1 by ``make eco-final`` on top of it. ``make signoff`` builds and judges both. From a clean clone of commit 0ad9e58, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for both configurations (signoff-04), and ``signoff run signoff/pacarana_mp_eco.toml --release`` then gave SIGNOFF PASS with the release bars (release-02). Release 1.1 is tagged v1.1, on the commit that adds these records and the recorded figures to 0ad9e58.

Release 1.0
===========

Release 1.0 is commit cebcbcb, whose figures are those of signoff-02 in the README's targets table. From a clean clone of it, with an empty build folder, ``make signoff`` rebuilt the same layout and gave SIGNOFF PASS with equal figures (signoff-03, 33 min 6 s), and ``signoff run signoff/pacarana_mp.toml --release`` then gave SIGNOFF PASS with the release bars (release-01). The read throughput at 128 cycles port to port stays open (``signoff/pending``). The hand-off views of the release are built by ``make handoff`` and read back by ``make handoff-check``, and ``doc/integration.rst`` says what each is for.

Building and checking in detail
===============================

The targets table's runs
------------------------

The figures of the README's targets table name the run that made them (``runs/``). signoff-12, the closing run of release 1.7, built the lower-power build's second layout with the figures of lp-02, run 1, whose clock figures come from the project's clock report on that layout, and rebuilt the other five layouts byte for byte with the figures of their columns; the build's column gives release 1.7's figures, with release 1.4's (signoff-09) in brackets where they changed. signoff-11, the closing run of release 1.6, rebuilt releases 1.0 to 1.4 with the figures of their columns and built the derivative for a turned slot with the figures of tall-01, run 6; the derivative's clock figures come from the project's clock report on that layout, and its column is judged against the same targets as the lower-power build's, with the outline taller than wide. signoff-10, the closing run of release 1.5, rebuilt every layout with the figures of signoff-09, and changed only the testbench's figures. signoff-09 is the closing run of release 1.4: ``make signoff`` from a clean clone, which rebuilt releases 1.0 to 1.3 with the figures of signoff-07 and built the lower-power build with the figures of lp-01, run 13; the build's clock figures come from the project's clock report on that layout. signoff-07 is the closing run of release 1.3: ``make signoff`` from a clean clone, which rebuilt releases 1.0, 1.1 and 1.2 with the figures of signoff-05 and built the 1 GHz grade with the figures of ghz-01, run 3. The grade's column is judged against its own period of 1,000 ps, of which 3% is 30 ps. signoff-05 is the closing run of release 1.2: ``make signoff`` from a clean clone, which rebuilt release 1.0 (the figures of signoff-02) and release 1.1 (those of signoff-04), made the metal-only change on release 1.1, ran the three sign-offs, and ran the project's own checks on the layouts of releases 1.1 and 1.2. Timing is at SS (0.63 V, 100 C) with 5% OCV, and hold also at TT and FF. The slack figures are judged against the core_clk period, of which 2% is 25 ps. From release 1.1 to 1.2 the setup slack fell by 24.6 ps, just under 2%, and no other figure moved by more than a fraction of that. The cause is given in section Release 1.2.

The SRAM views are typical-only, so the SRAM access paths, the macro power and the drop are estimates. The DRC deck judges a sample of the windows in each sign-off: 48 of the die's 240 windows for releases 1.0 to 1.2, and 44 of 220 for the lower-power build and the derivative, where four more draws each brought the windows judged to 129 and 133 of 220 (drc-01). The thinnest margins are the hold slack at FF (+10.0 ps at a register, +10.3 ps in the grade), the insertion delay with the late derate (10.8 ps under 350 in the lower-power build, 16.7 ps in release 1.2) and the grade's setup slack (+30.4 ps, 3.0% of its period). The targets of the two changes are goals of their sign-offs: for release 1.1 no start cell moved and the outline of release 1.0, for release 1.2 no cell added, removed, resized or moved (0 of each) and the outline of release 1.1 (die 21,675.5 um2, core 20,370.1 um2). The clock tree is described gate by gate in ``doc/clock_tree.rst``, from release 1.0's layout, with the tables of release 1.2 and of the grade beside them. The closing paths of release 1.2 are in ``runs/signoff-05.rst``, and those of the grade in ``runs/ghz-01.rst``.

RTL freeze
----------

The RTL of release 1.0 is frozen as it stands in commit 0a1af77, which every layout since route-03 was built from, and so are its layout scripts, so that make rebuilds release 1.0's database. Its testbench was frozen with it until release 1.5, which changed the testbench alone (``tb/``, ``eco/bench.patch``, ``metal/bench.patch``). The 1 GHz grade of release 1.3 takes release 1.2's copy with no patch of its own: its first placed layout at 1.0 ns met setup with +57.0 ps and no path called for an RTL change, so the grade's RTL freeze is declared at commit a50bab2 on release 1.2's RTL. A later change for speed would stand as ``ghz/rtl.patch``, applied on top of release 1.2's patches, with the path that calls for each hunk. The lower-power build of release 1.4 stands as ``lp/rtl.patch`` on top of release 1.2's patches, frozen at commit 64b3804 after its first layouts, when its clock tree and power called for no further RTL change. Release 1.1's change to the RTL, the reference model and the testbench stands in ``eco/`` as patches that make applies to a copy, and release 1.2's in ``metal/``, with the pipeline model's, as patches applied on top of release 1.1's. The benches cover at least 99.7% of the lines and 99.6% of the branches of every release (signoff-10). An RTL change needs a reason from a report, a review or a failing test, written in its commit.

CI lanes
--------

CI runs ``.ci/run``, which installs its packages and calls the test command::

    make ci

``make ci`` runs six lanes side by side, each in order, and prints each lane's log once all have ended. CI aims at 20 minutes. A clean clone of 48d8833 (release 1.8's CI content) ran ``.ci/run`` in 8 min 8 s (488 s) with nothing else on the machine, its longest lane the grade's at 484 s, then release 1.1 and 1.2's at 463 s and the lower-power build's at 454 s. Release 1.7's CI content had taken 9 min 9 s (549 s):

.. list-table::
   :header-rows: 1

   * - lane
     - steps
   * - ``ci-function``
     - release 1.0's testbench, coverage and mutants through sign-off, the bench checks (the slow AHB run with its bad input, and the random run's digest against sign-off's log with its bad input), the idle clock-gate check with its bad inputs, and the mutant cases of ``tests/cases/mutants.tsv`` with their bad input
   * - ``ci-updates``
     - the same function run and bench checks for releases 1.1 and 1.2, release 1.1's two count runs against the frozen 1.0 RTL, and release 1.2's train_hold run against release 1.1's RTL
   * - ``ci-layout``
     - release 1.0's synthesis and placement, the equivalence check of the placed netlist with its scan chains against the RTL, the early sign-off run on the placed DEF, and the floorplan check with its bad input
   * - ``ci-grade``
     - the 1 GHz grade's function run (testbench at 1.0 ns, coverage and mutants) and bench checks, its synthesis and placement, the equivalence check of its placed netlist, its early sign-off run and its floorplan check with both bad inputs
   * - ``ci-lower``
     - the lower-power build's function run (testbench at 1.25 ns, coverage and mutants) and bench checks, its synthesis and placement, the equivalence check of its placed netlist against its RTL, its early sign-off run and its floorplan check with both bad inputs
   * - ``ci-tall``
     - the derivative for a turned slot's placement from the lower-power build's synthesized netlist, the equivalence check of its placed netlist against the build's RTL, its early sign-off run, and the floorplan check with its five bad inputs (a flipped macro, a macro turned by 90 degrees, a pin on the east edge, a pin on M4 on the south edge, two swapped pins)

Full sign-off
-------------

``make signoff`` runs outside CI. It rebuilds release 1.0 from the sources to GDS and runs its whole sign-off, runs the ECO of release 1.1 on that layout and its whole sign-off, makes release 1.2's metal-only change on release 1.1's layout and runs its whole sign-off, builds the 1 GHz grade and the lower-power build from synthesis to GDS beside them, and the derivative for a turned slot from the build's netlist after the build, and runs their whole sign-offs, and runs the project's own checks on the layouts of releases 1.1 to 1.3, 1.6 and 1.7 with their bad inputs, the comparison of the build's abstract with release 1.4's, the mutant cases, the lower-power build's equivalence with release 1.2 through the two netlists, and the routed netlists of the build and the derivative against the build's synthesized netlist, each with its bad input. The idle gate check of release 1.4 and the equivalence checks against release 1.2 are described in ``tools/README.rst``. The direct attempt (``make lp-equivalence-release12``, which ends INCONCLUSIVE) runs in neither. Routing, the hold stage, fill, GDS, the hand-off views and every whole sign-off run only there.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make bench``
     - the testbench on the RTL (lock, design and bench checks of sign-off)
   * - ``make function``
     - the testbench, its coverage and the mutants
   * - ``make idle-gates``
     - the bench runs on the RTL with the idle clock-gate check (``make idle-gates-bad`` shows it refusing the nine power-only mutants)
   * - ``make mutant-cases``
     - each surviving mutant of ``tests/cases/mutants.tsv``, applied as a patch to a copy of its release's RTL, must fail its run in the simulator, and the run must pass on the clean copy (``make mutant-cases-bad`` shows it refusing a patch that changes nothing)
   * - ``make bench-checks``
     - the slow AHB run of ``design.json`` in the simulator, which must pass, and its entry without its period, which must fail on its period check; the random run in the simulator, whose input digests must equal those in sign-off's bench log of the same run, and the same run with seed 2, whose digests must differ (``BENCH_LOGS`` names the sign-off run's folder; ``eco-``, ``metal-``, ``ghz-``, ``lp-`` and ``tall-bench-checks`` for the other descriptions)
   * - ``make model``
     - the two protocol models, and the pipeline model of the 1.2 copy (outside CI)
   * - ``make synth``
     - synthesis to ``build/synth/pacarana_mp.v``
   * - ``make flow-place``
     - floorplan, power grid, scan and placement
   * - ``make flow-final``
     - the clock trunk and leaf trees, routing, the hold ECO on the routed database, fill and GDS
   * - ``make handoff``
     - GDS, abstract LEF, Liberty views at SS, TT and FF, netlist, SPEF and the constraints of both modes, in ``build/handoff``, with their checksums
   * - ``make handoff-check``
     - the read-back of every view, with ``make handoff-check-bad`` showing each check refusing a bad view
   * - ``make handoff-compare``
     - each view's port timing set beside the routed block's, and the delivered constraints of each mode and corner against the project's own
   * - ``make clock-doc``
     - the clock tree tables of the final layout, which ``doc/clock_tree.rst`` includes
   * - ``make closing-paths``
     - the worst setup and hold paths and the training loop's worst path, for the run records
   * - ``make equivalence-placed``
     - the placed netlist against the RTL
   * - ``make early``
     - the early sign-off run on the placed DEF
   * - ``make flow-check``
     - the floorplan and scan targets on the placed DEF
   * - ``make checks``
     - the project's own checks on the final layout (scan shift, four-state reset, clock report, utilization, SLVT share, idle power, throughput and SRAM power figures), with ``make checks-bad`` showing each refusing a bad input
   * - ``make eco-source``
     - release 1.1's sources: the frozen RTL and testbench with the patches of ``eco/`` applied, in ``build/eco/src``
   * - ``make eco-function``
     - release 1.1's testbench, its coverage and the mutants (``make eco-bench`` the testbench alone)
   * - ``make eco-bench-unpatched``
     - release 1.1's count runs, which must pass on the patched RTL and fail on the frozen one
   * - ``make eco-synth``, ``make eco-equivalence``
     - synthesis of release 1.1, and its netlist against the patched RTL
   * - ``make eco-final``
     - the ECO on release 1.0's routed layout: the cones, the spare cells, repair, routing, fill and GDS
   * - ``make eco-tables``
     - release 1.1's frozen table, hand-off views, pin table and spare table
   * - ``make eco-checks``, ``make eco-handoff-check``, ``make eco-closing-paths``
     - the own checks, the read-back of the views and the closing paths on the ECO's layout
   * - ``make metal-source``
     - release 1.2's sources: release 1.1's copy with the patches of ``metal/`` applied, in ``build/metal/src``
   * - ``make metal-function``
     - release 1.2's testbench, its coverage and the mutants (``make metal-bench`` the testbench alone)
   * - ``make metal-bench-unpatched``
     - release 1.2's train_hold run, which must pass on the 1.2 RTL and fail on release 1.1's
   * - ``make metal-synth``, ``make metal-equivalence``
     - synthesis of release 1.2, and its netlist against the 1.2 RTL
   * - ``make metal-final``
     - the metal-only change on release 1.1's routed layout: the patch, its spares, routing, hold on spare buffers and GDS
   * - ``make metal-tables``
     - release 1.2's hand-off views, pin table, spare table, clock tables and net report
   * - ``make metal-checks``, ``make metal-handoff-check``, ``make metal-lef-compare``, ``make metal-closing-paths``
     - the own checks, the read-back of the views, the abstract against release 1.1's and the closing paths on release 1.2's layout
   * - ``make ghz-source``
     - the 1 GHz grade's sources: release 1.2's copy, with the patch of ``ghz/`` on top when there is one, in ``build/ghz/src``
   * - ``make ghz-function``
     - the grade's testbench at 1.0 ns, its coverage and the mutants (``make ghz-bench`` the testbench alone)
   * - ``make ghz-synth``, ``make ghz-place``, ``make ghz-final``
     - the grade's synthesis at 1.0 ns, its floorplan and placement with the ranked placed report, and its layout to GDS, in ``build/ghz``
   * - ``make ghz-equivalence-placed``, ``make ghz-early``, ``make ghz-flow-check``
     - the grade's placed netlist against its RTL, the early sign-off run, and the floorplan check with release 1.2's pin order (``ghz-flow-check-bad`` its two bad inputs)
   * - ``make ghz-tables``, ``make ghz-picture``
     - the grade's hand-off views, pin, spare and clock tables, and its layout picture
   * - ``make ghz-checks``, ``make ghz-handoff-check``, ``make ghz-handoff-compare``, ``make ghz-closing-paths``
     - the own checks, the read-back of the views and the closing paths on the grade's layout
   * - ``make ghz-signoff-run``
     - the grade's whole sign-off, into ``build/signoff_ghz``
   * - ``make lp-source``, ``make lp-function``, ``make lp-synth``, ``make lp-place``, ``make lp-final``, ``make lp-tables``, ``make lp-checks``, ``make lp-idle-gates``, ``make lp-signoff-run``
     - the lower-power build's copy, function run, synthesis, layout, views and tables, own checks, idle and write-strobe gate checks and whole sign-off, in ``build/lp``
   * - ``make lp-lef-compare``
     - the build's abstract against release 1.4's (``lp/abstract_release14.lef``), and a copy with one pin moved, which it must refuse
   * - ``make lp-equivalence-layout``, ``make tall-equivalence-layout``
     - the build's and the derivative's routed netlists against the build's synthesized netlist, register by register (``-bad``: a copy with one flop's input changed, which must be proved different)
   * - ``make lp-drc-draws``, ``make tall-drc-draws``
     - sign-off's drc alone on the configured draw and on seeds 1 to 4, each in its own folder, and the windows that the draws judged together (outside ``make signoff``)
   * - ``make tall-pin-places``
     - the derivative's pin table, written from the build's by ``scripts/turn_pins.py`` into ``build/tall``, which sign-off compares with ``flow/pin_places_tall.tsv``
   * - ``make tall-place``, ``make tall-final``, ``make tall-picture``
     - the derivative's floorplan and placement, its layout to GDS from the build's synthesized netlist, in ``build/tall/flow``, and its layout picture
   * - ``make tall-equivalence-placed``, ``make tall-early``, ``make tall-flow-check``
     - the derivative's placed netlist against the build's RTL, the early sign-off run, and the floorplan check with the derivative's shape, edges and pin layers (``tall-flow-check-bad`` its five bad inputs)
   * - ``make tall-tables``, ``make tall-clock-doc``
     - the derivative's hand-off views, pin, spare and clock tables
   * - ``make tall-checks``, ``make tall-idle-gates``, ``make tall-handoff-check``, ``make tall-handoff-compare``, ``make tall-closing-paths``
     - the own checks, the idle and write-strobe gate checks, the read-back of the views and the closing paths on the derivative's layout (``tall-checks-bad`` and ``tall-handoff-check-bad`` their bad inputs)
   * - ``make tall-signoff-run``
     - the derivative's whole sign-off, into ``build/signoff_tall``
   * - ``make signoff``
     - release 1.0 from the sources and its sign-off, the ECO and release 1.1's sign-off, the metal-only change and release 1.2's sign-off, the 1 GHz grade, the lower-power build and the derivative for a turned slot and their sign-offs, then the own checks on the layouts of releases 1.1 to 1.3, 1.6 and 1.7, the mutant cases, the build's equivalence with release 1.2 and the routed netlists against the build's synthesized netlist (``SIGNOFF_ARGS=--record`` or ``--release`` is passed to the six sign-off runs)
