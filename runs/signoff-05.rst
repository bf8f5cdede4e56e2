=====================================================================
signoff-05: make signoff of release 1.2 from a clean clone
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit bffa3a5 at ``/work/release12``, beside the lock folder, with an empty build folder, at eight threads, in 1 h 40 min. It rebuilt release 1.0 from its frozen sources to GDS with its views and tables and ran release 1.0's whole sign-off, beside which it built the ECO and release 1.1's tables. It then ran release 1.1's whole sign-off beside the metal-only change (metal-01's stages) and release 1.2's views, pin, spare and clock tables and net report, and then release 1.2's whole sign-off. Last came the project's own checks, the idle clock-gate check, the read-back and comparison of the views, the comparison of the abstract with release 1.1's and the closing path report, on the layouts of releases 1.1 and 1.2, each with its bad inputs. A clean clone of the same commit ran ``.ci/run`` green beside it, in 21 min 53 s.

Sign-off verdicts::

    pacarana_mp (release 1.0)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record

    pacarana_mp_eco (release 1.1)
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 471 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS pacarana_mp_eco: 30 passed; not applicable: antenna, levels, faults, record

    pacarana_mp_metal (release 1.2)
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  frozen       8 of 8 items passed, 405 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  rtl          6 of 6 items passed, 661 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacarana_mp_metal: 30 passed; not applicable: antenna, levels, faults, record

``make signoff`` ended with status 0. On release 1.2's layout the scan shift passed through all 16 chains, chain 5 with 578 flops, the spare flop among them, and 39 spare flops counted apart. The idle clock-gate check passed over 14 runs of release 1.2's testbench (4,799 idle cycles, train_hold included), the delivered constraints matched the project's own within 0.01 ps at each mode and corner, and the abstract equalled release 1.1's in all 7,314 statements. Each check refused its bad inputs, on release 1.2's layout too. The figures of releases 1.0 and 1.1 equal those of signoff-02 and signoff-04. Release 1.2's edits, frozen table, verification report and layout figures equal those of metal-01, run 6.

Release 1.2 against release 1.1
===============================

.. list-table::
   :header-rows: 1

   * - item
     - signoff-04 (release 1.1)
     - signoff-05 (release 1.2)
   * - cells added, removed, resized, moved (frozen check)
     - 2,803, 1,011, 0, 0 (against release 1.0)
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 4,126
     - 1,452 with changed wires, the 96 with new or changed pins among them
   * - placed cells, utilization
     - 51,062, 53.7%
     - 51,062, 53.7%
   * - setup at SS, func / shift
     - +138.6 ps / +4,530 ps
     - +114.0 ps / +4,530 ps
   * - hold at SS / FF, both modes
     - +36.6 ps / +10.0 ps
     - +36.6 ps / +10.0 ps
   * - core_clk insertion at SS, TT, FF
     - 317.0, 244.7, 208.5 ps
     - 317.4, 245.0, 208.5 ps
   * - skew at SS, TT, FF
     - 24.9, 17.4, 16.5 ps
     - 25.2, 17.7, 16.4 ps
   * - trunk spread at SS, TT, FF
     - 14.5, 11.3, 10.0 ps
     - 14.5, 11.3, 10.0 ps
   * - clock slew, sign-off at TT
     - 45.2 ps
     - 45.2 ps
   * - idle standard-cell power
     - 6.5% (1.27 of 19.4 mW)
     - 6.5% (1.27 of 19.4 mW)
   * - power at TT, workload
     - 76.4 mW
     - 76.4 mW
   * - static IR drop, VDD
     - 0.72% (5.0 mV)
     - 0.72% (5.0 mV)
   * - SLVT share
     - 1.9%
     - 1.9%
   * - wire length
     - 408,831 um
     - 410,578 um

The setup slack fell by 24.6 ps, 2.0% of the 1,250 ps period, and is the only figure that moved by more than a few tenths of a percent of its limit. The block's worst path is now ``u_ahb_bridge.access_write`` to ``u_regs.count[6][1]/D`` on the bound of 1,250 ps from hclk, which release 1.1 had at +147.5 ps (closing paths of signoff-04). Its NOR2x1 drives the read strobe, which the read-back of bit 1 now also reads through a spare buffer 15 um away. The added 2.8 fF slows that gate and the next by about 25 ps. The head copy's gated match, the new logic's slowest path, has +138.2 ps. The insertion and skew moved by 0.3 to 0.4 ps with the spare flop on a u_gate_cfg leaf.

Closing paths
=============

``make metal-closing-paths`` timed release 1.2's routed database with sign-off's parasitics, one corner a session, and reported the paths through the outputs of the spares taken (``build/metal/patch/through.txt``) apart. The paths through the new logic at SS for setup and FF for hold, in both modes:

