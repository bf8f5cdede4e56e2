===================================================================
equiv-02: the routed netlists against the build's synthesized one
===================================================================

The derivative for a turned slot (release 1.6) and the lower-power build laid out again (release 1.7) both start from the build's synthesized netlist (``build/lp/synth``). Their layouts swap every flop for its scan twin under the same instance name, stitch 16 chains with one lockup latch, buffer scan_en to every scan enable, and resize and buffer the logic. Each routed netlist must still equal the synthesized netlist register by register. The golden is the synthesized netlist and the candidate is the hand-off netlist, which the first hand-off session writes from ``6_final.odb`` without tap, fill and decap cells. All runs used four threads in the working checkout on top of commit 071eb2e.

Cause
=====

tall-01 ran equiv-01's netlist-to-netlist route on the derivative's placed and routed netlists. It ended NOT-EQUIVALENT with 533 registers without a partner, and the record took the clock gates' test enables on scan_en for the cause. The route was run again on the routed netlist in the same way and ended NOT-EQUIVALENT (exit 1) after 113.2 s. The 16 points that differ are the bits of scan_out. The synthesized netlist declares scan_out and leaves it undriven, while the layout drives each bit from the last flop of its chain. The 533 registers are the 244 clock gates on each side that stand for enables in every run of this job (equiv-01), the 44 spare flops and the lockup latch.

Two trials on the same netlist, with scan_out taken off both sides, found what else holds the route. With the scan_en tree and the latch as laid out, the run ended INCONCLUSIVE (exit 2) after 90.8 s, because the scan input of ``u_tracker.entry[3].present.address_q[36]`` rests on the latch, which has no partner. With the latch taken out and its scan input tied to 0, and the tree still as laid out, the run ended EQUIVALENT in 2.4 s. The checker therefore carries scan_en = 0 through the layout's buffer and inverter tree and takes the gates for enables. The tree was not the cause. On the placed netlist, the scan enables tied to 0 with the latch left in also ended INCONCLUSIVE (exit 2, 148.7 s).

The route
=========

``make tall-equivalence-layout`` and ``make lp-equivalence-layout`` write a copy of each side with ``scripts/layout_netlist_copy.py`` and run equiv-01's job on the copies: registers paired by name, from any state, clock gates standing for enables, scan_en held at 0 and no search for glitches on clocks and resets. The layout keeps every register's instance name, so no register map is needed.

The golden's copy only loses scan_out. In the layout netlist's copy, scan_out also becomes a wire, and the script follows scan_en from its port through buffers and inverters. It ties each scan enable pin that it reaches to 0 and removes the tree. The tree is mostly inverter pairs that the layout's repair built, so a trace through buffers alone would reach only 89 of the 9,494 scan enables before the first inverter. An inverter is therefore followed, and its polarity counted. The script stops with an error where the tree reaches any pin other than a scan enable, reaches a scan enable through an odd number of inverters, meets itself or drives a port. It then removes the lockup latch, ties the scan input that it drove to 0, and removes the two buffers that drove the latch alone (its leaf clock buffer and its data buffer). It stops with an error where a latch drives anything but the scan input of a flop whose enable it tied. The copy of the derivative's routed netlist printed:

.. code-block:: text

   physical cells removed 0
   scan enable pins tied to 0: 9494 (36 ICGx2_ASAP7_75t_SL, 229 ICGx5_ASAP7_75t_SL, 5 ICGx8DC_ASAP7_75t_SL, 9157 SDFHx1_ASAP7_75t_R, 16 SDFHx2_ASAP7_75t_R, 1 SDFHx3_ASAP7_75t_L, 50 SDFHx3_ASAP7_75t_R)
   scan enable tree removed: 150 buffers, 318 inverters
   lockup latches removed 1, scan inputs tied to 0 1, their unloaded drivers removed 2
   scan enable pins not reached from scan_en: 44
   outputs made wires: scan_out

