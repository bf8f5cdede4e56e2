======================================================
signoff-02: closing run on the frozen outline
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran in the checkout at commit 7d29ebe, with its build folders emptied, at eight threads, in 29 min 10 s. It rebuilt the netlist and the layout to GDS (the layout of route-06), wrote the hand-off views, the pin table and the clock tables, ran the whole sign-off in both modes with ``--record``, and then the project's checks, the idle clock-gate check, the read-back and comparison of the views and the closing path report, each with its bad inputs.

Sign-off verdict::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pacarana_mp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check found the committed clock tables and pin table equal to the ones just built. All eight of the project's checks on the layout passed, as did the idle clock-gate check (11 runs, 3,714 idle cycles), the read-back of the views at SS, TT and FF, and their comparison with the block, and each refused its bad inputs.

.. list-table::
   :header-rows: 1

   * - item
     - route-03
     - signoff-02
   * - core and die
     - 192.0 x 106.7 um, die 196.3 x 111.0 um (21,788 um2)
     - 191.5 x 106.4 um, die 195.8 x 110.7 um (21,676 um2, goal 21,700)
   * - utilization
     - 52.7%
     - 52.9%
   * - cells, taps and fill left out
     - 49,721 (SLVT 1.1%)
     - 49,270 (SLVT 1.3%)
   * - global route, edges over the adjusted capacity
     - 3, all with free tracks
     - 9, all with free tracks
   * - router markers / DRC deck
     - 0 / 0 on 48 of 240 windows
     - 0 / 0 on 48 of 240 windows
   * - setup at SS, func / shift
     - +108.8 ps / +4,569 ps
     - +143.8 ps / +4,550 ps
   * - hold at SS / FF, both modes
     - +42.9 ps / +11.1 ps
     - +33.0 ps / +9.8 ps
   * - core_clk insertion at SS, TT, FF
     - 341.4, 257.4, 210.0 ps
     - 317.0, 244.6, 208.5 ps
   * - insertion at SS with the 5% derate
     - 358.4 ps
     - 332.8 ps
   * - skew at SS, TT, FF
     - 27.0, 20.8, 18.2 ps
     - 24.8, 17.4, 16.7 ps
   * - trunk spread at SS, TT, FF
     - 13.7, 11.5, 10.5 ps
     - 14.8, 11.5, 10.1 ps
   * - clock slew, sign-off at TT (limit 60 ps)
     - 54.2 ps
     - 45.1 ps
   * - clock slew at the sinks, clock check at SS, TT, FF
     - not measured
     - 62.9, 46.5, 38.9 ps
   * - worst gate enable slack at SS
     - 118.9 ps
     - 197.7 ps
   * - idle standard-cell power
     - 6.6% (1.25 of 18.9 mW)
     - 6.5% (1.26 of 19.3 mW)
   * - power at TT, workload
     - 76.0 mW
     - 76.3 mW
   * - static IR drop, VDD / VSS
     - 0.69% / 0.66%
     - 0.72% / 0.69% (5.0 mV)

The clock figures are those of the clock check, which counts the 13 SRAM write clock pins from route-05 on. The insertion at SS leaves 33.0 ps to the limit as built and 17.2 ps with the late derate, and the clock slew at TT leaves 24.8%. Stage by stage the insertion is given in *pacarana_mp clock tree*, whose tables were built from this run.

Closing paths
=============

``make closing-paths`` timed the routed database with sign-off's parasitics, one corner a session. The tables below are written by ``scripts/closing_paths.py``.

