===============================================
bench-08: tracker entries in the cancels run
===============================================

The 1 GHz grade's sign-off left mutant 19 of its draw alive (``pmp_tracker.sv`` line 195, ``take_cancel | line_lost`` inverted in the no-data answer of tracker entry 52), which the same testbench kills at 1.25 ns. The draws of seeds 2, 3 and 4 left further survivors in the tracker, and one in the lower-power build's order queue. This record traces mutant 19, adds a part to the cancels run that takes every tracker entry through the answers that decide its no-data response and its cancel, adds a part that fills the order queue, and answers each of these survivors with a mutant case or with an argument. The RTL is unchanged.

Mutant 19 at 1.0 ns
===================

The tracker's allocations, answers and resolves were printed from a copy of the grade's RTL in the simulator, for every run of the grade's bench at 1.25 ns and at 1.0 ns. Sign-off's own runs of the draw, repeated from their ``.cmd`` files, show the same outcome: with mutant 19 on, count_aliases fails at 1.25 ns (cycle 989, ``data beat for txn 19f after its response was complete``) and passes at 1.0 ns.

count_aliases runs 4,000 cycles of traffic at one request a cycle with threshold 0. The bench's memory answers one beat a cycle against up to two beats a cycle of demand, and it picks among the due answers at random. Many of the reads taken while the tracker first fills therefore wait in its backlog until the traffic ends, and the traffic runs through the entries that are left. At 1.0 ns the AHB accesses ahead of the traffic take more core cycles (the first read leaves at cycle 626 instead of 545), so a different set of reads is held back. Entry 52 is in the working set at 1.25 ns and among the held-back reads at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - count_aliases
     - 1.25 ns
     - 1.0 ns
   * - entries held back for the whole traffic
     - 27
     - 29, entry 52 among them
   * - reads on entry 52
     - 75
     - 2
   * - answers on entry 52 ahead of its request's results
     - 29
     - 0
   * - with mutant 19 on
     - fails at cycle 1320, a no-data response and then the line for txn 2e9
     - passes

At 1.0 ns entry 52 takes a read at cycle 710, whose clean result comes at cycle 723 and whose first beat comes at cycle 4666, after the traffic. The inverted condition then acts only after the retirement, where the entry's no-data flag is no longer read. Which entries a run under full load reaches is therefore chance. The cycle numbers of the trace are the simulator's, and sign-off's bench meets the first failure at another cycle. The lookup_sweep run after idle_gaps passes with mutant 19 at both periods in sign-off's bench and fails at both in the simulator. The two simulators give that run different traffic (1,097 and 1,110 of its 1,129 requests predicted at 1.0 ns), which was not traced further.

The entry sweep
===============

The cancels run now ends with a sweep of the tracker (``test_entry_answers``). One request is sent at a time, with both lookup results clean and 20 cycles after the request unless the step asks otherwise. Its read takes the only free entry, because the reads of all entries below it are kept waiting for memory. The bench answers each read at chosen cycles:

.. list-table::
   :header-rows: 1

   * - answer
     - entries
     - checked by
   * - cancelled, ahead of a clean result
     - all 64 (first pass)
     - the no-data response at retirement
   * - beat 0 ahead of a clean result, with the 32 buffer lines held by the other half
     - all 64 (upper half in the first pass, lower half in the second)
     - the no-data response at retirement
   * - both beats ahead of a clean result, with room in the buffer
     - all 64 (lower half in the first pass, upper half in the third)
     - the line at retirement, and no no-data response
   * - cancelled, after a clean result
     - all 64 (second and third passes)
     - the no-data response on the answer
   * - none until long after an unclean result
     - all 64 (second and third passes)
     - the cancel owed, and no second one

Between the steps each entry holds a read of its own, so that the next request takes the next entry. In the first pass the lower half takes a line each with its second beat held back, which fills the buffer for the upper half. The second beats then free those lines, and the upper half takes them for the second pass. The sweep follows the tag that each read takes rather than requiring the lowest free one, because the specification leaves the choice free. It fails as a bench fault unless every entry took every answer of the table. A read that leaks its entry then shows as a read missing at the 64th entry, which the suppression rule judges.

