====================================================
bench-05: release 1.2 testbench for train_hold
====================================================

Release 1.2's reference model and testbench are ``metal/bench.patch`` on release 1.1's files, and ``make metal-source`` applies them, with ``metal/rtl.patch`` and ``metal/model.patch``, to a copy in ``build/metal/src``.

Reference model
===============

A write of CTRL that changes train_hold lands at one core_clk edge between the start of the access and 16 cycles after its response. The model keeps one copy of both tables for each edge in that window. A retirement inside the window trains under the old value in the copies whose edge is still to come, and splits off a copy whose edge falls just before it. Each prediction is formed in every copy, and a decision seen at the command port drops the copies that it contradicts, as long as one copy agrees with it. Copies with equal tables are joined, so a run on one index, whose counters can take only a few values, keeps only a few copies. At most 64 copies are kept, and the testbench fails beyond that. The testbench waits for one change of the bit to land before it writes the next, so that one window is open at a time.

When the traffic after a window leaves more than one copy, the testbench sends probe requests. Each probe sets CTRL.threshold to split the values that the copies hold for one counter, and reads that counter with a spare index for the other table, so the decision drops the copies on one side. The same probes then read chosen counters at their value, where a read must be sent, and at one above it, where none may be sent.

The run
=======

train_hold checks every decision against the model, and has three parts:

1. Traffic on eight P and eight C indices at threshold 16, with the bit set 400 cycles in and 1,100 cycles of held traffic after it. CTRL then reads 0x0000_1003, and probes read one counter of each table.
2. At threshold 17, 48 requests on one page and one PC hash retire back to back (*pacarana_mp design review*, M1). The first twelve are clean and retire under the hold, with the sum at 16 and no read. The write that clears the bit starts when the twelfth has retired, and the rest alternate between unclean and clean. The write lands at one of 41 edges, the first with 36 results of the run still to retire. With the gated head copy both counters end at 7 to 9. A head copy trained under the hold climbs to 15 and leaves them at 14 or 15. Probes read both counters.
3. The bit is set again, and a core reset is asserted under traffic. CTRL reads 0x0000_1001 after it. Five clean results on one index then train both counters to 13, which the probes read.

Sign-off allows twelve runs, so train_hold follows buffer_full on the same reset (``+test=buffer_full +then=train_hold``). buffer_full ends idle, and train_hold sets its own traffic, memory and threshold. Every CTRL read of the other runs now checks bit 1 as well. The random run's write of all ones sets the bit while the block is idle, and its next write clears it.

In sign-off's bench the model kept at most 10 copies at once and dropped 15 on decisions. The traffic and the run itself left one copy each time, so no probe was needed to settle an edge. In the simulator's own runs with seeds 1, 2, 3 and 5, one or two copies were left at times, and one probe settled them.

Release 1.1's RTL and the head copy
===================================

``make metal-bench-unpatched`` runs train_hold in the simulator on the 1.2 RTL, where it passes, and on release 1.1's RTL, where it must fail on a check::

   train_hold fails on the 1.1 RTL, as it must: BENCH FAIL cycle 722 test train_hold: read for txn ba has confidence 15, P + C in {27,28}

Release 1.1 ignores bit 1, so its tables go on training, and the first reads after the write carry sums that the held tables can't give. ``make metal-bench-unpatched-bad`` gives the rule the 1.2 RTL in place of release 1.1's, and passes only when the rule then fails because the run showed no mismatch. The rules stand in ``tools/metal_bench.mk``. Before the Makefile included it, both were run with ``make -f Makefile -f tools/metal_bench.mk`` and from a copy of the tree whose Makefile includes it, and ``make ci`` now runs both.

The run was also given eight copies of the 1.2 RTL, each with one piece of the new logic undone. Each copy fails (the first failure line is shown). The copies were made for this record and are not kept.

.. list-table::
   :header-rows: 1

   * - change
     - first failure
   * - train_valid on the ungated retire
     - cycle 1690: no read for txn 145, P + C in {16,17}, threshold 16
   * - table writes on the ungated retire
     - cycle 1667: read for txn 13c has confidence 12, P + C in {23}
   * - previous training held on the ungated retire
     - cycle 1667: read for txn 13c has confidence 11, P + C in {24}
   * - head copy on the ungated retire (both tables)
     - cycle 3203: read for txn 329 has confidence 15, P + C in {16,18}
   * - head copy on the ungated retire (table P only)
     - cycle 3203: read for txn 329 has confidence 12, P + C in {16,18}
   * - train_hold without its reset
     - cycle 4155: CTRL after a core reset with train_hold set reads 00001003
   * - bit 1 read as 0
     - cycle 2839: CTRL with train_hold set reads 00001001
   * - train_hold written from bit 0
     - cycle 1207: CTRL before train_hold is set reads 00000003