.. list-table:: Worst setup paths in func at SS (signoff-02)
   :header-rows: 1

   * - group
     - start
     - end
     - slack (ps)
   * - register to register
     - ``u_regs.increment[1][0]$_SDFF_PP0_/QN``
     - ``u_regs.count[1][26]$_DFF_P_/D``
     - 143.8
   * - register to register
     - ``u_regs.increment[3][0]$_SDFF_PP0_/QN``
     - ``u_regs.count[3][30]$_DFF_P_/D``
     - 144.1
   * - register to register
     - ``u_regs.increment[2][0]$_SDFF_PP0_/QN``
     - ``u_regs.count[2][30]$_DFF_P_/D``
     - 147.4
   * - register to register
     - ``u_regs.increment[5][0]$_DFF_P_/QN``
     - ``u_regs.count[5][31]$_DFF_P_/D``
     - 150.0
   * - register to register
     - ``u_regs.increment[1][0]$_SDFF_PP0_/QN``
     - ``u_regs.count[1][29]$_DFF_P_/D``
     - 150.7
   * - input to register
     - ``req_valid``
     - ``u_req_in.credits_at_sender[5]$_DFF_P_/D``
     - 142.4
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[157]$_DFFE_PP_/D``
     - 151.9
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[153]$_DFFE_PP_/D``
     - 151.9
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[11]$_DFFE_PP_/D``
     - 152.1
   * - input to register
     - ``mc_ret_valid``
     - ``u_data_buffer.capture_data[116]$_DFFE_PP_/D``
     - 153.5
   * - register to output
     - ``u_cmd_out.mc_cmd[32]$_DFFE_PP_/QN``
     - ``mc_cmd[32]``
     - 284.3
   * - register to output
     - ``u_cmd_out.mc_cmd[31]$_DFFE_PP_/QN``
     - ``mc_cmd[31]``
     - 286.5
   * - register to output
     - ``u_cmd_out.mc_cmd[33]$_DFFE_PP_/QN``
     - ``mc_cmd[33]``
     - 287.0
   * - register to output
     - ``u_cmd_out.mc_cmd[35]$_DFFE_PP_/QN``
     - ``mc_cmd[35]``
     - 295.5
   * - register to output
     - ``u_cmd_out.mc_cmd[34]$_DFFE_PP_/QN``
     - ``mc_cmd[34]``
     - 297.9
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/raddr_in[0]``
     - 164.0, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[2].u_buffer.u_macro/raddr_in[0]``
     - 176.9, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[0].u_buffer.u_macro/raddr_in[0]``
     - 180.5, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.pointer[3]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[1].u_buffer.u_macro/raddr_in[0]``
     - 181.6, estimate
   * - to or from an SRAM macro
     - ``u_data_buffer.capture_tag[5]$_DFFE_PP_/QN``
     - ``u_data_buffer.quarter_sram[3].u_buffer.u_macro/waddr_in[2]``
     - 229.7, estimate

.. list-table:: Worst hold paths (signoff-02)
   :header-rows: 1

   * - mode, corner
     - start
     - end
     - end pin
     - slack (ps)
   * - func, FF
     - ``u_data_buffer.capture_data[186]$_DFFE_PP_/QN``
     - ``u_tracker.entry[38].present.address_q[12]$_DFFE_PP_/SI``
     - register or macro
     - 9.8
   * - func, FF
     - ``u_tracker.entry[62].present.address_q[21]$_DFFE_PP_/QN``
     - ``u_tracker.entry[46].present.address_q[21]$_DFFE_PP_/SI``
     - register or macro
     - 9.8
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
     - ``u_data_buffer.capture_data[39]$_DFFE_PP_/QN``
     - ``u_tracker.entry[25].present.address_q[9]$_DFFE_PP_/SI``
     - register or macro
     - 10.3
   * - shift, FF
     - ``core_clk``
     - ``_44796_/C2``
     - clock cell
     - -4843.2
   * - shift, FF
     - ``hclk``
     - ``_44847_/C2``
     - clock cell
     - -4842.3
   * - shift, FF
     - ``scan_in[6]``
     - ``u_regs.access_rdata[26]$_DFFE_PP_/SI``
     - register or macro
     - 5.9
   * - shift, FF
     - ``u_data_buffer.capture_data[186]$_DFFE_PP_/QN``
     - ``u_tracker.entry[38].present.address_q[12]$_DFFE_PP_/SI``
     - register or macro
     - 9.8
   * - shift, FF
     - ``u_tracker.entry[62].present.address_q[21]$_DFFE_PP_/QN``
     - ``u_tracker.entry[46].present.address_q[21]$_DFFE_PP_/SI``
     - register or macro
     - 9.8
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

.. list-table:: Training loop, setup in func at SS (signoff-02)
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
     - 278.5, estimate
   * - head to the held previous training
     - ``u_order_queue.head_clean$_DFF_P_/QN``
     - ``u_train.train_prev_c_value[1]$_DFF_P_/D``
     - 665.8
   * - every path from the head
     - ``u_order_queue.head_p_value[1]$_DFFE_PP_/QN``
     - ``u_counter_tables.u_table_p_bank3.u_macro/wdata_in[62]``
     - 278.5, estimate

Slacks marked as estimates end at or start from an SRAM pin, whose view is typical only.

The report gives input to register paths down to +142.4 ps, 1.4 ps under sign-off's setup figure. In shift mode it lists two checks of -4.8 ns at the clock multiplexers. These are clock gating checks that the timer infers on the multiplexer's term joining scan_clk with core_clk (or hclk), which the shift constraints give an input delay. With test_mode at 1 the output follows scan_clk, so they have no function (route-06 records why the constraints keep the input delay). Sign-off's hold in shift is +9.8 ps at FF. The report also finds scan_in[6] to a scan input of the register block at +5.9 ps of hold in shift at FF, which sign-off's hold item does not name. It is met, but it is the thinnest hold margin of the block.

The training loop, which the specification names as the block's timing risk, has 278.5 ps of setup slack at SS on its worst path, from the order queue's head value to a counter SRAM's write data. The SRAM's view is typical only, so that figure is an estimate.

The DRC deck ran on 48 of the die's 240 windows. The picture in the README was drawn from this layout (``make doc-picture``).