The full queue
==============

The lower-power build's seed 4 draw left the capture gate of order queue slot 3 open whenever the tail points at the slot, with or without a request. While the queue holds fewer than 32 requests the tail's slot is free and the extra capture is overwritten by the next request. With 32 requests the tail's slot is the head's, so the head's transaction and requester are overwritten by the youngest request's, and its no-data response names the wrong request.

Retirement waits a cycle for each no-data response of a read that was already resolved, so the queue can fill within the specification. After the entry sweep the cancels run plays 32 rounds (``test_full_queue``). Each round leaves 64 reads resolved and waiting for memory, sends 32 requests back to back with results 24 cycles after them, and from their first result on cancels the 64 waiting reads, one a cycle. The requests find the tracker full at first and get no read, retirement waits for 64 cycles, and the mesh stop spends its 32 credits. A round fails as a bench fault unless the mesh stop holds no credit once the 32 requests are out. Each round sends 97 requests, so the tail moves by one slot a round. A copy of the lower-power build's RTL that printed the queue's state showed every slot as the tail of a full queue with no request at the port.

The two parts add about 21,000 cycles to the cancels run, which now lasts 31 us at 1.25 ns and 25 us at 1.0 ns. It runs in every configuration with the cancels run, so no run was added to any list.

Mutant cases
============

Each case is a patch on its release's RTL in ``tests/cases/mutants`` with a row in ``tests/cases/mutants.tsv``, for every tree whose sign-off draws the mutant. ``make mutant-cases`` ran the 26 cases in the simulator, and each failed the cancels run and passed unpatched.

.. list-table::
   :header-rows: 1

   * - mutant
     - survived in
     - first failure in release 1.0 (1.0 ns in the grade, or in the build)
   * - entry 52, ``take_cancel | line_lost`` inverted (configured draw, 19)
     - the grade
     - cycle 8595 (8602): tag 52 reused before the no-data response owed for its last read
   * - entry 27, ``take_cancel | line_lost`` stuck at 0 (seed 4)
     - the grade
     - cycle 6120 (6127): tag 27 reused before the no-data response owed for its last read
   * - ``entry_valid[51]`` inverted in the resolve's lookup (seed 4)
     - release 1.0
     - cycle 9651 (9658): no read for txn 515, no suppression applies (tracker 63 in use, credits 32)
   * - entry 48, ``cancel_hit | answer_hit`` inverted as the condition that clears the cancel (seed 4)
     - release 1.0 and the grade
     - cycle 24279 (24286), at the end of the run: read on tag 48 for txn 5aa was not cancelled although its request missed cleanly
   * - entry 26, ``read_valid`` stuck at 1 in the allocation (seed 4)
     - every configuration
     - cycle 9651 (9658): no read for txn 515, no suppression applies (tracker 63 in use, credits 32)
   * - ``s1_valid`` stuck at 1 in the capture gate of order queue slot 3 (seed 4)
     - the lower-power build
     - cycle 19278: no-data response for txn a02 before its request retired

Survivors without effect at the ports
=====================================

``answer_cancelled`` stuck at 0 in ``~answer_cancelled`` of ``take_beat1`` (configured draw, every configuration) makes ``take_beat1`` true on a cancelled answer that carries beat 1. Such an answer is accepted only while the entry has no beat 0, and then ``take_cancel`` is true as well. ``take_beat1`` feeds three places. The answered flag and the release are driven by ``take_cancel | take_beat1``, which is already true. The beat write needs ``take_beat1 & answer_entry_has_line``, and an entry holds a line only after its beat 0: allocation clears both flags, ``has_line_q`` is set only by ``line_take``, which needs ``take_beat0``, and that sets ``beat0_q`` at the same edge. An entry that is not valid takes no answer, and ``valid_q`` is set only by allocation. The mutant therefore never changes a flop or an output. A formal check on the tracker alone, with free inputs and the payload SRAM's read data free, proved that a cancelled beat-1 answer never meets an entry with a line after a reset, for all 64 entries of release 1.0 and of the lower-power build. With the line taken out of the property it fails, as it must. In the 59 runs of the five benches, 10,920 cancelled answers carried beat 1 (up to 1,325 in one run), and none met an entry with a line.

