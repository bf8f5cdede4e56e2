=============================================
route-02: clock trunk, SRAM pin access, holds
=============================================

A series of layouts from commit f28f266 to commit 2e2b5fa brought the first routed layout to timing closure in both modes. A whole layout from the netlist to GDS takes about four and a half minutes at eight threads, and two runs from the same inputs gave the same buffer counts, overflow and markers. The detailed notes, with the tools' messages, are in ``tools/logs/layout-runs.txt``.

Decisions
=========

.. list-table::
   :header-rows: 1

   * - problem
     - cause
     - fix and result
   * - global route over capacity by 36 tracks on M4 and M6
     - the SRAM pin edges and the strip between the two counter rows, where M4 is cut by the macros and M6 by the cluster's straps, and each such gcell still had free tracks
     - lower layer adjustments only moved the overflow and hurt detailed routing, and the stock adjustment stays with 32 edges remaining (open)
   * - detailed routing left 1,514 markers
     - on M4 at the counter macros' pin edges, where vias dropped from M5 onto the 24 nm pins met the macros' supply strips 48 nm inside the edge
     - an M5 obstruction over each macro's pin column, so that the pins are entered on M4 from the side, which left 6 markers, all at a 10 nm gap between the middle counter banks
   * - a double-width trunk was drawn tapered
     - the technology allows only the least width or five times it on M5 to M7
     - double spacing at the least width
   * - 17 ports met logic with no buffer
     - the clock ports and scan_in
     - each input port that meets logic gets a buffer
   * - hold in shift mode at scan_in (-78.5 ps), hrdata (-18.1 ps) and the resets (-52 ps)
     - the layout's constraints released hold on these ports, while sign-off's shift mode times them
     - the layout's constraints time them for hold, and the functional constraints no longer release the resets
   * - hclk's 87 clock pins with a 241 ps slew
     - after the hclk port got its buffer, the trunk script stopped at the buffer and built no hclk tree
     - the tree is built below u_hclk_mux
   * - insertion at SS up to 382 ps
     - the trunk takes about 190 ps to the gates (port buffer, mux, three LVT stages), and the leaves were padded to the slowest leaf rather than to the latest sink
     - ICGx2 LVT gates, a leaf slew of 78 ps, and padding to the latest sink arrival, for 347.8 ps
   * - one routed hold miss, u_order_queue.sf_result_q[7]/SI, -18.8 ps
     - a scan input under core_clk, after routing
     - a scripted hold ECO on the routed database, before the fill cells, which added one buffer and left the routing clean

Results of the last layout (commit 2e2b5fa)
===========================================

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, func
     - +97.4 ps at sign-off (+89.9 ps in the flow), TNS 0
   * - hold
     - +40.3 ps at SS, +12.1 ps at FF, both modes
   * - cells, taps and fill left out
     - 50,244 (RVT 98.4%, LVT 0.5%, SLVT 1.0%), 7,809 of them repair buffers
   * - utilization
     - 55.5% on the core of place-01
   * - global route
     - 32 gcell edges over the adjusted capacity, all with free tracks
   * - router markers
     - 6, at the 10 nm gap between the middle counter banks

.. list-table:: core_clk, without the 5% derate
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - max insertion (ps)
     - skew (ps)
     - trunk spread at the gates (ps)
   * - SS
     - 332.2
     - 347.8
     - 26.9
     - 13.8
   * - TT
     - 250.6
     - 262.3
     - 19.8
     - 10.7
   * - FF
     - 205.1
     - 214.3
     - 16.1
     - 9.5

The sign-off checks of slack, clocks and electrical passed on this layout (clock slew 55.1 ps at TT against 60), and so did sdc, constrained and exceptions in both modes. Routing, DRC and the rest of the whole run were not run on it.

The insertion delay clears 350 ps by 2 ps at SS. Trials of the tree's clustering size, buffer distance and cluster diameter, and an SLVT mux, gates and port buffers, each left it within 2 ps of this figure. A shorter trunk is the remaining way to gain margin. The leaf slew cannot be eased further because of the clock slew limit at TT.

The growth from the netlist with scan flops to the routed cells was 1.137 (6,429 to 7,308 um2). The next layout takes 1.14 in the core's derivation for 53% utilization, and a 1.08 um gap between the middle counter banks.
