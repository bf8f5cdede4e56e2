==========================================================
bench-06: read throughput of the 1 GHz grade at 160 cycles
==========================================================

The workload run measures read throughput twice. In its first window the memory answers so that each tracker entry is held 128 cycles (an occupancy of 128 cycles, figure read_gbps). In its second window the memory returns the last beat 128 cycles after the read command, so an entry is held 128 cycles plus the block's own cycles between the last beat and the tag's next use (figure read_gbps_at_128). Until this release the memory of the second window answered in a fixed 128 cycles. At 1 GHz that is 128 ns, faster than the DRAM round trip of up to 160 ns that the grade must carry, so the grade's figure at 160 ns was derived and not simulated (signoff/pending, read_gbps_1ghz_at_160ns).

Change
======

The plusarg ``+memory_cycles=N`` now sets the command to last beat latency of the second window (128 when it is not given), and the run prints ``FIGURE read_gbps_at_N``. The default leaves every figure of the run as it was. The grade's bench (``ghz/design.json``) adds the run ``+test=workload +memory_cycles=160 +period_ns=1.0``. Sign-off allows twelve runs, so data_first now follows index_spacing on one reset in the grade's bench (``+test=index_spacing +then=data_first``). Sign-off takes the other figures of the bench from the first workload run, as before, and the new figure from the second (bench_read_gbps_at_160). The figure was added to ``runs/signoff.csv``, because the record check fails on a figure that is not on record.

Figures
=======

Run in the simulator on commit c11b9d6, and by sign-off's bench (``signoff run signoff/pacarana_mp_1ghz.toml --only lock,design,bench,record``, twelve runs, 17 items passed, record 11 of 11):

.. list-table::
   :header-rows: 1

   * - grade, memory
     - command to last beat
     - mean tag reuse
     - read throughput
   * - 1 GHz, second window at the default
     - 128 cycles (128 ns)
     - 132.0 cycles
     - 31.06 GB/s
   * - 1 GHz, ``+memory_cycles=160``
     - 160 cycles (160 ns)
     - 164.0 cycles
     - 25.09 GB/s
   * - 800 MHz, second window at the default
     - 128 cycles (160 ns)
     - 132.0 cycles
     - 24.85 GB/s

At 160 cycles each of the 64 entries is used again every 164 cycles, so the tracker carries 64 x 64 B / 164 ns = 24.98 GB/s by Little's law, and the window measured 25.09 GB/s, within the spread of a 1,500-cycle window. The derived figure of the plan (about 25.1 GB/s, with an entry held about 163 cycles) agrees. The grade therefore carries about 25.1 GB/s at a DRAM round trip of 160 ns, against the 25.6 GB/s of the statement of work, and the pending row read_gbps_1ghz_at_160ns now gives the simulated figure. It stays open: the tag is 6 bits, so 64 entries are the most the grade can hold, and 25.6 GB/s at 160 ns would need 66 entries.

At 800 MHz the workload's figures are unchanged: 25.6 GB/s at an occupancy of 128 cycles and 24.85 GB/s at 128 cycles port to port, in every 800 MHz configuration. The release's later runs (bench-07) do not change the workload run, and the closing run (signoff-10) gives its figures again.

Not run here: the gate-level simulation of the new run and the grade's power with it. Both run in the closing sign-off. Sign-off's power check takes its window from the first workload run's figures, which are the same in both runs of the grade.