.. list-table:: Paths through the new logic (signoff-05)
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
   * - setup, func, SS
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[2]$_DFFE_PP_/D``
     - 138.2
   * - setup, func, SS
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[1]$_DFFE_PP_/D``
     - 138.7
   * - setup, func, SS
     - ``u_ahb_bridge.access_address[4]$_DFFE_PP_/QN``
     - ``u_regs.access_rdata[1]$_DFFE_PP_/D``
     - 143.8
   * - setup, shift, SS
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[2]$_DFFE_PP_/D``
     - 8628.2
   * - setup, shift, SS
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[1]$_DFFE_PP_/D``
     - 8628.6
   * - setup, shift, SS
     - ``u_order_queue.head_ptr[4]$_DFF_P_/QN``
     - ``u_order_queue.head_p_value[3]$_DFFE_PP_/D``
     - 8648.4
   * - hold, func, FF
     - ``spare_1_4_sdfhx1_13/QN``
     - ``u_regs.count[0][15]$_DFF_P_/SI``
     - 30.4
   * - hold, func, FF
     - ``u_ahb_bridge.access_valid$_DFFE_PP_/QN``
     - ``u_regs.access_rdata[1]$_DFFE_PP_/D``
     - 84.8
   * - hold, func, FF
     - ``u_order_queue.retirable$_DFF_P_/QN``
     - ``u_counter_tables.u_table_p_bank2.u_macro/wen_in``
     - 99.9
   * - hold, shift, FF
     - ``spare_1_4_sdfhx1_13/QN``
     - ``u_regs.count[0][15]$_DFF_P_/SI``
     - 30.4
   * - hold, shift, FF
     - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``spare_1_4_sdfhx1_13/D``
     - 45.5
   * - hold, shift, FF
     - ``u_ahb_bridge.access_address[3]$_DFFE_PP_/QN``
     - ``u_regs.access_rdata[1]$_DFFE_PP_/D``
     - 58.4

The hold paths through the new logic keep 30 ps or more: the spare flop into the next flop's scan input, the flop's D logic, and the read-back, which has two spare buffers on its short branch. The block's own worst hold paths are release 1.1's. The tables below are written by ``scripts/closing_paths.py``, as for signoff-04. The hold report in shift also lists the two checks that the timer infers at the clock multiplexers' clock inputs (-4,843 ps), which test_mode masks and sign-off does not count.

.. Written by scripts/closing_paths.py from the timing sessions of scripts/closing_paths.tcl on run signoff-05, for the run records.

.. list-table:: Worst setup paths in func at SS (signoff-05)
   :header-rows: 1

   * - group
     - start
     - end
     - slack (ps)
   * - register to register
     - ``u_ahb_bridge.access_write$_DFFE_PP_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - 113.0
   * - register to register
     - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][0]$_DFF_P_/D``
     - 136.8
   * - register to register
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[2]$_DFFE_PP_/D``
     - 138.2
   * - register to register
     - ``u_order_queue.head_ptr[1]$_DFF_P_/QN``
     - ``u_order_queue.head_c_value[1]$_DFFE_PP_/D``
     - 138.7
   * - register to register
     - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][2]$_DFF_P_/D``
     - 140.1
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[177]$_DFFE_PP_/D``
     - 163.3
   * - input to register
     - ``req_valid``
     - ``u_req_in.credits_at_sender[5]$_DFF_P_/D``
     - 169.0
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[84]$_DFFE_PP_/D``
     - 171.5
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[153]$_DFFE_PP_/D``
     - 172.8
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[157]$_DFFE_PP_/D``
     - 172.9
   * - register to output
     - ``u_cmd_out.mc_cmd[32]$_DFFE_PP_/QN``
     - ``mc_cmd[32]``
     - 284.3
   * - register to output
     - ``u_cmd_out.mc_cmd[33]$_DFFE_PP_/QN``
     - ``mc_cmd[33]``
     - 286.1
   * - register to output
     - ``u_cmd_out.mc_cmd[31]$_DFFE_PP_/QN``
     - ``mc_cmd[31]``
     - 286.3
   * - register to output
     - ``u_cmd_out.mc_cmd[35]$_DFFE_PP_/QN``
     - ``mc_cmd[35]``
     - 295.5
   * - register to output
     - ``u_cmd_out.mc_cmd[34]$_DFFE_PP_/QN``
     - ``mc_cmd[34]``
     - 297.3
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[2].u_buffer.u_macro/raddr_in[0]``
     - 199.9, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[0].u_buffer.u_macro/raddr_in[0]``
     - 201.2, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/raddr_in[0]``
     - 201.5, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[1].u_buffer.u_macro/raddr_in[0]``
     - 214.5, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.capture_tag[5]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/waddr_in[2]``
     - 229.7, estimate

