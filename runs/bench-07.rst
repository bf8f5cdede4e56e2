=====================================
bench-07: AHB bursts in the testbench
=====================================

The draws of seed 2 for releases 1.1 and 1.2 left the bridge's ``htrans == HTRANS_SEQ`` inverted alive (bench-04, bench-05). Every run reached the AHB slave through single NONSEQ transfers with hsel low between them, so no run drove a SEQ beat, a BUSY cycle or an IDLE with hsel high, the three transfers that the inverted decode gets wrong. It takes BUSY and IDLE as accesses and lets a SEQ beat pass as an IDLE.

Specification
=============

The section on the AHB-Lite slave in *pacarana_mp port interface* now gives the response to each transfer type in a table, and says how ERROR beats and BUSY cycles sit inside a burst. The section on resets gives what a burst sees across hresetn and across a core reset. An access that starts three hclk cycles or more after core_rst_n falls gets ERROR: the reset synchronizer and the flag that it clears take up to three core_clk cycles (3.75 ns at 800 MHz), and the synchronizer on hclk takes up to two hclk cycles more, 13.8 ns in all against the 14.9 ns of three cycles of the shortest hclk that the testbench applies. These rules describe the bridge as it stands, which was read for them.

The runs
========

The testbench drives bursts as an AHB-Lite master does: haddr steps by the size, hwrite and hsize stay constant, and the address phase of each beat overlaps the data phase of the one before. It checks every beat against the register map and every read against the model, a BUSY or IDLE data phase for OKAY without a wait state, and each ERROR for its two cycles. No run was added.

.. list-table::
   :header-rows: 1

   * - run
     - bursts
   * - errors
     - Eleven bursts with the block idle, after its first traffic: INCR8, INCR16, WRAP8, WRAP4, INCR4 and an undefined-length INCR that ends with BUSY and then IDLE, reads and writes, with BUSY cycles. ERROR beats at 0x02C, at 0x7C0 to 0x7FC and on halfword and byte bursts, where the master goes on or ends the burst with IDLE. The masks and counts are written, read back and restored, and the counts are then checked against the model. In release 1.0 the INCR16 write gets ERROR at 0x030 to 0x03C, and from release 1.1 it writes the aliases, which must ignore it.
   * - ahb_reset
     - A read burst cut by hresetn after two beats, then a burst as the first access after the reset.
   * - core_reset
     - A third core reset, which falls one hclk cycle after the second beat of a burst is taken, so that the beat's request meets the core side in reset. Wrapping bursts then go on through every ERROR until one is taken wholly after the tables are ready, and read the registers' reset values.

Mutants
=======

``make mutant-cases`` applies ``htrans == HTRANS_SEQ`` inverted to each release's copy and runs errors, which fails in all five and passes on the clean copies::

   ahb_seq_inverted_base (base, +test=errors): caught, BENCH FAIL cycle 909 test errors: BUSY in a burst at 00c was not answered OKAY without a wait state
   ahb_seq_inverted_ghz (ghz, +test=errors +period_ns=1.0): caught, BENCH FAIL cycle 992 test errors: BUSY in a burst at 00c was not answered OKAY without a wait state

ahb_reset and core_reset fail on it as well. The draw of seed 2 holds this mutant in all five configurations, and it survived there before the change. With the bursts, sign-off's mutants check of seed 2 catches it in ahb_reset for releases 1.0 and 1.1, where it was run. The control draws of both go from 18 to 19 of 20.

The draw of seed 3 for release 1.0 leaves bit 2 of a count's increment stuck at 1 where ``u_regs`` decides that one is due. That holds the gate of the configuration registers open and changes nothing at the ports, because with no access and no increment every register on that clock loads its own value. The idle clock gate check refuses it as its third bad input (``make idle-gates-bad``)::

   BENCH FAIL cycle 214 test workload: clock gate u_gate_cfg is open in an idle cycle, 4 cycles after the last port activity (enable 1, test enable 0)

The draw of seed 2 also leaves, in all five configurations, ``u_hreset_sync.stage_second`` inverted in ``~stage_second``. Synthesis shares that inverter with one reader, the enable of the bridge's ``host_view`` register, so the mutant turns ``if (hreset || !request)`` into ``if (!hreset || !request)``. It changes nothing at the ports:

1. host_view is read in two places: in ``core_usable = host_view & core_active_sync`` on hclk, and through ``host_view_sync``, which only lets ``core_armed`` be set on core_clk.
2. request rises only in the start state, when core_usable and so host_view are 1. The design then holds host_view while request is high, and the mutant loads it from core_active_sync, so the two differ only while core_active_sync is 0. core_usable is then 0 in both.
3. core_active_sync falls only after a core reset, because core_active is cleared by the reset and set again only with ready. On the core side host_view_sync can fall one hclk cycle earlier in the mutant, which can set core_armed earlier. core_active is core_armed and ready, and ready stays 0 for the 128 cycles of table initialization after the reset, far longer than one hclk cycle, so core_active rises at the same edge in both.
4. While hreset is 1, request is 0 from the first edge of the reset, and both load host_view in every cycle. At that first edge the two differ only if core_active_sync is 0 there, and then as in steps 2 and 3.

The simulator ran errors, ahb_reset and core_reset on the mutant (the bridge's enable changed by hand) with seeds 0, 1 and 2, and all passed. core_reset now reaches the request state's ERROR at a core reset, where step 2's difference arises.

Sign-off
========

``signoff run CONFIG --only lock,design,bench`` passed in all five configurations, twice and the second time on the last commit, and ``--only lock,design,coverage`` passed for release 1.0. The simulation times are wall time on a loaded machine and vary by up to a third from run to run, so they show only that the bursts add little.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-09
     - bench-07
   * - bench runs passed, releases 1.0 to 1.4
     - 11, 12, 12, 12, 12
     - 11, 12, 12, 12, 12
   * - simulation of all runs, release 1.0
     - 1.04 s
     - 0.90 to 1.12 s
   * - simulation of all runs, releases 1.1, 1.2, 1.3, 1.4
     - 1.18, 1.51, 1.46, 2.59 s
     - 1.30 to 1.42, 1.30 to 1.45, 1.30 to 1.40, 1.77 to 2.24 s
   * - simulated time of errors, ahb_reset and core_reset, release 1.0
     - 3, 4 and 5 us
     - 5, 4 and 6 us
   * - testbench compiled by Verilator, release 1.0
     - 13.15 MB of C++
     - 13.79 MB
   * - the same, release 1.4
     - 30.32 MB
     - 31.61 MB
   * - line coverage, release 1.0
     - 99.22% (636 of 641)
     - 99.69% (639 of 641)
   * - branch coverage, release 1.0
     - 98.35% (239 of 243)
     - 99.18% (241 of 243)

The bridge is now covered in full. Its lines that no run had reached were the request state's ERROR when the core side goes into reset, and the start state waiting for the previous acknowledge, which a burst reaches when the next beat follows at once.

Limits
======

- No burst reads an alias, because each read there restarts a count and the testbench follows such reads only through its single accesses.
- The burst cut by hresetn is a read. A cut write to the masks would leave the model unsure of the masks for the traffic after it.
- Bursts during traffic read CTRL, the masks and STATUS.ready only. The counts are checked in bursts with the block idle.
- The spell from the tables becoming ready to three hclk cycles later, where either response is allowed, is met by a beat only when the timing of the run gives one.
- hreadyout is low while the synchronized hresetn is asserted, as the specification has it for this block, where the AHB-Lite protocol has a slave drive it high in reset.
