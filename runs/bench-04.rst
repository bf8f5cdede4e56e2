===============================================
bench-04: release 1.1 testbench for the counts
===============================================

Release 1.1's reference model and testbench are ``eco/bench.patch`` on the frozen 1.0 files, and ``make eco-source`` applies them, with the RTL change, to a copy in ``build/eco/src``. The model holds each count as the value last written or restarted plus the events since, stopped at 2^32 - 1, and the existing checks of the counts read that value.

Two runs were added. count_saturation writes each of the seven counts to just below 2^32 - 1 over AHB, takes it across by traffic, reads it, writes it again (0xFFFF_FFFF and 0x7FFF_FFF0 among the values) and counts on. COUNT_ERRORS is taken across by four errors on one edge (a stray result on each lookup stream, an answer to an idle tag and a 64th command credit). count_aliases samples every alias for about 4,000 cycles at 0.97 requests a cycle, with plain reads and alias writes among the samples and bursts of four errors while COUNT_ERRORS is sampled. Each running sum of the samples is checked against the events that the testbench counts at the ports, and the final sums must be equal. Sign-off allows twelve runs, so lookup_sweep now runs after idle_gaps on the same reset (``+test=idle_gaps +then=lookup_sweep``). Both set the threshold to 0, use small index pools and end idle, and every check of both still runs.

``make eco-bench-unpatched`` runs the two new runs on the patched RTL, where both pass, and on the frozen 1.0 RTL, where both must fail on a check::

   count_saturation on 1.0: COUNT_ERRORS reads 00000002 at 028, the model expects ffffffff
   count_aliases on 1.0: AHB read of 030 got an ERROR response

``make eco-bench-unpatched-bad`` gives the rule the patched RTL in place of the frozen one and passes only when the rule then fails. Both rules run in ``make ci``.

Sign-off of the patched copy (``signoff run signoff/pacarana_mp_eco.toml``, the whole run of eco-01, run 5):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (bench-03)
     - release 1.1
   * - bench runs
     - 11 of 11, 16 items
     - 12 of 12, 17 items, 1.4 s of simulation
   * - line coverage
     - 99.2% (636 of 641)
     - 99.2% (649 of 654)
   * - branch coverage
     - 98.4% (239 of 243)
     - 98.4% (248 of 252)
   * - mutants over all modules
     - 27 of 30
     - 27 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20

The four survivors are release 1.0's (bench-03): the request gate's enable stuck at 1 (``pmp_predict.sv``), a clock gate's test enable stuck at 1, ``u_data_buffer.pointer[1]`` stuck at 0, and ``answer_cancelled`` stuck at 0 in the tracker. No mutant of the draw fell in the new logic, so the draws of seeds 2, 3 and 4 were run as well. Every mutant that they drew in the saturation, the restart or the alias decode was caught. Seed 3 falls below the bar (25 of 30) on survivors in release 1.0's data buffer, clock gates, command output and tracker, and seed 2 leaves a bridge mutant (``htrans == SEQ`` inverted) because no run drives a SEQ transfer. These were not answered, since they lie outside the change.

Limits
======

COUNT_WASTED never takes two events on one edge in this RTL. Retirement is held in any cycle in which the tracker sends a no-data response, and each retirement counts one kind of wasted read, so a probe over several runs found no such edge. The count is therefore taken across the top by single events only, and the specification makes no claim of two. COUNT_ERRORS takes at most four events on one edge in the runs, because an error from a request without a credit cannot be made to fall on the edge of the stray results. For COUNT_USEFUL and COUNT_WASTED each sample is checked only against bounds (a read counts as useful when its line can be sent, before its last beat), and only the final sums are exact.
