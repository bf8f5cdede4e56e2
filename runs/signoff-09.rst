====================================================================
signoff-09: make signoff of release 1.4, with five configurations
====================================================================

``make signoff`` (without ``--record``) ran in a fresh clone of commit 26575ad at ``/work/close09``, beside the lock folder, with empty build and home folders, at eight threads, in 2 h 17 min 56 s (22:10 to 00:28 UTC). It rebuilt release 1.0 from its frozen sources, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, and the 1 GHz grade and the lower-power build from synthesis, each to GDS with its views and tables, and ran the five sign-offs one after the other. Each record check compared its figures with those in runs/signoff.csv: the lower-power build's rows, which lp-01's run 13 wrote in the working checkout, and the others', unchanged since signoff-07. release-05 and a clean clone running ``.ci/run`` ran beside it for its first 40 minutes.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

    each: PASS  record       24 of 24 items passed

``make signoff`` ended with status 0 (``exit 0 after 8276 s``). The own checks passed on the layouts of releases 1.1, 1.2, 1.3 and 1.4 and refused each of their bad inputs: the four-state run (270 gates watched in the build), the scan shift through all 16 chains (at most 577 flops, 40 spare flops counted apart in the build), the clock report, utilization and aspect, SLVT, idle power and figures. The idle clock-gate check passed over 14 runs on each of releases 1.2 to 1.4 (4,799 idle cycles in the build, with the 224 write-strobe gates checked beside the testbench's own list) and refused its bad inputs, the build's capture gate open at idle among them. The views of every layout were read back and compared with the block's own timing, release 1.2's abstract equalled release 1.1's in all 7,314 statements, and the floorplan checks of the grade and the build refused a flipped macro and two swapped pins.

The build's figures equal lp-01's run 13: setup +142.6 ps in func at SS (closing paths: +138.9 ps on a count increment, from sign-off's parasitics), hold +12.4 ps at FF in both modes, power_mw 71.42, die 20,651 um2, latest clock sink 334.1 ps at SS and 350.8 ps with the derate (the project's clock report). The figures of releases 1.0 to 1.3 equal signoff-07's, so the shared scripts that release 1.4 changed (the trunk, gate placement, padding, clock report, pin places and scan stitch) left their layouts as they were.

The project's own items in signoff/pending, the read throughput at 128 cycles port to port, the grade's items, the build's latest clock sink with the derate and its equivalence with release 1.2's RTL, are not checks of the sign-off command. They stay open, and the design is therefore not signed off in full.
