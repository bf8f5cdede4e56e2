=====================================================================
bench-12: a memory answer before the synchronized core reset
=====================================================================

Release 1.11 adds a test for a fault that every test of release 1.10 let through: ``rtl/pmp_data_buffer.sv`` without the reset of ``capture_valid`` (line 87, ``capture_valid <= 1'b0;`` taken out). No RTL changes. The figures below are from the working checkout at commits 8b2d72e (the testbench) and 5406126 (the mutant cases), with release 1.10's testbench taken from a3409ac for the runs before.

The fault and why no run saw it
===============================

``capture_valid`` registers ``mc_ret_valid`` at the east edge, and the tracker takes the captured answer a cycle later. Without its reset the flag keeps, through the whole core reset, the value that it took at the last clock edge before the synchronized reset, and the tracker sees that value in the first cycle after the reset. If memory answered in that last cycle, the tracker then finds an answer on a tag that holds no read, drops it and counts it: COUNT_ERRORS reads 1 after the reset, where ``doc/interface.rst`` (section Core reset) has every count cleared.

The synchronized reset takes effect two cycles after core_rst_n falls. Release 1.10's testbench stopped its memory's answers at core_rst_n's fall and sent its injected answer 8 cycles later, when the synchronized reset already held the flag, so the flag was always 0 when the reset began. Sign-off's bench and the mutant cases start every register at 0, so the first reset of a run shows nothing either.

The test
========

The core_reset run now also sends a memory answer (beat 0 on tag 3) in each of the two cycles after core_rst_n falls, before the synchronized reset takes effect. ``doc/interface.rst`` lets memory answer a read until the reset is released. The run already reads every count after the reset and at the end and compares each with the reference model, which clears its counts at the reset and ignores answers until the tables are ready.

Before and after
================

The mutant, applied to each release's tree (``tests/cases/mutants/capture_valid_reset_*.patch``), run with ``+test=core_reset`` in the simulator with registers starting at 0 (``scripts/mutant_cases.py``):

.. list-table::
   :header-rows: 1

   * - tree
     - release 1.10's testbench (a3409ac)
     - release 1.11's testbench (8b2d72e)
   * - release 1.0
     - not caught, BENCH PASS
     - cycle 1,011: "count register 028 reads 1, the model had 0 to 0 during the access"
   * - releases 1.1 and 1.2, the lower-power build
     - not caught, BENCH PASS
     - cycle 1,011: "COUNT_ERRORS reads 00000001 at 028, the model expects 00000000 to 00000000"
   * - the grade, ``+period_ns=1.0``
     - not caught, BENCH PASS
     - cycle 1,094, the same line

The derivative runs the lower-power build's description. Release 1.0's mutant also fails the core_reset run chained with ahb_reset_ready as sign-off's bench description has it, with a second failure of the same count at cycle 2,719 in the second round. The unpatched RTL passes in every tree.

With the new test:

- ``make mutant-cases``: 71 cases, all caught, the five new ones among them; each clean run ends with BENCH PASS.
- Sign-off's bench with coverage and mutants (``make function`` and its ``eco-``, ``metal-``, ``ghz-`` and ``lp-`` forms): bench 16 of 16 items for release 1.0 and 17 of 17 for the others. Every configured draw catches 28 of 30 mutants over all modules (93.3%) and 19 of 20 in control logic, with the same three survivors as release 1.10. Line and branch coverage are 99.69% and 99.59% on release 1.0's RTL and 99.70% and 99.60% on the others, as before.
- ``make idle-gates`` on release 1.0's RTL: 16 runs, PASS; core_reset leaves no gate open more than 2 cycles after the ports (3 allowed).

Sign-off's draws stick a signal at 0 or 1 or invert a condition; none of release 1.0's 50 drawn mutants is a reset taken out (``capture_valid`` stuck at 0 is drawn, number 109, and was caught before as well), so their catch rates do not show the new test.

Not run: seeds 2 to 4 of the mutant draws were not drawn again.
