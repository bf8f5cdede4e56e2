===========================================================
route-07: the six layouts of release 1.9, pins and metal patch
===========================================================

Release 1.9 mends the bridge and the tracker in the RTL that every configuration shares, so every layout was made again from synthesis in the working checkout, at eight threads a layout: release 1.0, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, the 1 GHz grade, the lower-power build and the derivative. Three layouts ran side by side. The flow settings of releases 1.0 to 1.7 were used unchanged in run 1.

Run 1
=====

Five layouts reached GDS. Whole-block sign-off runs of the slack, crossing, equivalence and layout checks on the ECO, the grade and the build passed slack (36 of 36 items each) and crossings with the new gate from hresetn to hreadyout. Their routing checks were killed by the kernel (exit -9) when four sign-off runs and the layouts shared the machine's 47 GB, and were not repeated on run 1.

Two faults stopped the run from being taken:

- Release 1.0's pins moved. The committed pin table of the hand-off views (``doc/integration_pins.inc``) differed from the new one on the west and east edges, for example rsp_data_requester where rsp_data_last had been, and ``flow/pin_places.tsv``, written from release 1.2's abstract, differed from its committed copy from its first row. Release 1.0's floorplan places its pins with the pin placer inside a region for each interface (``flow/pins.tcl``), and the placer orders them by the placement, which the new netlist changed. A mend release must not move the pins that chip integration has placed against, and the grade and the build already take theirs from ``flow/pin_places.tsv``.
- The metal-only change of release 1.2 stopped at its first step with "no load of the new register gates a signal". In the new synthesis CTRL.train_hold's flop drives an inverter, and the gates behind it, where release 1.2's netlist had it drive a gate directly. The search only looked at the flop's own loads.

Fixes
=====

- Release 1.0's layout places every pin from ``flow/pin_places.tsv`` (``POST_MACRO_PLACE_TCL`` and ``PIN_PLACES`` in ``flow/config.mk``), the script that the grade and the build use, and release 1.0's floorplan check holds the order (``--pin-order``, by default in ``tools/flow.mk``). ``flow/pins.tcl`` stays in the tree, unused, and placed the pins of releases 1.0 to 1.8.
- ``scripts/metal_patch.py`` passes the search for the gates that the new register drives through any load whose output is a function of the register alone, an inverter or a buffer.

Run 2
=====

With both fixes the six layouts reached GDS. Release 1.0's hand-off pin table, the tables written from releases 1.1 and 1.2, and ``flow/pin_places.tsv`` equal their committed copies, so every configuration keeps its released pins, and the build's abstract still equals release 1.4's statement by statement (``make lp-lef-compare``: 7,314 statements, 905 pins). The ECO took the cones of 258 changed registers as in release 1.1, and the frozen table lists 962 removed cells. The metal-only change took 57 spare cells (16 INVx2, 15 NAND2x1, 10 BUFx2, 9 BUFx4f, 3 OAI22x1, 2 NOR2x1, 1 AOI21x1 and the spare flop for train_hold on u_gate_cfg's leaf and scan chain 4), and its patched netlist equals release 1.2's netlist by 49,152 simulated vectors on 11,590 ends and by the solver on 299.

The flow's own final reports, at SS with the flow's parasitics, gave worst setup slack of +117.4 ps (release 1.0), +73.8 ps (1.1), +67.7 ps (1.2), +16.0 ps (the grade), +80.1 ps (the build) and +121.3 ps (the derivative), with no router DRC. These are the flow's figures; signoff-14 gives sign-off's. A whole sign-off of the grade with ``--record`` on run 2 passed 28 checks, with setup +35.1 ps and hold +13.0 ps, and failed only the rebuilt check, because its committed tables had not yet been written from run 2. The tables were then written again from run 2 under the name signoff-14, the run meant to rebuild these layouts from a clean clone. signoff-14 found the ECO's slew over the limit, and after the ECO's fix the tables were written again under signoff-15.
