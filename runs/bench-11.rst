==================================================================
bench-11: hreadyout through hresetn, and a stray answer before its read
==================================================================

Release 1.9 mends two faults that every configuration shared, and the testbench gains a run for each. Both runs were written from ``doc/interface.rst`` (sections AHB reset, Memory answers, and Reads and data after the results) and were run in the simulator on the RTL before the mend (release 1.8, commit 17b2e3d) and after it, in the five trees that the bench descriptions name. The derivative for a turned slot runs the lower-power build's description. The figures below are from the working checkout on top of 17b2e3d.

The faults
==========

hreadyout was ``host_ready``, and ``host_ready`` included ``~hreset``, the synchronized hclk reset. hreadyout was therefore low for the whole of hresetn's assertion, while AMBA 3 AHB-Lite, section 7.1.2 Reset, asks every slave to hold HREADYOUT high in reset. The mend ORs the inverted hresetn port into hreadyout in ``pmp_ahb_bridge.sv``. hreadyout now rises with hresetn's assertion and, after the release, stays low only until the synchronized reset ends, as before.

The tracker decides an answer a cycle after the port, in data-path cycle 1, and took ``entry_valid[answer_tag]`` of that cycle. An entry is allocated at the end of its request's cycle 5, one cycle before its read is on mc_cmd. An answer on the port in that cycle 5 found the entry in use and was taken as the read's answer instead of being dropped and counted. The mend in ``pmp_tracker.sv`` keeps the allocation's valid and tag for one cycle and treats an answer on that tag as one for an idle tag.

New runs
========

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ahb_reset_ready (after core_reset)
     - the bus idle, hresetn asserted for 10 rising edges of hclk at 0.3, 1.6, 2.9 and 4.2 ns after an edge. hreadyout, sampled 0.1 ns ahead of each rising edge, must be 1 at every edge of the assertion, 0 at exactly the first two edges after the release and, with the bus idle, 1 from then on. In two rounds the first access starts at once after the release and waits for hreadyout; a CTRL read and an SF_MASK write with its read-back are checked against the model
   * - stray_answer (after errors)
     - CTRL threshold 0, lookup results 1 to 3 cycles after each request, 63 reads held by memory, so every read takes the one free tag. Seven requests each get a stray answer on that tag before their read: beat 0 one cycle before (a tag not used since reset), cancelled one cycle before, beat 0 two, three and four cycles before, beat 1 one cycle before and beat 0 one cycle before again, the last six on a freed tag reused. Each stray answer must raise COUNT_ERRORS by exactly 1, the request must get nothing before memory answers its read, and then both beats of the line that memory returned. The model checks every beat's data

core_reset's test-mode part now also requires hreadyout high while hresetn is asserted on scan_clk, and takes a change of hreadyout with hresetn as no fault of the rule that outputs move only at a rising edge of scan_clk. Every bench description runs the two tests chained after core_reset and errors, so that sign-off's limit of twelve runs holds. The idle clock-gate rules run both tests in every release's list.

hreadyout at each rising edge of hclk from the assertion, release 1.0's description, hresetn at 0.3 ns after an edge::

    before: 1 1 0 0 0 0 0 0 0 0 0 0 1 1 1 1 1 1 1 1
    after:  1 1 1 1 1 1 1 1 1 1 0 0 1 1 1 1 1 1 1 1

Before the mend the synchronized reset took two edges to pull hreadyout low, which then stayed low to the second edge after the release. After it, hreadyout is high at all ten edges of the assertion and low at the two after the release. The rounds at 1.6 and 4.2 ns show a further low stretch of four edges, the access that starts at once after the release.

stray_answer, release 1.0's description, first case (the request in cycle 4,160, its read on tag 63 in cycle 4,166, the stray beat 0 on the port in cycle 4,165)::

    before: BENCH FAIL cycle 4170 test stray_answer: beat 0 of txn 1e9 forwarded before it arrived from memory
    before: BENCH FAIL cycle 4268 test stray_answer: no-data for txn 1ea whose read has not been answered
    after:  stray_answer: stray beat 0 1 cycle before the read on tag 63 (a tag not used since reset), read in cycle 4166, COUNT_ERRORS 11 to 12, beats of txn 1e9 out in cycles 4181 and 4183

Before the mend the stray beat came out on rsp_data in cycle 4,170, the request's cycle 10, as the fault's description has it, and the cancelled case gave a no-data response. COUNT_ERRORS still rose by one, because memory's own beat 0 then came out of order. After the mend each of the seven cases counts one error and forwards memory's line.

Before and after
================

Each sign-off bench entry in the simulator, on the RTL before and after the mend (the grade at ``+period_ns=1.0``):

.. list-table::
   :header-rows: 1

   * - tree
     - entry
     - before the mend, first failure
     - after
   * - release 1.0, 1.1, 1.2, lower-power build
     - core_reset, then ahb_reset_ready
     - cycle 6,344, core_reset: "test mode: hreadyout 0 while hresetn is asserted, expected 1"
     - BENCH PASS
   * - the grade
     - the same
     - cycle 7,070, the same line
     - BENCH PASS
   * - release 1.0
     - errors, then stray_answer
     - cycle 4,170: "beat 0 of txn 1e9 forwarded before it arrived from memory"
     - BENCH PASS
   * - releases 1.1, 1.2, lower-power build
     - the same
     - cycle 4,218, the same line
     - BENCH PASS
   * - the grade
     - the same
     - cycle 4,815, the same line
     - BENCH PASS

Run alone, ahb_reset_ready fails before the mend in every tree with "hresetn 0.3 ns after a rising edge of hclk: hreadyout 0 at rising edge 3 of hresetn's assertion, expected 1 while the slave is in reset", and stray_answer with "beat 0 of txn 3f forwarded before it arrived from memory". Both pass after it.

After the mend the whole of each description passes in the simulator, and in sign-off's bench (``make bench``, ``eco-``, ``metal-``, ``ghz-`` and ``lp-bench``: 16, 17, 17, 17 and 17 of 17 items). With coverage and mutants (``make function`` and its ``eco-``, ``metal-``, ``ghz-`` and ``lp-`` forms), every configured draw catches 28 of 30 mutants over all modules and 19 of 20 in control logic, as in release 1.8, with the same three survivors, which ``runs/bench-10.answers.tsv`` answers (two that hold a clock gate open, which the idle clock-gate check sees, and ``~answer_cancelled`` stuck at 0 in take_beat1, argument A3). Line and branch coverage is 99.69% and 99.59% on release 1.0's RTL and 99.70% and 99.60% on the others, the same two points of ``pmp_data_buffer.sv`` left out as before. Seeds 2, 3 and 4 were not drawn again. The idle clock-gate rules pass in all six configurations with the two new runs, 16 to 19 runs each, and stray_answer leaves no gate open later than the ports allow.

What the runs do not see
========================

A stray answer on the port in the same cycle as its read's command is taken as that read's answer, as the specification has it (a read waits from that cycle), and no run sends one. The reference model would count such an answer as an error, because the bench passes an answer to the model before the command of the same cycle, so a run that sent one would fail on a correct design until the model takes the command first. In stray_answer only tag 63 of a full tracker is used, the data buffer is empty at each answer, and the runs with a stray answer two to four cycles early, or a stray beat 1, also pass on the RTL before the mend. ahb_reset_ready runs with no core traffic, which ahb_reset covers. Its count of exactly two low edges holds in zero-delay simulation, where hresetn's release never meets an edge. hreadyout is sampled at hclk edges only. The time from hresetn's release to hreadyout's fall is a matter of timing, which the constraints bound to one hclk period, and no run measures it.
