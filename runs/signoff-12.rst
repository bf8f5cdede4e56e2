===========================================================
signoff-12: make signoff of release 1.7, six configurations
===========================================================

``make signoff`` (without ``--record``) ran in a fresh clone of commit bbc511b at ``/work/close12``, beside the lock folder, with empty build and home folders, at eight threads, in 1 h 16 min 49 s (18:56 to 20:13 UTC, exit 0 after 4,609 s) with nothing else on the machine. It rebuilt release 1.0 from its frozen sources, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, the 1 GHz grade from synthesis, the lower-power build from synthesis with its release 1.7 settings, and the derivative for a turned slot from the build's synthesized netlist, each to GDS with its views and tables, and ran the six sign-offs. Each record check compared its figures with runs/signoff.csv, whose rows for the build lp-02 wrote. The run took about half of signoff-11's time on a machine with the same tool versions, whose layout tool finishes a layout in about two minutes.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       24 of 24 items passed (the grade: 25 of 25)

Every configuration's record check passed. ``make signoff`` ended with status 0, so every rule after the sign-offs passed: the own checks on the layouts of releases 1.1 to 1.3, of the derivative and of the build's second layout, each refusing its bad inputs (107 lines of ``as it must`` in the log), the build's abstract equal to release 1.4's (``lef_compare: 7314 statements equal, 905 pins``) with a moved pin refused, the floorplan checks with their bad inputs, the idle clock-gate checks, the mutant cases, the build's equivalence with release 1.2 through the netlists with its bad input, and equiv-02's route::

    lp-equivalence-layout     verdict EQUIVALENT (exit 0), 9250 paired, 21561 of 21561 compare points, 1.6 s
    tall-equivalence-layout   verdict EQUIVALENT (exit 0), 9250 paired, 21561 of 21561 compare points, 1.5 s
    both -bad twins           the layout netlist was proved different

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
   * - release 1.6, turned slot
     - +127.6
     - +10.9
     - 71.16
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.7, lower power
     - +103.1
     - +13.3
     - 71.69
     - 99.70%, 99.60%
     - 28 and 19

Layouts rebuilt the same
========================

The final DEFs of releases 1.0 to 1.3 and of the derivative equal signoff-11's sha256 list byte for byte. The build's final DEF is new, and equals lp-02's run 1 in the working checkout::

    50bc620136b0941b1571cf724a918322eeec4e78448291d6ad31447fbbfd58ca  release 1.0     build/flow/results/asap7/pacarana_mp/base/6_final.def
    f265cd439045752e620c07b3efb7989ab5111daad4fadf9a7583430eead9c23f  release 1.1     build/flow/results/asap7/pacarana_mp/eco/6_final.def
    80a54ce6386733ecf5f21f6f9a04f572f82ba7d2f8369cf596b83630d64c9af1  release 1.2     build/flow/results/asap7/pacarana_mp/metal/6_final.def
    95f7350d5563852bd9805ad47d249584daea979f184bd2294b29d50cbb08c3f8  release 1.3     build/ghz/flow/results/asap7/pacarana_mp/base/6_final.def
    946496a62fe46f3de5e140c6c2e0d07fa5df01c74cfc419e846fae11d851cd98  release 1.6     build/tall/flow/results/asap7/pacarana_mp/base/6_final.def
    557e94b1b43d1ac3948ac8d5e1775b9150cb224a61d92cbc9ca19240005ca33e  release 1.7     build/lp/flow/results/asap7/pacarana_mp/base/6_final.def

Release 1.4's layout (sha256 2029bc96..., signoff-11) is no longer built by ``make signoff``. It was rebuilt byte for byte from a clean clone of fc9dd02 in this session (lp-02).

The lower-power build
=====================

The build's figures equal lp-02's run 1: setup +103.1 ps in func and +4,567 ps in shift at SS, hold +51.0 ps at SS and +13.3 ps at FF in both modes, power_mw 71.69 against 73.0, a die of 20,651 um2 against 21,000, 41,733 placed cells, and the clock report's 323.0 ps of insertion at SS (339.2 ps with the late derate), 35.0 ps of skew and 21.5 ps between the regional gates. The workload's figures are release 1.4's.

Not checked
===========

The DRC deck ran on 44 of the 220 windows of the build and of the derivative, as sign-off draws them (drc-01 records four more draws on each). The SRAM views are typical only.

The project's own items in signoff/pending, the read throughput at 128 cycles port to port and the grade's throughput at 160 ns, are not checks of the sign-off command. They stay open, and the design is therefore not signed off in full.