``valid_q`` stuck at 1 in ``resolve_hit`` of entry 47 (seed 3, every configuration) lets a resolve of tag 47 act on the entry while it is free. The order queue resolves only a request whose read was sent (``resolve_valid = retire & head_issued``). The queue records the read's tag at the same edge at which the tracker allocates that entry, and a request retires at the earliest one cycle after that edge. The entry is released only by its own resolve, or by its last answer once resolved, so it is valid at every resolve of its tag. Every output that reads the entry's state is qualified by its valid bit in any case. No proof of the whole block was tried. In the 59 runs of the five benches none of 77,431 resolves met a free entry.

``answer_drop`` stuck at 0 in ``~answer_drop`` of the beat write (seed 2, every configuration) writes beat 1 into the entry's buffer line although the request is resolved unclean. An entry that was resolved unclean in an earlier cycle has no line, because the resolve clears ``has_line_q``. The mutant therefore acts only when beat 1 arrives in the cycle of an unclean resolve of an entry that holds a line. In that cycle the resolve drops the line, so the line is freed at the same edge at which the mutant writes beat 1 into its SRAM row and sets its beat 1 flag. A free line is never picked for the data port, the flag is cleared when the line is next allocated, and the next occupant's own beat 1 rewrites the row before the line can send it. The buffer count does not depend on beat writes. The mutant therefore changes no output. In the 59 runs of the five benches the case came up 271 times, and the eleven runs of release 1.0 passed with the mutant applied, the case coming up 31 times among them.

Sign-off
========

``signoff run CONFIG --only lock,design,bench`` passed for all five configurations on the final bench, and the mutants check of each configuration's configured draw ran on it. Coverage was run on the bench before its last commit, which adds only a bench fault to the full queue part and changes no stimulus. The wall times are the sums of the runs' own times in sign-off's logs, on a shared machine.

.. list-table::
   :header-rows: 1

   * - check
     - before (signoff-09)
     - after
   * - bench
     - pass in every configuration, 16 or 17 items
     - pass in every configuration, 16 or 17 items
   * - cancels run
     - 4 us, 0.07 to 0.33 s
     - 31 us (25 us at 1.0 ns), 0.41 to 0.86 s
   * - all runs of a configuration
     - 1.2 to 3.1 s
     - 1.3 to 3.6 s
   * - lines, release 1.0
     - 99.22% (636 of 641)
     - 99.22% (636 of 641)
   * - branches, release 1.0
     - 98.35% (239 of 243)
     - 98.35% (239 of 243)
   * - lines, the grade
     - 99.24% (651 of 656)
     - 99.24% (651 of 656)
   * - branches, the grade
     - 98.41% (248 of 252)
     - 98.41% (248 of 252)
   * - the grade's mutants, configured draw
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20, mutant 19 caught by the cancels run
   * - mutants of the other four configurations, configured draws
     - 27 of 30, 19 of 20 each
     - 27 of 30, 19 of 20 each, the same survivors

Limits
======

- A lost line after a clean result goes through logic that all entries share, and the sweep does not take each entry through it.
- The sweep sends one request at a time, so no entry of the sweep meets other traffic.
- The probes for the survivors above (copies of the RTL that count each case, and the formal check of the tracker) were made for this record and are not kept.
- The resolve on a free entry was probed in simulation only. A proof would need the order queue, the prediction pipeline and the tracker together, and none was tried.
- The sweep's check that every entry took every answer and the full queue's credit check are bench faults. They were seen to fail on copies of the bench with one pass too few and with 31 requests a round.
- The draws of seeds 2 to 4 were run on the bench before this change and not again after it.
- Other survivors of the seed 2 to 4 draws lie in the data buffer, the AHB bridge, the command output, the clock multiplexer, the reset synchronizer and the clock gates beside the SRAMs, and are not answered here. Among them the tracker payload's read gate held open by ``hold_open`` stuck at 1 (seed 4) is a clock gate of the SRAM wrapper.
