=====================================================
equiv-01: the lower-power build against release 1.2
=====================================================

Release 1.4 is release 1.2's RTL with ``lp/rtl.patch`` on top. The tracker's addresses and line numbers and the order queue's txn, requester, indexes, issued bit and tag load through 224 write-strobe gates (``pmp_clock_gate``, test enable on scan_en) in place of load enables, and each region's other flops sit below an always-enabled gate. Ports and registers are those of release 1.2, and the build must behave as release 1.2 cycle for cycle. The build's netlist was already proved against the build's own RTL (lp-01). This record covers the step between the two RTLs. All runs were made at four threads on the commits named in the runs table.

First attempt
=============

``make lp-equivalence-release12`` gives the equivalence checker the build's synthesized netlist as the candidate and a reference written from release 1.2's RTL as the golden, with the build's synthesis stages as hints, registers free to pair by behaviour, and every clock gate standing for the load enable that it replaced. It was run again in the working checkout of ac0172f and ended as in lp-01, INCONCLUSIVE (exit 2) after 580 s, with 4,657 registers without a partner and no compare point decided. The rule first needed a mend, because it checked the source sums of release 1.0's synthesis folder, which a fresh checkout lacks. It now checks those of the build's synthesis.

In release 1.2's RTL the order queue keeps its per-slot fields in unpacked arrays (``entry_txn[slot]`` and ten more), which the reference holds as one word register per slot with no bit names, and the build moves them into generate blocks under new names (``field[slot].txn_q``, ``state[slot].ready_q``). No name pairs these registers, and the hints lead from the build's RTL and not from release 1.2's, so the checker had to find the relation by behaviour, and found none. A trial by hand with the build's netlist under release 1.2's register names and release 1.2's stages as hints, against the same reference, used up the search's share of its 1,200 s budget at 956 s, still with 15,692 registers of the reference unknown. Names alone therefore do not carry a proof against that reference.

Second attempt
==============

Both syntheses keep every register under its RTL name and with the same polarity, and release 1.2's synthesis already maps the arrays to one named flop a bit (``u_order_queue.entry_txn[3][5]``). ``make lp-equivalence-release12-flops`` therefore compares the two netlists. It first proves release 1.2's netlist against release 1.2's RTL and the build's netlist against the build's RTL (``metal-equivalence``, ``lp-equivalence``). It then pairs every register of release 1.2's netlist with the build's register of the same RTL name, taken from the register records of the two syntheses, or, for the eleven fields that the build renamed, of the name that ``lp/register_names.tsv`` gives. All 9,224 registers pair, 6,920 by the same name and 2,304 through the table. The checker then compares the two netlists register by register from any state, with the clock gates standing for enables and scan_en held at 0, and does not look for glitches on clocks and resets.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - trial under release 1.2's names
     - second attempt
   * - golden
     - release 1.2's RTL
     - release 1.2's RTL
     - release 1.2's netlist
   * - candidate
     - the build's netlist
     - the build's netlist, renamed
     - the build's netlist
   * - hints
     - the build's stages
     - release 1.2's stages
     - none
   * - registers
     - free
     - free
     - paired, 9,224 flops and 26 clock gates
   * - without a partner
     - 4,657 registers
     - 229 clock gates
     - only the gates that stand for enables
   * - clock gates standing for enables
     - \-
     - \-
     - 15 in release 1.2, 244 in the build
   * - compare points decided
     - 0
     - 0
     - 20,890 of 20,890
   * - verdict
     - INCONCLUSIVE (exit 2)
     - INCONCLUSIVE (exit 2)
     - EQUIVALENT (exit 0)
   * - checker's wall time
     - 580 s
     - 960 s
     - 7.5 s

The compare points are the 431 outputs, the 1,888 SRAM pins and 18,571 inputs of the paired flops and gates. The 244 gates of the build are its 224 write-strobe gates, its 5 always-enabled gates and the 15 regional gates that both designs share, which release 1.2 opens too. The two proofs against RTL took 16.6 s and 12.8 s, and the whole rule took 1 min 7 s from a clean clone of a391e0e, both syntheses included. The netlists were the same byte for byte as those of the working checkout. The rule printed (the checker's own lines are kept with the tool notes):

.. code-block:: text

   registers 9224, paired by the same name 6920, through the table 2304, instances renamed 5568
   verdict EQUIVALENT (exit 0), mode strict
   registers and clock gates paired 9250, unpaired 15 in the golden and 244 in the candidate
   clock gates standing for enables 15 in the golden and 244 in the candidate
   compare points 20890 of 20890 compared
   wall 7.5 s, cpu 25.2 s, peak 620 MB

Bad input
=========

``make lp-equivalence-release12-flops-bad`` synthesizes a copy of the build with ``tests/cases/equivalence_tag_strobe.patch``, in which each order-queue slot's issued bit and tag load on the index strobe (``oq_write_valid``) in place of their own (``oq_ready_valid``), and runs the same comparison. The checker proved the copy different (NOT-EQUIVALENT, exit 1, 6.5 s) at 224 compare points, the issued bit and six tag bits of each of the 32 slots, and named ``u_order_queue.field[13].u_tag_gate`` first among the suspects. The rule passes only on exit 1, so a setup fault or an open proof cannot stand for a refusal.

Result
======

The build's netlist is proved equal to release 1.2's netlist, register by register from any state, and each netlist is proved equal to its own RTL. The build's RTL is therefore proved equal to release 1.2's through the two netlists. In the proofs against RTL every power-up of the netlist acts as one of the RTL, so the chain covers every start of the netlists and not each start of the RTL. All three proofs hold scan_en at 0, so shift is not compared, and look for no glitch on clocks and resets, so these and the clock crossings are left to the timing and crossing checks of the sign-off. A write-strobe gate is compared as the enable of its flops, and its latch timing is left to the timing sign-off. The 13 SRAMs are compared at their pins. No direct proof of one RTL against the other was found, and the unit-by-unit route through ``pmp_tracker`` and ``pmp_order_queue`` was not run, because the whole block took seconds.