The 44 scan enables that scan_en does not reach are those of the spare flops, which the layout ties low. The comparison then printed (the checker's own lines are kept with the tool notes):

.. code-block:: text

   verdict EQUIVALENT (exit 0), mode strict
   registers and clock gates paired 9250, unpaired 244 in the golden and 288 in the candidate
   clock gates standing for enables 244 in the golden and 244 in the candidate
   compare points 21561 of 21561 compared
   wall 2.0 s, cpu 7.2 s, peak 456 MB

The 9,250 pairs are the 9,224 flops and 26 clock gates. The candidate's 288 unpaired registers are its 244 gates that stand for enables and the 44 spare flops, whose clock pins are tied low. The compare points are the 415 outputs left without scan_out, the 1,888 SRAM pins and 19,258 inputs of the paired flops and gates.

.. list-table::
   :header-rows: 1

   * - figure
     - equiv-01's route, as in tall-01
     - scan_out off
     - scan_out off, latch out
     - the route
   * - scan enable tree
     - as laid out
     - as laid out
     - as laid out
     - pins tied to 0, tree removed
   * - lockup latch
     - kept
     - kept
     - removed
     - removed
   * - without a partner
     - 533
     - 533
     - 532
     - 532
   * - compare points decided
     - 21,577, 16 differ
     - 0
     - 21,561 of 21,561
     - 21,561 of 21,561
   * - verdict
     - NOT-EQUIVALENT (exit 1)
     - INCONCLUSIVE (exit 2)
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - checker's wall time
     - 113.2 s
     - 90.8 s
     - 2.4 s
     - 2.0 s

All four columns are the derivative's routed netlist. The whole rule took 8.7 s, of which the two copies took 5.6 s. The netlist that the flow writes from the same database (``6_final.v``) gave the same counts and verdict, and the placed netlist also ended EQUIVALENT (2.4 s, with 4,130 tap cells, 144 buffers and 324 inverters removed).

The lower-power build
=====================

``make lp-equivalence-layout`` ran on the hand-off netlist of lp-02's run 1, the build's layout of release 1.7 (sha256 d0b1cede1b64db30305d5602911424610dd8cffffa3569b2255b95994d3c6d64). The copy tied the same 9,494 scan enables, removed 175 buffers, 335 inverters, the lockup latch and one buffer that drove it alone, and left the scan enables of 40 spare flops. The run ended EQUIVALENT (exit 0) with 9,250 pairs, 244 and 284 unpaired, 21,561 of 21,561 compare points, in 2.1 s of the checker and 8.8 s in all.

Bad input
=========

``make tall-equivalence-layout-bad`` writes a copy of the hand-off netlist with ``tests/cases/changed_register.py``, in which the first scan flop, ``u_ahb_bridge.access_address[10]``, takes the D input of ``u_ahb_bridge.access_address[11]``, and runs the same route on it. The checker proved the copy different (NOT-EQUIVALENT, exit 1, 2.5 s) at one compare point, the data of ``access_address[10]``, and named that flop as the suspect. ``make lp-equivalence-layout-bad`` gave the same on the build's netlist (exit 1, 2.2 s). The rules pass only on exit 1, so a setup fault or an open proof cannot stand for a refusal. The copy's own refusals were each seen once on a copy of the derivative's placed netlist changed by hand: a scan enable moved onto an inverted net of the tree, scan_en wired to a NAND input, the latch's output moved from a scan input to a D input, and a line that does not parse. Each stopped the copy with an error.

Result
======

The derivative's routed netlist is proved equal to the build's synthesized netlist register by register from any state, and so is the build's routed netlist as it stood. The proof holds scan_en at 0 and leaves scan_out, the lockup latch and the spare flops out, so shift is not compared here. The scan shift simulation through every chain judges shift on its own. The ties rest on the copy's reading of the tree, which knows cells by name (``BUF`` and ``HB`` as buffers, ``INV`` and ``CKINV`` as inverters) and not by their library functions. The trial with the tree as laid out shows that the checker reaches the same verdict without them. Clock gates are compared as enables, and glitches on clocks and resets, the gates' latch timing and the clock crossings are left to the timing and crossing checks of the sign-off. The 13 SRAMs are compared at their pins. ``make signoff`` runs the four rules after the sign-offs. They are not in CI, which builds no routed layout.
