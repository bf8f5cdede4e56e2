==========================================================================================
bench-10: the bridge's waits, a model that follows a landing write, the same traffic twice
==========================================================================================

Release 1.8 changes the testbench and the specification alone. It closes the weaknesses that release 1.5 to 1.7 listed and that a run can reach: no single AHB access followed the one before at once, no wait at the bridge lasted over one hclk cycle, no burst read an alias, the reference model could fail a correct design when a write that clears predict_enable lands, and the simulator and sign-off's bench drew different random traffic. All figures below come from commit 22050a3 unless a row says otherwise.

New runs
========

.. list-table::
   :header-rows: 1

   * - run
     - pass rule
     - waits counted (hclk cycles of data phase, OKAY accesses to the map)
   * - ahb_pipelined (after ahb_reset)
     - every response and count against the model; the accesses that follow at once take at least one cycle more than the quickest lone one, and on average at least 0.75 more
     - release 1.0: 60 that follow at once, 6 each; 23 lone, 5 each. Releases 1.1 to 1.7 at 1.25 ns and 1.0 ns: 101 and 38, the same lengths. Release 1.0 answers the aliases with ERROR, which raises no request, so fewer accesses follow an OKAY
   * - ahb_slow (own entry, +period_ns=10.0)
     - the measured core_clk period within 1% of 10 ns; every response and count; after each of three hresetn pulses the first access is served alone; the accesses that follow at once take at least two cycles more than the quickest lone one
     - release 1.0: 29 that follow at once, 18 each; 14 lone, 11 to 12 (11.07 on average). Releases 1.1 to 1.7: 47 and 24, 18 and 11.04
   * - landing_write (before cancels)
     - a CTRL write that clears predict_enable starts with 44 reads in flight (39 at 1.0 ns) and lands while requests come every cycle; with predict_enable set again the tracker must take exactly 64 reads, and STATUS must show 64 entries
     - not an AHB run

The waits match ``doc/interface.rst``, section Wait states and the core_clk range: at 1.25 ns and 1.0 ns the wait for the previous acknowledge adds one hclk cycle, and at 10 ns it adds seven. The lone accesses are those after an idle bus of ``3 + ceil(3 x period / 5 ns)`` hclk cycles.

In ahb_pipelined the accesses go over all 19 words from 0x000 to 0x048 (the registers, the unmapped 0x02C and the seven aliases) in rounds, reads and writes mixed: first with the block idle, where CTRL, both masks, COUNT_REQUESTS and COUNT_ERRORS are written and read back in the same pipeline, then under traffic, with the counts held to the model's bounds at the start and the end of each access. Bursts then read the aliases under traffic (INCR of seven beats over 0x030 to 0x048, and WRAP16 bursts that also cover the counts and the registers), and each beat's count is checked against the model with the bounds of that beat, so that each alias beat restarts its count for the next beat of the same burst.

