==========================================
bench-01: testbench, mutants and coverage
==========================================

The testbench of commit b04b90d ran on the RTL through the sign-off's lock, design and bench checks, and then through its coverage and mutant checks. All eleven runs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - requests a cycle, workload run
     - 1.0
     - at least 1.0
   * - read throughput, workload run (occupancy of 128 cycles)
     - 25.6 GB/s
     - at least 25.6 GB/s
   * - read throughput at 128 cycles port to port
     - 24.85 GB/s
     - 25.6 GB/s, listed as open
   * - request in to read command out
     - 6 cycles
     - at most 7
   * - return data in to data out
     - 5 cycles
     - at most 6
   * - full-load window
     - 2,900 to 5,400 ns
     -
   * - idle window
     - 5,588.8 to 6,088.8 ns
     -

The first run of this bench failed in core_reset, where the STATUS read in the first cycle after ready got an ERROR response. The AHB side sees the core domain's state through a two-flop synchronizer on hclk. The specification therefore allows ERROR on an access that starts up to three hclk cycles after the tables are ready, and software polls STATUS. The bench now polls STATUS after a core reset, fails any ERROR on an access that starts later, and prints how many ERROR responses came first (one in each of the two resets).

Coverage passed its bars of 90% of lines and branches. The mutants passed their bars with five survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
   * - ``s1_valid | s2_valid | s3_valid`` stuck at 1 in u_predict's gate enable
     - the request gate stays open, which changes power only
   * - test enable of u_table_p_bank3's read gate stuck at 1
     - that gate stays open, which changes power only
   * - bit 1 of u_data_buffer.pointer stuck at 0
     - the order in which buffer lines are taken
   * - the beat-1 condition of beat1_next stuck at 1 for line 5
     - a line marked as holding beat 1 when beat 0 is written
   * - ``answer_cancelled`` stuck at 0 in the tracker's take_beat1
     - a cancelled answer with the beat flag set taken as data

The two gate mutants cannot be seen at the ports, and the idle power check measures what they change. Run bench-02 answers the other three.

The protocol models passed in the same session (``make model``): the message model at one and two tracker entries, the pipeline model, and each of the five cut-down variants failed on its named property, as it must.
