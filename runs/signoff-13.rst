============================================================
signoff-13: make signoff of release 1.8, six configurations
============================================================

``make signoff`` (without ``--record``) ran in a fresh clone of commit 22050a3 at ``/work/close13``, beside the lock folder, with empty build and home folders, at eight threads, in 1 h 12 min 41 s (01:03:06 to 02:15:47 UTC, 4,361 s). The mutant draws of seeds 2, 3 and 4 (bench-10) ran beside it for its first 45 minutes, so the time is not a clean figure. It rebuilt the six layouts from the sources, ran the six sign-offs with the testbench of release 1.8 and the figures that bench-10 recorded, and ran the project's own checks after them.

Sign-off verdicts::

    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pacarana_mp_tall: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pacarana_mp_lp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       24 of 24 items passed (the grade: 25 of 25)

``make signoff`` ended with status 2. The five idle clock-gate rules of releases 1.1 to 1.7 failed, each with the same lines::

    idle_gates: test ahb_pipelined of the testbench is not run
    idle_gates: test ahb_slow of the testbench is not run
    idle_gates: test landing_write of the testbench is not run
    FAIL idle_gates

The check requires every run that the testbench holds, and its lists of runs had not been given the three new ones. No gate was found open. The lists were mended in 226f5a0 (``tools/checks.mk``, with ``+period_ns=10.0`` for the slow run) and 48d8833 (the Makefile's list for releases 1.1 to 1.7). In the same clone, checked out at 48d8833 and with signoff-13's build, ``make idle-gates``, ``eco-``, ``metal-``, ``ghz-``, ``lp-`` and ``tall-idle-gates`` then passed in 51 s, each with 14 to 17 runs and no gate open later than three cycles after the ports (ahb_slow: 69 idle cycles in 21 windows, a gate open up to 2 cycles after the ports). This repeats what signoff-07 did for two rules of make plumbing. No other rule failed: the own checks on the layouts of releases 1.1 to 1.3, 1.6 and 1.7 with their bad inputs (118 lines of ``as it must``), the abstract comparisons, the floorplan checks, the mutant cases (66 of 66 caught, the bad input refused), the build's equivalence with release 1.2 through the netlists with its bad input, equiv-02's route for the build and the derivative with their bad inputs, and the bench checks of all six configurations::

    slow run passed (+test=ahb_slow +period_ns=10.0 +period_ns=1.25)
    slow run refused its description without the period, as it must
    Poppy and sign-off's bench drove the same inputs (+test=random +seed=1 +period_ns=1.25)
    seed 2 drove other inputs than sign-off's seed 1, as it must

The final DEFs of all six configurations equal signoff-12's sha256 list byte for byte::

    50bc620136b0941b1571cf724a918322eeec4e78448291d6ad31447fbbfd58ca  release 1.0     build/flow/results/asap7/pacarana_mp/base/6_final.def
    f265cd439045752e620c07b3efb7989ab5111daad4fadf9a7583430eead9c23f  release 1.1     build/flow/results/asap7/pacarana_mp/eco/6_final.def
    80a54ce6386733ecf5f21f6f9a04f572f82ba7d2f8369cf596b83630d64c9af1  release 1.2     build/flow/results/asap7/pacarana_mp/metal/6_final.def
    95f7350d5563852bd9805ad47d249584daea979f184bd2294b29d50cbb08c3f8  release 1.3     build/ghz/flow/results/asap7/pacarana_mp/base/6_final.def
    946496a62fe46f3de5e140c6c2e0d07fa5df01c74cfc419e846fae11d851cd98  release 1.6     build/tall/flow/results/asap7/pacarana_mp/base/6_final.def
    557e94b1b43d1ac3948ac8d5e1775b9150cb224a61d92cbc9ca19240005ca33e  release 1.7     build/lp/flow/results/asap7/pacarana_mp/base/6_final.def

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
     - 76.33
     - 99.69%, 99.59%
     - 28 and 19
   * - release 1.1
     - +138.6
     - +10.0
     - 76.41
     - 99.69%, 99.60%
     - 28 and 19
   * - release 1.2
     - +114.0
     - +10.0
     - 76.42
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.3
     - +30.4
     - +10.3
     - 94.49
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.7 (the build)
     - +103.1
     - +13.3
     - 71.71
     - 99.70%, 99.60%
     - 28 and 19
   * - release 1.6 (the derivative)
     - +127.6
     - +10.9
     - 71.18
     - 99.70%, 99.60%
     - 28 and 19

The layout figures equal signoff-12's. power_mw is 0.02 mW above signoff-12's in each configuration, as bench-10 recorded. The gate-level runs of sign-off passed in every configuration with the three new runs on the synthesized and final netlists.

Not run here: CI, which ran on its own from a clean clone of 48d8833 (README), and the draws of seeds 2, 3 and 4, which ran in the working checkout (bench-10).
