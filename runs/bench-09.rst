===================================================
bench-09: surviving mutants of every draw, answered
===================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and a draw of another seed (``--seed N``) gives another sample. Until this release the survivors of each release's draw were answered only where they fell in that release's change, and those in release 1.0's logic were set aside. This record takes every survivor of the configured draw and of seeds 2, 3 and 4 in all five configurations, before and after the testbench of release 1.5, and answers each in one of three ways:

- killed by a new or stronger run through the ports, written from ``doc/interface.rst``, with the mutant as a patch in ``tests/cases/mutants/`` that fails its run and a clean copy that passes it (``make mutant-cases``, which runs every row of ``tests/cases/mutants.tsv`` in the simulator with registers starting at 0);
- a change of power alone, a clock gate held open, refused by the idle clock-gate check with the mutant as its bad input (``make idle-gates-bad``, and ``make lp-idle-gates-bad`` for the build's write-strobe gates);
- no effect at the ports, with the argument below and a probe where one could be made.

The before draws are those of signoff-09 (configured draw) and of ``signoff run CONFIG --seed N --only lock,design,mutants`` on a clean clone of fc9dd02 (seeds 2, 3 and 4). The after draws are those of signoff-10 (configured draw) and of the same command on a clean clone of the closing commit (seeds 2, 3 and 4).

New runs and checks
===================

The testbench keeps its runs and their checks, and every existing run still runs in every configuration. The work that the survivors called for went into these runs:

.. list-table::
   :header-rows: 1

   * - run
     - what was added
     - record
   * - every run
     - a monitor of the ready line wait: a clean miss's beat 0 is on rsp_data at most 65 cycles after its line is ready (``doc/interface.rst``, Reads and data after the results)
     - this record
   * - data_first
     - buffer_order after it: 32 lines ahead of their results with second beats from the top line down, and two refill cases in which lines that the port frees are refilled at one beat a cycle while a higher line waits
     - this record
   * - cancels
     - every tracker entry through a cancelled answer, a lost line, a forwarded line and an owed cancel, and 32 rounds of a full order queue
     - bench-08
   * - errors, ahb_reset, core_reset
     - AHB bursts (INCR, INCR4 to INCR16, WRAP4, WRAP8, undefined length) with BUSY cycles and ERROR beats, a burst cut by hresetn and one across a core reset
     - bench-07
   * - core_reset
     - at its end a core reset and an AHB reset in test mode (test_mode 1, scan_en 0): the initial credits and a STATUS read on scan_clk, and every output moving only at a rising edge of scan_clk
     - this record
   * - train_hold (releases 1.2 to 1.4)
     - the bit written back to back and during the initial credits, and the landing checked against the bound that ``doc/interface.rst`` now states
     - this record
   * - workload (the 1 GHz grade)
     - a second workload run with the memory at 160 cycles
     - bench-06

Ready line wait
---------------

The specification left the order of ready lines at the data port free. It now bounds the wait. A clean miss's line is ready from the later of the cycle of the req_credit that its retirement returns and the second cycle after its beat 0 on mc_ret, and its beat 0 is on rsp_data at most 65 cycles after that. The bound follows from the data buffer as it is. A line stays eligible until it is picked, one beat is picked in every cycle in which a line is eligible, and each pick takes the first eligible line at or after the last one, so the pick never passes a waiting line. A line keeps its turn only for its own beat 1, so each of the 31 other lines gives at most two picks ahead of a waiting line, 62 in all, and a pick reaches rsp_data three cycles later. With an idle port this gives the 5 cycles from mc_ret to rsp_data that the specification states. On the clean design a ready line waited at most 40 cycles, in the second refill case, and at most 9 in every other run.

With the pointer's bit 1 stuck at 0 the pick can fall back by two lines, so lines 0 to 3, which the lowest-free-line allocation refills first, are served again and again ahead of a higher line. In the first refill case line 4 waited 117 cycles. The other data buffer survivors break the same bound or forward a beat 1 before it came.

Test mode
---------

No run set test_mode, so the core clock multiplexer's test clock inverted (seed 4, every configuration) changed nothing that the bench saw. ``doc/interface.rst`` now says what the block does with test_mode at 1 and scan_en at 0: scan_clk takes the place of core_clk and hclk at the root of both domains, and the block works as in functional mode on its rising edge. The core_reset run ends its normal checks, enters test mode with both resets asserted, releases them on scan_clk, counts the initial credits (the first 131 scan_clk cycles after release, then 32 one a cycle), reads STATUS on scan_clk and checks that every output moves only at a rising edge of scan_clk. It then resets both domains in functional mode and ends with 300 cycles of traffic. The model and the link agents stay in reset while test_mode is 1.

train_hold
----------

Release 1.2's testbench left three limits (bench-05). Each is now closed by a run. The reference model follows any number of open train_hold changes up to four, each in its own landing window, so the bit is written back to back (set then clear and clear then set, the second write issued when the first's response ends) under a stream that shows the landing edge of each. The window is no longer the testbench's 16 cycles after the response. ``doc/interface.rst`` states the bound from the synchronizers: a write lands at the fourth core_clk edge after the first data-phase hclk edge at 1.25 ns, and at the fourth or fifth at 1.0 ns, before the response ends. A copy of release 1.2's RTL whose bit reaches the training one cycle late fails the window check (case train_hold_late_metal), and at 1.0 ns, where the bound allows the fifth edge, a bit two cycles late fails (train_hold_late_two_ghz). After a second core reset the bit is set while the initial credits go out, and the run checks that it lands among them. The check "the bench changed train_hold again before its last change had landed" went with the limit that it guarded: it refused the bench's own stimulus, not the design, and the model now follows that case. A guard that fails the run when more than four changes are open stands in its place.

