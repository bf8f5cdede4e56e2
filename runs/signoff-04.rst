====================================================================
signoff-04: make signoff of release 1.1 from a clean clone
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 0ad9e58 at ``/work/release11``, beside the lock folder, with an empty build folder, at eight threads, in 57 min 12 s. It rebuilt release 1.0 from its frozen sources to GDS with its hand-off views, pin table and clock tables, and ran release 1.0's whole sign-off on that layout, the ECO's start. Beside that run it built the ECO (eco-01's stages) and release 1.1's frozen table, hand-off views, pin table and spare table, then ran release 1.1's whole sign-off, and last the project's checks, the idle clock-gate check, the read-back and comparison of the views and the closing path report on the ECO's layout, each with its bad inputs. An earlier clone of commit db9c02a stopped in its ECO because the make rule of the patch was defined before its folder was set, which the working checkout had not shown because its file already existed. Commit ecc2374 mended the rule, and the run was started again from a new clone.

Sign-off verdicts::

    pacarana_mp (release 1.0, the start)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record

    pacarana_mp_eco (release 1.1)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 435 s
            note: clock_tree: frozen.except allows 40 changes
            note: placement: frozen.except allows 1011 changes
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  rtl          6 of 6 items passed, 741 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacarana_mp_eco: 30 passed; not applicable: antenna, levels, faults, record

``make signoff`` ended with status 0. All of the project's checks passed on the ECO's layout, among them the scan shift through all 16 chains with 40 spare flops counted apart, the idle clock-gate check over 13 runs of release 1.1's testbench (4,345 idle cycles), and the comparison of the delivered constraints with the project's own at each mode and corner (largest difference 0.01 ps). Each refused its bad inputs. The release 1.0 figures equal signoff-02's, and the release 1.1 layout, frozen table, spare table and pin table equal those of eco-01, run 5, byte for byte (the GDS apart, whose date stamps differ).

Release 1.1 against release 1.0
===============================

.. list-table::
   :header-rows: 1

   * - item
     - signoff-02 (release 1.0)
     - signoff-04 (release 1.1)
   * - cells added, removed, resized, moved (frozen check)
     - \-
     - 2,803, 1,011, 0, 0
   * - nets rerouted
     - \-
     - 4,126
   * - placed cells, utilization
     - 49,270, 52.9%
     - 51,062, 53.7%
   * - core and die
     - 191.5 x 106.4 um, 21,676 um2
     - unchanged
   * - setup at SS, func / shift
     - +143.8 ps / +4,550 ps
     - +138.6 ps / +4,530 ps
   * - hold at SS / FF, both modes
     - +33.0 ps / +9.8 ps
     - +36.6 ps / +10.0 ps
   * - core_clk insertion at SS, TT, FF
     - 317.0, 244.6, 208.5 ps
     - 317.0, 244.7, 208.5 ps
   * - skew at SS, TT, FF
     - 24.8, 17.4, 16.7 ps
     - 24.9, 17.4, 16.5 ps
   * - trunk spread at SS, TT, FF
     - 14.8, 11.5, 10.1 ps
     - 14.5, 11.3, 10.0 ps
   * - clock slew, sign-off at TT
     - 45.1 ps
     - 45.2 ps
   * - idle standard-cell power
     - 6.5% (1.26 of 19.3 mW)
     - 6.5% (1.27 of 19.4 mW)
   * - power at TT, workload
     - 76.3 mW
     - 76.4 mW
   * - static IR drop, VDD
     - 0.72% (5.0 mV)
     - 0.72% (5.0 mV)
   * - SLVT share
     - 1.3%
     - 1.9%
   * - wire length
     - 388,560 um
     - 408,831 um

No target moved by more than 2% of its limit. The largest moves are the setup slack (-5.2 ps, 0.4% of the period), the utilization (+0.8 points, 1.5% of 53%) and the SLVT share (+0.6 points, 1.6% of 35%), all from the new cells of the patch and the repair. The hclk arrival moved by 2.2 ps at SS, because the router moved some clock wires beside the new cells; sign-off's clocks check and the frozen clock tree passed.

Closing paths
=============

``make eco-closing-paths`` timed the ECO's routed database with sign-off's parasitics, one corner a session. The tables below are written by ``scripts/closing_paths.py``. The count registers were release 1.0's worst register paths (+143.8 ps, ``u_regs.increment[1][0]`` to ``u_regs.count[1][26]/D``), and are again the worst at +137.9 ps, now from the bridge's address register on the bound of 1,250 ps from hclk to core_clk. The hold report in shift also lists the two checks that the timer infers at the clock multiplexers' clock inputs (-4,843 ps), which test_mode masks and sign-off does not count, as in release 1.0 (route-06).

.. Written by scripts/closing_paths.py from the timing sessions of scripts/closing_paths.tcl on run signoff-04, for the run records.

.. list-table:: Worst setup paths in func at SS (signoff-04)
   :header-rows: 1

   * - group
     - start
     - end
     - slack (ps)
   * - register to register
     - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][0]$_DFF_P_/D``
     - 137.9
   * - register to register
     - ``u_ahb_bridge.access_write$_DFFE_PP_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - 147.5
   * - register to register
     - ``u_regs.increment[6][0]$_DFF_P_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - 152.0
   * - register to register
     - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][2]$_DFF_P_/D``
     - 152.4
   * - register to register
     - ``u_ahb_bridge.access_address[4]$_DFFE_PP_/QN``
     - ``u_regs.access_rdata[23]$_DFFE_PP_/D``
     - 156.2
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
     - 199.8, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[0].u_buffer.u_macro/raddr_in[0]``
     - 201.2, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/raddr_in[0]``
     - 201.4, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[1].u_buffer.u_macro/raddr_in[0]``
     - 214.4, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.capture_tag[5]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/waddr_in[2]``
     - 229.7, estimate