.. list-table:: Worst hold paths (signoff-05)
   :header-rows: 1

   * - mode, corner
     - start
     - end
     - end pin
     - slack (ps)
   * - func, FF
     - ``u_cmd_out.mc_cmd[26]$_DFFE_PP_/QN``
     - ``u_tracker.entry[30].present.address_q[29]$_DFFE_PP_/SI``
     - register or macro
     - 10.0
   * - func, FF
     - ``u_data_buffer.beat_data[115]$_DFFE_PP_/QN``
     - ``u_rsp_out.rsp_data[240]$_DFFE_PP_/SI``
     - register or macro
     - 10.3
   * - func, FF
     - ``u_tracker.entry[4].present.address_q[8]$_DFFE_PP_/QN``
     - ``u_tracker.entry[32].present.address_q[11]$_DFFE_PP_/SI``
     - register or macro
     - 10.3
   * - func, FF
     - ``u_predict.s4_address[20]$_DFF_P_/QN``
     - ``u_tracker.entry[28].present.address_q[16]$_DFFE_PP_/SI``
     - register or macro
     - 10.5
   * - func, FF
     - ``u_data_buffer.beat_data[243]$_DFFE_PP_/QN``
     - ``u_rsp_out.rsp_data[106]$_DFFE_PP_/SI``
     - register or macro
     - 10.6
   * - shift, FF
     - ``core_clk``
     - ``_44796_/C2``
     - clock cell
     - -4843.1
   * - shift, FF
     - ``hclk``
     - ``_44847_/C2``
     - clock cell
     - -4842.3
   * - shift, FF
     - ``u_cmd_out.mc_cmd[26]$_DFFE_PP_/QN``
     - ``u_tracker.entry[30].present.address_q[29]$_DFFE_PP_/SI``
     - register or macro
     - 10.0
   * - shift, FF
     - ``u_data_buffer.beat_data[115]$_DFFE_PP_/QN``
     - ``u_rsp_out.rsp_data[240]$_DFFE_PP_/SI``
     - register or macro
     - 10.3
   * - shift, FF
     - ``u_tracker.entry[4].present.address_q[8]$_DFFE_PP_/QN``
     - ``u_tracker.entry[32].present.address_q[11]$_DFFE_PP_/SI``
     - register or macro
     - 10.3
   * - shift, FF
     - ``u_predict.s4_address[20]$_DFF_P_/QN``
     - ``u_tracker.entry[28].present.address_q[16]$_DFFE_PP_/SI``
     - register or macro
     - 10.5
   * - shift, FF
     - ``u_data_buffer.beat_data[243]$_DFFE_PP_/QN``
     - ``u_rsp_out.rsp_data[106]$_DFFE_PP_/SI``
     - register or macro
     - 10.6

.. list-table:: Training loop, setup in func at SS (signoff-05)
   :header-rows: 1

   * - paths
     - start
     - end
     - slack (ps)
   * - head back into the head values
     - ``u_order_queue.head_p_index[5]$_DFFE_PP_/QN``
     - ``u_order_queue.head_p_value[3]$_DFFE_PP_/D``
     - 453.9
   * - head to the table write pins
     - ``u_order_queue.head_p_value[1]$_DFFE_PP_/QN``
     - ``u_counter_tables.u_table_p_bank3.u_macro/wdata_in[62]``
     - 277.6, estimate
   * - head to the held previous training
     - ``u_order_queue.head_clean$_DFF_P_/QN``
     - ``u_train.train_prev_c_value[1]$_DFF_P_/D``
     - 665.0
   * - every path from the head
     - ``u_order_queue.head_p_value[1]$_DFFE_PP_/QN``
     - ``u_counter_tables.u_table_p_bank3.u_macro/wdata_in[62]``
     - 277.6, estimate

Slacks marked as estimates end at or start from an SRAM pin, whose view is typical only.

.. list-table:: Count registers, setup in func at SS (signoff-05)
   :header-rows: 1

   * - start
     - end
     - clocks
     - slack (ps)
   * - ``u_ahb_bridge.access_write$_DFFE_PP_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - hclk to core_clk
     - 113.0
   * - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][0]$_DFF_P_/D``
     - hclk to core_clk
     - 136.8
   * - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][2]$_DFF_P_/D``
     - hclk to core_clk
     - 140.1
   * - ``u_regs.increment[6][0]$_DFF_P_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - core_clk to core_clk
     - 147.8
   * - ``u_regs.count[4][1]$_DFF_P_/QN``
     - ``u_regs.count[4][13]$_DFF_P_/D``
     - core_clk to core_clk
     - 153.2