Two changes of the bit during the initial credits are not run, because a retirement's cycle is then known only within bounds and the model would need more than its 64 copies of the tables. The threshold and enable fields of CTRL keep the looser window of 16 cycles after the response.

The lower-power build's gates
=============================

Before release 1.5, the four draws of the lower-power build put seven mutants into its write-strobe gates and none into its always-enabled gates (``u_state_gate``):

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - caught by
   * - configured
     - 101, the tag gate's slot match inverted (slot 22)
     - errors
   * - seed 2
     - 11, an address gate's clock stuck at 0
     - idle_gaps then lookup_sweep
   * - seed 2
     - 103, an address gate's enable inverted where the entry's valid bit loads (entry 21)
     - errors
   * - seed 4
     - 22, a bit of the index gate's slot match stuck at 0 (slot 3)
     - errors
   * - seed 4
     - 90, the tag gate's strobe stuck at 1 (slot 13)
     - errors
   * - seed 4
     - 91, the capture gate's request valid stuck at 1 (slot 3)
     - survived; now caught by cancels (full order queue, case queue_capture_3) and refused by the build's write-strobe gate check (``make lp-idle-gates-bad``, bad input capture_slot3, in idle_gaps)
   * - seed 4
     - 106, the capture gate's slot match stuck at 0 (slot 6)
     - errors

Mutant 91 opens slot 3's capture gate whenever slot 3 is next to be taken, with or without a request. The slot is free then, so it looked like power alone, but the full order queue of the cancels run makes slot 3 the tail of a full queue, where the gate opens with the slot still held, and the captured fields of its request are overwritten ("no-data response for txn a02 before its request retired").

Answers without a run
=====================

Arguments A3 to A5 are written out in bench-08, section Survivors without effect at the ports, with their probes.

A1, hold_open stuck at 0 in a data buffer SRAM's read gate (seeds 2 and 4)
   The read gate clocks only the macro's read port, which changes its output only at an edge with ren_in, the data buffer's pick_valid, at 1. hold_open is ``rst | init_active``. In those cycles line_allocated is reset, and no line can be allocated because ready is 0 until initialization ends, so pick_valid is 0. The mutant therefore removes only edges at which the macro reads nothing, and when hold_open is 0 the two enables are equal. The gate is open less, never more. Probe: the wrapper with the mutant beside the original, driven with random enables, rows, data and hold for 200,000 cycles in the simulator, gave equal read data in every cycle, and the same probe with the read enable cut showed 147,939 differing cycles. The probe was made for this record and is not kept.

A2, the capture registers loading in every cycle (seed 4)
   capture_valid is unchanged. At every edge with mc_ret_valid at 1 both designs load the same values, so whenever capture_valid is 1 the captured fields are equal. Every reader of the captured tag, beat, cancel flag and data is qualified by answer_valid (capture_valid), or by beat_write_valid, which needs it. In the cycles where the fields differ no register, SRAM or output reads them, and by induction every output is equal. Probe: every output in every cycle was equal with and without the change in the 11 runs of release 1.0 in the simulator.

A6, the AHB reset synchronizer's output inverted where the bridge reads it (seed 2)
   The patch written from the mutant's text, the reset of the whole AHB side inverted, fails the errors run in both simulators ("AHB address phase at 02c never accepted"). The mutant that sign-off's draw applies reaches one reader alone, the enable of the bridge's host_view register, so that it takes ``if (!hreset || !request)`` in place of ``if (hreset || !request)``. host_view is read only through core_usable (host_view and core_active_sync) and to let core_armed be set. request rises only in the start state, when host_view is 1, and the design then holds host_view while request is high, where the mutant loads core_active_sync. The two differ only while core_active_sync is 0, and core_usable is 0 in both then. core_active_sync falls only after a core reset, and an earlier fall of host_view can only set core_armed sooner, but core_active is core_armed and ready, and ready stays 0 for the 128 cycles of table initialization, so core_active rises at the same edge in both. While hreset is 1, request is 0 from its first edge. Probe: the bridge with that enable changed by hand passed errors, ahb_reset and core_reset with seeds 0 to 2 in the simulator, core_reset included the case in which a core reset meets the request state, and sign-off's mutated build passed every run.

Survivors
=========

The tables list every survivor of each draw with its answer. The answers are taken from ``runs/bench-09.answers.tsv`` by the first pattern that the mutation's text contains, and the tables were generated by ``scripts/mutant_tables.py``. A mutant that the check proves equivalent, or sets aside as changing only a RAM's pins while idle, is replaced and is not counted.

Before
------

.. include:: bench-09-before.inc

After
-----

.. include:: bench-09-after.inc
