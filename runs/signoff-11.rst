===========================================================
signoff-11: make signoff of release 1.6, six configurations
===========================================================

``make signoff`` (without ``--record``) ran in a fresh clone of commit d498aec at ``/work/close11``, beside the lock folder, with empty build and home folders, at eight threads, in 2 h 25 min 56 s (12:52 to 15:18 UTC, ``exit 0 after 8756 s``). It rebuilt release 1.0 from its frozen sources, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, the 1 GHz grade and the lower-power build from synthesis, and the derivative for a turned slot from the build's synthesized netlist, each to GDS with its views and tables, and ran the six sign-offs. Each record check compared its figures with runs/signoff.csv, whose rows for the derivative tall-01 wrote (commit 99b3ed8). Beside it ran the derivative's build and sign-off with the release bars in the working checkout (release-06), and, at the lowest priority and stopped for the first hour, a clean clone of 883e981 that built the five earlier layouts for the comparison below. The machine was loaded above its 15 cores for most of the run.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       24 of 24 items passed (the grade: 25 of 25)

Every configuration's record check passed. ``make signoff`` ended with status 0, so every rule after the sign-offs passed: the own checks on the layouts of releases 1.1 to 1.4 and of the derivative, each refusing its bad inputs (84 lines of ``refused its bad input, as it must`` in the log), the derivative's floorplan check with its five bad inputs, the idle clock-gate check with its nine power-only bad inputs, the mutant cases, and the build's equivalence with release 1.2 through the netlists (EQUIVALENT) with its bad input proved different.

.. list-table:: Figures of the six sign-offs (SS with 5% OCV for setup; hold the worst of SS, TT and FF in both modes)
   :header-rows: 1

   * - configuration
     - setup in func (ps)
     - hold (ps)
     - power_mw
     - lines and branches covered
     - mutants, all and control
   * - release 1.0
     - +143.8
     - +9.8
     - 76.31
     - 99.69%, 99.59%
     - 28 and 19
   * - release 1.1
     - +138.6
     - +10.0
     - 76.39
     - 99.69%, 99.60%
     - 28 and 19
   * - release 1.2
     - +114.0
     - +10.0
     - 76.40
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.3, 1 GHz
     - +30.4
     - +10.3
     - 94.46
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.4, lower power
     - +142.5
     - +12.4
     - 71.42
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.6, turned slot
     - +127.6
     - +10.9
     - 71.16
     - 99.70%, 99.60%
     - 28 and 19

Layouts rebuilt the same
========================

signoff-10's build folder was lost when its machine was replaced, so the five earlier layouts were built again from a clean clone of 883e981 (release 1.5's commit) at ``/work/ref15`` in this session (``make synth flow-final eco-final metal-final``, ``make ghz-place ghz-final``, ``make lp-place lp-final``), and compared with this run's. The final DEF of each of the five is equal byte for byte, so signoff-10's layouts, which were equal to signoff-09's, are rebuilt. The derivative's final DEF equals the one that release-06 judged, built in the working checkout. The GDS files have the same sizes and differ only in the date fields of their library and structure headers (``BGNLIB``, ``BGNSTR``; 864 to 1,470 bytes a file), which a record-by-record comparison showed; no other record differs. The sha256 of each final DEF, so that a later run can be compared without a kept build folder::

    50bc620136b0941b1571cf724a918322eeec4e78448291d6ad31447fbbfd58ca  release 1.0     build/flow/results/asap7/pacarana_mp/base/6_final.def
    f265cd439045752e620c07b3efb7989ab5111daad4fadf9a7583430eead9c23f  release 1.1     build/flow/results/asap7/pacarana_mp/eco/6_final.def
    80a54ce6386733ecf5f21f6f9a04f572f82ba7d2f8369cf596b83630d64c9af1  release 1.2     build/flow/results/asap7/pacarana_mp/metal/6_final.def
    95f7350d5563852bd9805ad47d249584daea979f184bd2294b29d50cbb08c3f8  release 1.3     build/ghz/flow/results/asap7/pacarana_mp/base/6_final.def
    2029bc962b194310adae6b8d9451c6022b7cd5c564b4433aacf2f431c16dcaee  release 1.4     build/lp/flow/results/asap7/pacarana_mp/base/6_final.def
    946496a62fe46f3de5e140c6c2e0d07fa5df01c74cfc419e846fae11d851cd98  release 1.6     build/tall/flow/results/asap7/pacarana_mp/base/6_final.def

The derivative
==============

The derivative's figures equal tall-01's run 6: setup +127.6 ps in func and +4,480 ps in shift at SS, hold +43.7 ps at SS, +11.8 ps at FF in func and +10.9 ps at FF in shift, power_mw 71.16 against 73.0, a die of 20,645 um2 against 21,000, 40,765 placed cells of which 1,281 (3.1%) are SLVT, and the clock report's 298.1 ps of insertion at SS (313.0 ps with the late derate), 36.8 ps of skew and 12.2 ps between the regional gates. The workload's figures are the build's: one request a cycle, 25.6 GB/s at an occupancy of 128 cycles, 24.85 GB/s at 128 cycles port to port, 6 and 5 cycles of latency.

Not checked
===========

The DRC deck ran on 44 of the derivative's 220 windows, as sign-off draws them. The SRAM views are typical only. The netlist-to-netlist route of equiv-01 between the derivative's layout netlist and the build's synthesized netlist did not end EQUIVALENT (tall-01) and is not part of this run.

The project's own items in signoff/pending, the read throughput at 128 cycles port to port, the grade's throughput at 160 ns and the build's latest clock sink with the derate, are not checks of the sign-off command. They stay open, and the design is therefore not signed off in full.
