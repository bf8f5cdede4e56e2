===================================================
bench-03: coverage in CI, and the idle clock gates
===================================================

``make function``, the sign-off run in ``make ci``, now runs coverage beside the testbench and the mutants (lock, design, bench, coverage and mutants). Both versions of the target were run with four cores (``-j 4``) into separate folders, on the frozen RTL of commit 0a1af77. The machine was shared with layout runs at a load of about 17 on 15 cores. Coverage took 128 s, but most of it overlaps the mutants, and the target grew by 34 s.

.. list-table::
   :header-rows: 1

   * - ``make function``
     - checks
     - wall time
     - verdict
   * - before
     - lock, design, bench, mutants
     - 5 min 26 s
     - SIGNOFF PARTIAL, 4 passed
   * - after
     - lock, design, bench, coverage, mutants
     - 6 min 0 s
     - SIGNOFF PARTIAL, 5 passed

::

   PASS  bench        16 of 16 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 357 s
   SIGNOFF PARTIAL pacarana_mp (not signed off): 5 passed; not run: gatesim, size, ...

Two of the four survivors of bench-02 change only power. Survivor 1 holds the enable of u_gate_req at 1. Survivor 2 is a gate beside an SRAM and not a regional gate. The mutated netlist of the sign-off run ties pin SE of u_counter_tables.u_table_p_bank3.u_read_gate.u_icg to 1, and the read clock of that bank then runs through its test enable. With no requests and no reads in flight all regional gates must be closed (*pacarana_mp design plan*, section Clock structure), and a gate beside an SRAM opens only for its macro's read or write. The new check in the testbench therefore covers all 37 gates that are not free-running. A gate counts as open when its enable or its test enable is 1, as in the ICG cell.

The check judges each cycle in which the core is out of reset with its tables ready, all accepted requests have retired and got their responses, all reads have their answers, and no port has been active for three cycles. Port activity is any valid or credit, and an AHB access while hreadyout or hresetn is low, because the core side serves the access only while hreadyout is low. The three cycles come from the RTL. A stray lookup result or answer, or a command credit beyond 63, passes three registers (the capture at the port, the error flag and the count increment) before the increment opens u_gate_cfg, and no other trail is as long. The tracker's release after the last answer of a read, the cmd gate held for a cancel that the answer made needless, and the count of a request sent without a credit keep a gate open two cycles after the port. The capture of an answer and the count after a response keep one open for one cycle. The rest close by the port event that ends their work, the credit of the last retirement or the last data beat. In the eleven runs a gate was seen open at most three cycles after port activity in the errors run and at most two in the others. With two cycles allowed, the errors run fails on u_gate_cfg.

The check names gates by their RTL instances. Sign-off's bench may not reach inside the design, and it is run on the synthesized and routed netlists too, where the gates are flattened cells such as ``\u_gate_req.u_icg``. The check is therefore compiled only when GATE_CHECK is defined, and it was run in the simulator on the RTL, with all eleven runs on the clean design and on each survivor applied as a patch to a copy of the RTL. Without GATE_CHECK the bench that sign-off runs is unchanged (bench/inside: 0 places), and so is the draw. All 51 mutants have the same verdicts before and after, and the same four survive.

.. list-table::
   :header-rows: 1

   * - check
     - bench-02
     - bench-03, sign-off
     - bench-03, with the gate check
   * - mutants over all modules
     - 27 of 30
     - 27 of 30
     - 29 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.2% (636 of 641)
     - 99.2% (636 of 641)
     - not measured
   * - branch coverage
     - 98.4% (239 of 243)
     - 98.4% (239 of 243)
     - not measured

The last column counts survivors 1 and 2 as caught, because each fails all runs with the check. The other 27 mutants of the draw fail without it. These are the first lines of the workload run with each survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - failing line
     - runs failing
   * - survivor 1, ``s1_valid | s2_valid | s3_valid`` stuck at 1 in u_predict's gate enable
     - ``BENCH FAIL cycle 214 test workload: clock gate u_gate_req is open in an idle cycle, 4 cycles after the last port activity (enable 1, test enable 0)``
     - 11 of 11
   * - survivor 2, SE of u_counter_tables.u_table_p_bank3.u_read_gate stuck at 1
     - ``BENCH FAIL cycle 214 test workload: clock gate u_counter_tables.u_table_p_bank3.u_read_gate is open in an idle cycle, 4 cycles after the last port activity (enable 0, test enable 1)``
     - 11 of 11

Each run with the check prints how many idle cycles it judged (483 in the workload run, 1,947 in idle_gaps, 77 in data_first, at least 77 in each run) and fails if it judged none. Without GATE_CHECK both survivors pass all eleven runs, as in sign-off. The clean design passed all eleven runs with the check. Without it, the lock, design and bench checks that ``make bench`` runs passed in a separate folder (SIGNOFF PARTIAL, 3 passed, and BENCH PASS in each run).

The check was also built in Verilator, the simulator that sign-off uses. There it passed the workload, random, idle_gaps and errors runs on the clean design, and failed the workload and errors runs on each survivor with the same lines. The other runs were not repeated in Verilator.

CI runs the check through ``make idle-gates``, which runs the eleven tests on the RTL with GATE_CHECK defined and fails on any failed run or on a run that judged no idle cycle. It took 6 to 8 s at a load of about 3. ``make idle-gates-bad``, also in CI, applies each survivor to a copy of the RTL from its patch in tests/cases and shows the check refusing the workload run, in about 3 s.

Sign-off's mutant count does not include the check, and survivors 1 and 2 still count as survivors there. The check does not run on the netlists. Survivors 3 and 101 stand, for the reasons given in bench-02.
