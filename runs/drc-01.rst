=====================================================
drc-01: more draws of the DRC deck on two new layouts
=====================================================

Sign-off's drc runs the flow's KLayout deck on a draw of the die's windows of 10 um, 44 of 220 on both layouts here, most of them the densest. Two layouts are new since release 1.5: the derivative for a turned slot (release 1.6, tall-01's run 6, rebuilt byte for byte) and the lower-power build's second layout (release 1.7, lp-02's run 1). Each was judged by drc alone with ``--seed 1`` to ``--seed 4``, each draw in its own folder, beside the configured draw of its sign-off. The derivative's configured draw was run by drc alone too, and the build's is that of its ``--record`` sign-off. ``make tall-drc-draws`` and ``make lp-drc-draws`` repeat them. The runs used four cores each (the configured draw of the derivative eight) in the working checkout on top of commit 071eb2e with the release 1.7 changes.

``scripts/drc_windows.py`` reads each draw's window GDS files, places each window by the middle of its drawn layers, and counts the windows that no earlier draw had judged. It stops with an error on a folder without windows, which it did on an empty one.

.. list-table:: Draws on the derivative (pacarana_mp_tall)
   :header-rows: 1

   * - draw
     - verdict
     - windows judged
     - new windows
     - windows judged in all
     - markers in stock rules, not judged
     - time
   * - configured
     - PASS, 0 violations
     - 44 of 220
     - 44
     - 44
     - 30,147
     - 237 s
   * - seed 1
     - PASS, 0 violations
     - 44 of 220
     - 32
     - 76
     - 29,777
     - 469 s
   * - seed 2
     - PASS, 0 violations
     - 44 of 220
     - 28
     - 104
     - 31,004
     - 488 s
   * - seed 3
     - PASS, 0 violations
     - 44 of 220
     - 16
     - 120
     - 30,462
     - 446 s
   * - seed 4
     - PASS, 0 violations
     - 44 of 220
     - 13
     - 133
     - 31,255
     - 490 s

.. list-table:: Draws on the lower-power build (pacarana_mp_lp)
   :header-rows: 1

   * - draw
     - verdict
     - windows judged
     - new windows
     - windows judged in all
     - markers in stock rules, not judged
     - time
   * - configured (sign-off with ``--record``)
     - PASS, 0 violations
     - 44 of 220
     - 44
     - 44
     - 29,967
     - 696 s
   * - seed 1
     - PASS, 0 violations
     - 44 of 220
     - 27
     - 71
     - 29,444
     - 434 s
   * - seed 2
     - PASS, 0 violations
     - 44 of 220
     - 28
     - 99
     - 29,555
     - 426 s
   * - seed 3
     - PASS, 0 violations
     - 44 of 220
     - 15
     - 114
     - 28,828
     - 400 s
   * - seed 4
     - PASS, 0 violations
     - 44 of 220
     - 15
     - 129
     - 28,264
     - 403 s

Every draw also found every wire, via and pin of the database in the GDS and no cell different between the two. The five draws judged 133 of the derivative's 220 windows and 129 of the build's, so 87 and 91 windows were never judged by the deck. The draws favour dense windows, so each new seed added fewer new ones. The windows of the other four layouts were not drawn again. The markers in the stock rules are those that the stock blocks also break, which sign-off counts and does not judge.
