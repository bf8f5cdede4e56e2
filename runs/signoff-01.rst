===================================================
signoff-01: make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit 22a36f8 with an empty build folder, at eight threads, in 27 min 42 s. It rebuilt the netlist, the layout and the GDS, ran the whole sign-off in both modes, and then the project's own checks and their bad inputs.

- Sign-off: SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and faults not applicable. The record check compared the run's figures with runs/signoff.csv, which route-03 wrote, and all 24 lay within 2%.
- Own checks: all eight passed, and each refused its bad input.
- The rebuilt layout gave the same figures as route-03: 49,721 cells, 52.7% utilization, setup +108.8 ps, hold +11.1 ps at FF, insertion 341.4 ps at SS, skew 27.0 ps, trunk spread 13.7 ps, idle power 6.6%, SLVT 1.1% and IR drop 0.69%. The layout is therefore taken as rebuilt exactly from the committed files.

The DRC deck ran on a sample of 48 of the die's 240 windows, as in route-03.