Both head copy changes fail in part 2, after the clear, as the design review's M1 predicts.

Pipeline model
==============

``metal/model.patch`` gives the pipeline model the order queue's head copy, from which training starts, and train_hold as a free choice in every cycle. The invariant "head copy follows the tables" holds the copy to the ghost tables, and the cover "held result ahead of a result of the same index" is reached. Run from the 1.2 copy (``MODEL_BUILD_DIR=build/metal/model sh build/metal/src/model/run.sh``):

.. list-table::
   :header-rows: 1

   * - check
     - expected
     - result
   * - messages (5 checks)
     - as in release 1.1
     - as expected
   * - pipeline
     - pass
     - pass, 715,298 states in 21 s
   * - pipeline_no_previous_hold, pipeline_no_queue_write_forward
     - their own properties
     - as expected
   * - pipeline_head_copy_ungated
     - head copy follows the tables
     - fails as it must, after 192 states

The counterexample has three requests on one index. The head retires held with an unclean result, and the next head's copy takes the step (1 where the tables hold 2). The state count of the passing check is that of release 1.1, because a held retirement leads to states that other choices of clean and unclean results reach as well.

Sign-off
========

``signoff run signoff/pacarana_mp_metal.toml --only lock,design,bench,coverage,mutants -j 4`` (the checks of ``make metal-function``) on commit 1c4d7bd, before and after:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (bench-04)
     - release 1.2
   * - bench runs
     - 12 of 12, 17 items
     - 12 of 12, 17 items, 1.4 s of simulation
   * - line coverage
     - 99.2% (649 of 654)
     - 99.2% (651 of 656)
   * - branch coverage
     - 98.4% (248 of 252)
     - 98.4% (248 of 252)
   * - mutants over all modules
     - 27 of 30
     - 27 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20

On four cores, beside other work on the machine, bench took 238 s, coverage 241 s and mutants 424 s. Most of that is the compile of the testbench, whose largest generated function grew from about 84,000 to 96,000 lines, because the simulator inlines every task call of the new run.

The four survivors are release 1.0's (bench-03): the request gate's enable stuck at 1, a clock gate's test enable stuck at 1, ``u_data_buffer.pointer[1]`` stuck at 0, and ``answer_cancelled`` stuck at 0 in the tracker. No mutant of the draw fell in the new logic, so the draws of seeds 2, 3 and 4 were run as well (``--seed N --only lock,design,mutants``):

.. list-table::
   :header-rows: 1

   * - seed
     - all modules
     - control logic
     - mutants in the new logic
   * - 2
     - 27 of 30
     - 18 of 20
     - none drawn
   * - 3
     - 25 of 30, below the bar of 26
     - 18 of 20
     - none drawn
   * - 4
     - 26 of 30 (one set aside)
     - 17 of 20
     - train_hold's write stuck at 0 (``pmp_regs.sv``), caught by buffer_full then train_hold

Every survivor of the three draws lies in release 1.0's logic. Seed 3 falls below the bar on survivors in the data buffer, a clock gate, the command output and the tracker, as it did for release 1.1 (bench-04), and seed 2 again leaves the bridge's ``htrans == HTRANS_SEQ`` inverted, because no run drives a SEQ transfer. Seed 4 leaves the data buffer's pointer, the SRAM read gates' hold, a write gate's enable, the core clock multiplexer's test clock, the tracker's allocation and the data buffer's capture. These were not answered, since they lie outside the change.

Limits
======

- One write lands every CTRL field at the same edge. The model follows the threshold and enable of a write on their own window, apart from the train_hold edge, which is looser than the specification.
- The testbench never writes a second change of train_hold before the first has landed, so writes that change the bit back to back are not tested.
- While the 32 initial credits go out after a core reset, a retirement's cycle is known only within bounds, and the model splits its copies on the cycle of the credit. No run changes the bit in that time.
- A probe gives no information when a suppression may apply. The probes run with the block idle, where none can.
- The window's end at 16 cycles after the response is the testbench's reading of "a few cycles" in the specification.
- The pipeline model leaves out the AHB write and the other CTRL fields.
- Gate-level simulation of the release 1.2 netlist and the idle clock-gate check with train_hold were not run for this record. Both run in ``make signoff`` (sign-off's gatesim check and ``make metal-idle-gates``), see signoff-05.