.. list-table:: Worst hold paths (signoff-04)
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

.. list-table:: Training loop, setup in func at SS (signoff-04)
   :header-rows: 1

   * - paths
     - start
     - end
     - slack (ps)
   * - head back into the head values
     - ``u_order_queue.head_p_index[5]$_DFFE_PP_/QN``
     - ``u_order_queue.head_p_value[3]$_DFFE_PP_/D``
     - 515.9
   * - head to the table write pins
     - ``u_order_queue.head_p_value[1]$_DFFE_PP_/QN``
     - ``u_counter_tables.u_table_p_bank3.u_macro/wdata_in[62]``
     - 277.6, estimate
   * - head to the held previous training
     - ``u_order_queue.head_clean$_DFF_P_/QN``
     - ``u_train.train_prev_c_value[1]$_DFF_P_/D``
     - 665.1
   * - every path from the head
     - ``u_order_queue.head_p_value[1]$_DFFE_PP_/QN``
     - ``u_counter_tables.u_table_p_bank3.u_macro/wdata_in[62]``
     - 277.6, estimate

Slacks marked as estimates end at or start from an SRAM pin, whose view is typical only.

.. list-table:: Count registers, setup in func at SS (signoff-04)
   :header-rows: 1

   * - start
     - end
     - clocks
     - slack (ps)
   * - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][0]$_DFF_P_/D``
     - hclk to core_clk
     - 137.9
   * - ``u_ahb_bridge.access_write$_DFFE_PP_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - hclk to core_clk
     - 147.5
   * - ``u_regs.increment[6][0]$_DFF_P_/QN``
     - ``u_regs.count[6][1]$_DFF_P_/D``
     - core_clk to core_clk
     - 152.0
   * - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][2]$_DFF_P_/D``
     - hclk to core_clk
     - 152.4
   * - ``u_ahb_bridge.access_address[6]$_DFFE_PP_/QN``
     - ``u_regs.count[3][31]$_DFF_P_/D``
     - hclk to core_clk
     - 172.2