ahb_slow cuts a write to SLICE_MASK with hresetn three times: at 0.3 and 0.6 core_clk cycles after the second core_clk edge that follows the request (the core's synchronizer has taken it, the acknowledge has not risen), and at once after the request rises, so that the request falls after the first synchronizer flop took it and the acknowledge comes as late as it can. hresetn is held 8 hclk cycles, its shortest, and the next access is on the bus while hreadyout is low, so that it is taken in the first cycle with hreadyout high. It is a read of SF_MASK after the first cut and a write of SF_MASK followed at once by its read-back after the others. The cut write took effect each time in this run.

Its bad input is the bench description's entry without ``+period_ns=10.0``, which sign-off's bench runs at 1.25 ns: ``make bench-checks`` runs it in the simulator and requires the failure "ahb_slow: core_clk runs at 1.250 ns, the run needs the bridge's floor of 10.000 ns". Sign-off's bench and the simulator both take the first of two ``+period_ns`` plusargs, so the entry's own period wins over the one that sign-off adds last.

Probes below the floor (the floor constant changed in a copy, seeds 1 to 7): the run passed at 12.5, 15, 20 and 25 ns. A trace at 25 ns showed the cut access's acknowledge ending the first access after the reset, as B1 in *pacarana_mp design review* describes, but the core side carried out the cut access after the new address phase had replaced the bridge's address, write flag and data, so it served the new access early and no register or response was wrong. The run therefore shows the bridge correct at the floor and does not show that a slower clock fails. The floor rests on the derivation in the specification.

The reference model
===================

The model took a suppressed prediction as proof of a full tracker whenever the tracker was the only reason left, and narrowed the tracker's size to the entries then in use. A request in the landing window of a write that clears predict_enable may see either value of the enable, so its suppression says nothing about the tracker. The model now draws the bound only where the enable cannot explain the suppression (``enable_off`` is false).

landing_write on release 1.0's RTL, before and after:

.. code-block:: text

   release 1.5's model line:
   landing_write: 44 reads in flight as the write started, 60 when its response ended
   BENCH FAIL cycle 405 test landing_write: read sent for txn 74 that must be suppressed (enable 1, line 0, tracker 60 of 60, credits 63)

   the new model:
   landing_write: 44 reads in flight as the write started, 60 when its response ended
   landing_write: STATUS 00004001 with 64 reads in flight
   BENCH PASS

At 1.0 ns the old line fails the same way (txn 77, 59 of 59). Both are rows of ``tests/cases/mutants.tsv`` (model_release15_landing_base and model_release15_landing_ghz), whose patches restore the old line, so CI shows it failing. landing_write comes first in its chain, because after cancels the model's lower bound is already 64 and the old line could no longer fire.

No record named the mutant that first showed the case. A probe of release 1.7's bench in the simulator ran the random run of every mutant case and of every unpatched tree on seeds 1 to 150. tracker_allocate_26 (the lower-power build and release 1.2) failed on seed 145 with "tracker behaves as if it held at least 64 and at most 63 entries", the model having narrowed the bound at a suppression during phase 3's CTRL write that clears the enable, and the failure went with the new line. The same probe showed that the correct RTL failed in this way too, on seeds 12, 77 and 127 (releases 1.0 and 1.1), 35, 71 and 72 (releases 1.2 and 1.4) and 90 and 137 (the grade), so the case was not a mutant's alone. tracker_allocate_26 is still killed by its own case (cancels, "no read for txn 510 ... no suppression applies (tracker 63 in use, credits 32)").

With the new bench, the random run passes seeds 1 to 200 on every unpatched tree in sign-off's simulator (1,000 runs). The probe found one bench fault on the way, "bench wrote the masks with requests in flight" on seed 112: a request on the port in the cycle that a drain ended was in neither the bench's queue nor the model, so the drain took the block for idle. The bench's idle test now counts a request on the port.

The same traffic in both simulators
===================================

Each agent that draws random values has its own generator, seeded from the run's seed and a stream number: the traffic, the test program, the lookup results, the memory, the request port between requests and the AHB master. Each statement draws one value, so no argument list or concatenation holds two draws. Every run prints a digest of the inputs as driven at the ports: the core_clk side folded at each rising edge of core_clk, the AHB side at each rising edge of hclk, printed every 1,024 cycles and at the end.

The random run, last digest line of each run, the simulator and sign-off's bench (Verilator) on the same seed:

.. list-table::
   :header-rows: 1

   * - tree
     - seed
     - simulator
     - sign-off's bench
   * - release 1.0 and 1.1
     - 1
     - DIGEST cycle 8844 inputs 35638326491e41a0 ahb 2210 ddfe5422ae0e3fd0
     - equal
   * - release 1.0 and 1.1
     - 2
     - DIGEST cycle 8747 inputs 624098ddcb012ac3 ahb 2177 cced649711fe8367
     - equal
   * - release 1.2 and the build
     - 1
     - DIGEST cycle 8792 inputs 13f7acdc3c4c860a ahb 2197 cef157f4af2d37db
     - equal
   * - release 1.2 and the build
     - 2
     - DIGEST cycle 8743 inputs c07428ebb7cc748f ahb 2176 a247cbe0e0772913
     - equal
   * - the grade
     - 1
     - DIGEST cycle 9060 inputs 24c3e6c27e084fe6 ahb 1811 b59ac8a67f9f57db
     - equal
   * - the grade
     - 2
     - DIGEST cycle 9001 inputs bbd2627f05090347 ahb 1792 bae525481b6ebdfc
     - equal

Every intermediate line was equal as well. ``make bench-checks`` repeats the comparison against each sign-off run's own log, and refuses seed 2 against seed 1. Before the change, release 1.7's bench with the same digest added differed from the first line after reset (cycle 1,024: ``4f2b693e6e688e83`` in the simulator).

The workload's traffic changed with the generators, since its requests, lookups and memory data came from one stream before. Its figures stayed within sign-off's 2% and were recorded again with ``signoff run CONFIG --only lock,bench,power --record`` for each configuration:

.. list-table::
   :header-rows: 1

   * - configuration
     - power_mw before
     - power_mw after
     - idle window before (ns)
     - idle window after (ns)
   * - pacarana_mp
     - 76.3083
     - 76.3285
     - 5,588.8 to 6,088.8
     - 5,587.5 to 6,087.5
   * - pacarana_mp_eco
     - 76.3913
     - 76.4115
     - 5,588.8 to 6,088.8
     - 5,587.5 to 6,087.5
   * - pacarana_mp_metal
     - 76.3956
     - 76.4158
     - 5,588.8 to 6,088.8
     - 5,587.5 to 6,087.5
   * - pacarana_mp_1ghz
     - 94.464
     - 94.4911
     - 4,471 to 4,871
     - 4,470 to 4,870
   * - pacarana_mp_lp
     - 71.6924
     - 71.7132
     - 5,588.8 to 6,088.8
     - 5,587.5 to 6,087.5
   * - pacarana_mp_tall
     - 71.1551
     - 71.1759
     - 5,588.8 to 6,088.8
     - 5,587.5 to 6,087.5

The full-load window, the read throughput (25.6 GB/s and 24.85 GB/s at 128 cycles, 32 and 31.06 GB/s in the grade, 25.09 GB/s at 160 cycles) and the latencies did not move.

Runs and time
=============

Sign-off's bench takes twelve entries at most. The chains are named in each bench description and listed in *pacarana_mp design plan*, section Reference model and testbench: release 1.0 has eleven entries, the others twelve. The watchdog counts 160,000 core_clk cycles (200,000 ns at 1.25 ns, 1.6 ms at 10 ns).

Mutants and coverage
====================

Sign-off's mutant draws ran with the new testbench in all six configurations: the configured draw in signoff-13, and seeds 2, 3 and 4 with ``signoff run CONFIG --only lock,design,bench,coverage,mutants --seed N`` in the working checkout at commit 22050a3, five at a time at three threads each. The survivor tables were generated with ``make mutant-tables`` from those folders. Every draw passes the bars of 26 of 30 and 14 of 20.

.. list-table:: Mutants caught, all and control (release 1.5's after figures in brackets)
   :header-rows: 1

   * - configuration
     - configured
     - seed 2
     - seed 3
     - seed 4
   * - release 1.0
     - 28 / 19 (28 / 19)
     - 27 / 19 (27 / 19)
     - 26 / 20 (26 / 20)
     - 28 / 18 (28 / 18)
   * - releases 1.1, 1.2 and 1.3
     - 28 / 19 (28 / 19)
     - 27 / 19 (27 / 19)
     - 27 / 20 (27 / 19)
     - 28 / 18 (28 / 18)
   * - the lower-power build (1.7) and the derivative (1.6)
     - 28 / 19 (28 / 19)
     - 27 / 19 (27 / 19)
     - 27 / 19 (27 / 19)
     - 28 / 18 (28 / 18)

Every survivor but one is a mutant that bench-09 answered: a clock gate held open, refused by the idle clock-gate check, or a change without effect at the ports (A1, A2, A3, A5 and A6 of bench-08 and bench-09). The tables below give each survivor with its answer, from ``runs/bench-10.answers.tsv``. The new one is in the build's RTL alone and came with the new traffic of seed 3:

A7, sf_take stuck at 1 where slot 7 of the order queue loads its snoop-filter clean flag (seed 3, the build and the derivative)
   Slot 7's flag then loads whenever the snoop-filter pointer is at slot 7, valid result or not. The pointer is at slot 7 only while slot 7's request waits for its result, or while slot 7 is empty and next in line. In both cases the slot's true result, when it comes, is taken at the edge at which the pointer moves on, and it writes the flag in the same edge. The flag is read at retirement alone, which needs that result, and a slot's request cannot retire before the pointer has passed it. The pointer reaches slot 7 again only after 32 later results, which needs slot 7 to have retired and been taken by a new request. The values written in the waiting cycles are therefore always overwritten before they are read. Probe: the mutant on a copy of the build's RTL passed the random run on seeds 1 to 100 and the workload, landing_write with cancels, index_spacing with data_first, idle_gaps with lookup_sweep, buffer_full with train_hold, errors and core_reset in sign-off's simulator. The flag is a load-enable flop, not under a clock gate, so the idle clock-gate check has nothing to refuse.

Line and branch coverage equal release 1.5's in every configuration: 99.69% and 99.59% for release 1.0, 99.69% and 99.60% for release 1.1, and 99.70% and 99.60% for the others, in the configured draw and in each seed's run.

``make mutant-cases`` runs 66 cases in CI and in ``make signoff``: the 64 of release 1.5, and two that restore release 1.5's model line (model_release15_landing_base and _ghz). All are caught, each run passes on the clean copy, and tracker_allocate_26 is among them.

Survivors
---------

.. include:: bench-10-survivors.inc

What was not run
================

- A core reset at the slow clock. The core reset's window at 100 MHz, 8 hclk cycles, is derived and the bench's bound follows it, but no run resets the core domain at 10 ns.
- A core_clk below the floor that makes the bridge fail: the probes at 12.5 to 25 ns passed (above).
- The digests of runs other than the random run are printed but not compared between the simulators.
- The draws of seeds 2, 3 and 4 ran beside signoff-13 and beside each other; their verdicts do not depend on the load.
