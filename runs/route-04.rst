====================================================
route-04: the frozen outline and an SLVT clock trunk
====================================================

route-03 passed sign-off with an insertion delay of 341.4 ps at SS, 8.6 ps under the specification's 350 ps and 358.4 ps with the 5% late derate. Its path to the latest sink (a counter SRAM's clock pin) was, stage by stage:

.. list-table:: route-03, SS, without the derate
   :header-rows: 1

   * - stage
     - ps
     - plan (ps)
   * - port buffer, BUFx4 LVT
     - 26.6
     - not budgeted
   * - clock multiplexer, OA222x2 LVT
     - 45.9
     - 45
   * - trunk: root BUFx16f, branch BUFx24, tap BUFx12f, all LVT, with their wires
     - 127.3
     - 90
   * - clock gate, ICGx2 LVT
     - 20.6
     - 55
   * - padding and leaf level to the SRAM clock pin
     - 122.2
     - 92 (leaf tree)
   * - total
     - 342.6
     - 282

The padding only holds a branch to the latest arrival, which the tracker's three-level leaf trees set (115.6 ps against 92). The port buffer, which sign-off requires on every switching input, was left out of the plan, and the trunk's cells alone took 98 ps. With the clock slew at TT at 54.2 ps, there was little room to shorten the leaf trees by driving them harder.

Commit 7159f32 made the trunk, the core clock multiplexer, the port buffer and the gates SLVT, the flavour of the leaf buffers, and sized the core to the outline fixed at RTL freeze (191.484 x 106.380 um, die 195.804 x 110.700 um, 21,676 um2 against the goal of 21,700). The tree builder's leaf slew aim went from 78 to 70 ps at SS, for 10% of margin on the clock slew at TT.

The trunk arrivals at the gates fell by 32 ps, as expected, but the own clock check gave only 331.1 ps at SS (347.7 ps with the derate) and a skew of 33.0 ps. Two causes were found in the tree stage's arrival report and the routed tree:

- u_gate_free_east clocks 315 free-running flops, 274 of them in the data buffer's return path, which spread from x = 26 to 190 um along the south band. The gate stood at the mean of its flops, x = 168 um, and its leaf tree reached the far flops through 115 um of wire behind a BUFx4 root. Its leaf latency of 157 ps set the padding target for every other gate.
- The padding's first pass counted 14 ps a buffer, where a BUFx2 SLVT with its wire takes about 15.5 ps, so the SRAM chains overshot the target by up to 16 ps (u_tracker.u_payload's read gate reached 355.8 ps against 339.5 at the tree stage).

The layout ran from the floorplan to GDS in 3 min 42 s at eight threads, with no router marker. No sign-off run was made on it.
