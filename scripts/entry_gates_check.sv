// the testbench's gate check sees the regional and SRAM gates; this one sees the write-strobe
// gates below the regional gates, in the idle cycles that the testbench's check counts, and is
// compiled with GATE_CHECK beside it. The always-enabled gates pass an edge only when their
// regional gate does, so the testbench's check covers them
module entry_gates_check;

  localparam int TRACKER_GATES = 2 * 64;
  localparam int GATES = TRACKER_GATES + 3 * 32;

  wire [GATES-1:0] gate_enable;
  string gate_name[GATES];

  for (genvar entry = 0; entry < 64; entry++) begin : tracker_gates
    assign gate_enable[2 * entry] = pacarana_mp_tb.dut.u_tracker.entry[entry].present.u_address_gate.enable;
    assign gate_enable[2 * entry + 1] = pacarana_mp_tb.dut.u_tracker.entry[entry].present.u_line_gate.enable;
    initial begin
      gate_name[2 * entry] = $sformatf("u_tracker.entry[%0d].present.u_address_gate", entry);
      gate_name[2 * entry + 1] = $sformatf("u_tracker.entry[%0d].present.u_line_gate", entry);
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : order_queue_gates
    assign gate_enable[TRACKER_GATES + 3 * slot] = pacarana_mp_tb.dut.u_order_queue.field[slot].u_capture_gate.enable;
    assign gate_enable[TRACKER_GATES + 3 * slot + 1] = pacarana_mp_tb.dut.u_order_queue.field[slot].u_index_gate.enable;
    assign gate_enable[TRACKER_GATES + 3 * slot + 2] = pacarana_mp_tb.dut.u_order_queue.field[slot].u_tag_gate.enable;
    initial begin
      gate_name[TRACKER_GATES + 3 * slot] = $sformatf("u_order_queue.field[%0d].u_capture_gate", slot);
      gate_name[TRACKER_GATES + 3 * slot + 1] = $sformatf("u_order_queue.field[%0d].u_index_gate", slot);
      gate_name[TRACKER_GATES + 3 * slot + 2] = $sformatf("u_order_queue.field[%0d].u_tag_gate", slot);
    end
  end

  logic [GATES-1:0] sampled;
  longint idle_cycles = 0;
  bit [GATES-1:0] reported = '0;

  // sampled mid-cycle as the testbench does; its window flag for that sample is read at the next edge
  always @(negedge pacarana_mp_tb.core_clk) begin
    sampled <= gate_enable;
  end

  always @(posedge pacarana_mp_tb.core_clk) begin
    if (pacarana_mp_tb.gate_window) begin
      idle_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (sampled[gate] !== 1'b0 && !reported[gate]) begin
          $display("BENCH FAIL clock gate %s is open in an idle cycle (enable %b)", gate_name[gate], sampled[gate]);
          $error("entry gate open at idle");
          reported[gate] = 1'b1;
        end
      end
    end else begin
      reported = '0;
    end
  end

  final begin
    $display("entry gates: %0d write-strobe gates, %0d idle cycles checked", GATES, idle_cycles);
  end

endmodule

bind pacarana_mp_tb entry_gates_check u_entry_gates_check ();
