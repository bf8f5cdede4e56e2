=======================================
route-06: hold margin on the routed ECO
=======================================

route-05's hold slack at FF was +8.0 ps, on the scan input of a tracker entry fed from the data buffer's capture register, with the routed database's hold ECO set to mend only what fell under 2 ps. A flat timing of the die can find a block's internal hold a few ps worse than the block alone, so commit bba8478 sets that margin to 10 ps. The ECO stage alone ran again (55 s): it found 10 endpoints under the margin and put in 11 hold buffers, and the router left no marker.

.. list-table::
   :header-rows: 1

   * - item
     - route-05
     - route-06
   * - hold at FF, both modes
     - +8.0 ps
     - +9.8 ps
   * - hold at SS, both modes
     - +33.0 ps
     - +33.0 ps
   * - setup at SS, func
     - +143.8 ps
     - +143.8 ps
   * - cells, taps and fill left out
     - 49,260
     - 49,270

These are the slack, sdc, constrained and exceptions checks of sign-off (``--only``, 19 min 27 s). The own clock check gave the same tree as route-05 (insertion 317.0 ps at SS), and the clock slew at the sinks was 62.9 ps at SS, 46.5 ps at TT and 38.9 ps at FF.

The same run also tried a change to the shift constraints. In shift mode the timer infers a clock gating check on the term of each clock multiplexer that joins scan_clk with core_clk (or hclk), which the shift constraints give an input delay, and the closing path report shows it at -4.8 ns of hold. With test_mode at 1 the multiplexer passes scan_clk whatever the other input does, so the check has no function. Leaving core_clk and hclk without an input delay in shift was refused by sign-off::

    FAIL  constrained  18 of 19 items passed, 1164 s
            fail input_delay/shift: 2 inputs have no set_input_delay: core_clk, hclk

The constraints were left as they were. Sign-off's hold check in shift finds its worst slack at a register (+9.8 ps at FF), and the closing path report lists the checks at the multiplexers apart from those at registers.
