=================================================================
signoff-14: make signoff of release 1.9, stopped at the ECO's slew
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1cf5523 at ``/work/close14``, beside the lock folder, with empty build and home folders, at eight threads, from 14:17 UTC. CI ran beside it for its first 23 minutes. The run was stopped by hand at 15:29 (4,296 s), during release 1.2's sign-off, once the ECO's sign-off had failed.

The layouts of releases 1.0 and 1.1 equalled route-07's run 2 byte for byte (final DEF sha256 d8d07eaf... and 1cad1fec...), so the working checkout's figures hold for them.

Verdicts::

    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL pacarana_mp_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Release 1.0's record check was not compared, since ``--record`` writes the figures. Its setup slack at SS was +122.1 ps in func and +3,404 ps in shift, its hold +37.6 ps at SS and +9.0 ps at FF, with power_mw 76.05 and a drop of 0.72%.

The ECO's failure::

    FAIL  electrical   11 of 13 items passed, 281 s
            fail slew/func/SS: 75 pins over; worst hold9712/A 0.3846 ns (at most 0.32), eco_cell_1305/A1 0.3846 ns (at most 0.32)
            fail slew/shift/SS: 75 pins over; worst hold9712/A 0.3846 ns (at most 0.32), eco_cell_1305/A1 0.3846 ns (at most 0.32)

Its slack, frozen table, goals (no start cell moved, release 1.0's outline) and every other check passed. Release 1.2's sign-off, on this ECO, failed its electrical check too before the run was stopped. The sign-offs of the grade, the build and the derivative and the own checks after them were not reached in this run.

Cause
=====

The pins over the limit lie on two nets that new cells of the ECO drive, both inside the register block's crowded corner near the die's west edge: ``eco_net_1186`` from an AND3x1 (``eco_cell_1170``) to 30 loads, slew 0.385 ns, and ``eco_net_310`` from an INVx1 (``eco_cell_306``) to 25 loads, slew 0.328 ns. The ECO's first session repairs the design on the placement estimate, and the routed session only repaired setup and hold. The routes of the new layout are longer than the estimate, and the two drivers were left too small. Release 1.1's ECO on the earlier layout of release 1.0 had passed the same check (signoff-04).

Fix
===

The ECO's routed stage (``flow/eco_fill.tcl``) now repairs slew and load on the extracted routes before setup and hold, with a margin of 5%, on the nets that new cells drive. The nets that start cells drive are held, so no start net or cell changes. On the working checkout it found 5 slew violations, resized 4 cells and put 3 buffers into 3 nets, and the routed hold repair then added 6 buffers. signoff-15 gives the figures of the ECO and of release 1.2 on it.
