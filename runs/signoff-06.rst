=====================================================================
signoff-06: make signoff of release 1.2 again, on a new machine
=====================================================================

The machine that ran signoff-05 was replaced before the record of release 1.2's sign-off run with the release bars was kept, so that run was made again. ``make signoff`` (without ``--record``) ran in a fresh clone of commit 269a9f4, which adds only signoff-05's records and recorded figures to bffa3a5, beside the lock folder, with an empty build folder, at eight threads, on the new machine, in 1 h 46 min (10:39 to 12:25 UTC). It rebuilt releases 1.0, 1.1 and 1.2 and judged each, and ran the project's own checks as in signoff-05. Each sign-off run's record check compared its figures with those that signoff-05 wrote to runs/signoff.csv. A clean clone of the same commit ran ``.ci/run`` beside it (see below).

Sign-off verdicts::

    pacarana_mp (release 1.0)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp: 30 passed; not applicable: frozen, antenna, levels, faults

    pacarana_mp_eco (release 1.1)
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 608 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_eco: 31 passed; not applicable: antenna, levels, faults

    pacarana_mp_metal (release 1.2)
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  frozen       8 of 8 items passed, 539 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  equiv        6 of 6 items passed, 673 s
    PASS  rtl          6 of 6 items passed, 872 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pacarana_mp_metal: 31 passed; not applicable: antenna, levels, faults

``make signoff`` ended with status 0. The figures of the three sign-off reports equal signoff-05's: release 1.2's setup slack +114.0 ps in func at SS, hold +10.0 ps at FF, 0 cells added, removed, resized or moved, 53.7% utilization, 410,578 um of wire and 76.4 mW. On release 1.2's layout the scan shift passed with chain 5 at 578 flops and 39 spare flops counted apart, the idle clock-gate check passed over 14 runs (4,799 idle cycles), the delivered constraints matched the project's own within 0.01 ps at each mode and corner, and the abstract equalled release 1.1's in all 7,314 statements. Each check refused its bad inputs. The clock tables and the spare table rebuilt equal to the committed files (rebuilt checks), so they still name signoff-05, the run that made them.

Continuous integration
======================

A first clean clone of 269a9f4 ran ``.ci/run`` beside this run and failed after 320 s: in release 1.1's function run, sign-off's mutants check stopped with ``error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=errors.sh: Text file busy``. The command had written the bench's script and could not start it, before any mutant ran; lock, design, bench and coverage had passed. A second clean clone of the same commit then ran ``.ci/run`` green in 1,275 s (21 min 15 s). The error lies in the sign-off command's start of a bench and was seen once; nothing in the project changed between the two runs, and the check is not retried by the project.
