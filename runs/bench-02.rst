==========================================
bench-02: better tests for the survivors
==========================================

Three survivors of bench-01 were worked through from the RTL to the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - the beat-1 condition of beat1_next stuck at 1 for line 5
     - caught by buffer_full. A line's beat 1 was marked as arrived in the cycle after its beat 0, and a stale beat 1 then left the buffer before memory sent it. The earlier rounds sent first beats back to back and did not show it. A third round now fills all 32 lines with first beats three cycles apart and holds back each line's second beat by more than 200 cycles, and the reference model refuses a beat that is forwarded before memory sent it.
   * - bit 1 of u_data_buffer.pointer stuck at 0
     - survives. The pointer only chooses which of several ready lines goes first, and the specification leaves that order free (round robin over the buffer lines) and bounds the latency only with the data port otherwise idle. A test that bounds the wait of a ready line would test an implementation choice.
   * - ``answer_cancelled`` stuck at 0 in the tracker's take_beat1
     - survives, with no effect at the ports. A cancelled answer is accepted only while no first beat has been taken for its read, and the only effect of take_beat1 that the cancel path does not already have is a buffer write, which needs a line that is only held together with a first beat. Cancelled answers now carry a random beat flag and data, which the specification says are ignored, and all runs still pass with the mutant applied as a patch.

Each new part was seen to fail on the mutant applied as a patch to a copy of the RTL (on lines 0, 14 and 31, and with seeds 2 to 6), and the clean design passed all runs. The sign-off run of lock, design, bench, coverage and mutants then passed.

.. list-table::
   :header-rows: 1

   * - check
     - bench-01
     - bench-02
   * - mutants over all modules
     - 26 of 30
     - 27 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.2%
     - 99.2% (636 of 641)
   * - branch coverage
     - 98.4%
     - 98.4% (239 of 243)

The draw passes with one mutant to spare. Two of the four survivors change only power, and the margin therefore grows only if the draw changes.
