module pmp_order_queue (
  input  logic        clk_free,
  input  logic        clk_oq,
  input  logic        rst,
  input  logic        ready,
  input  logic        s1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] s1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  alloc_slot,
  input  logic        lkp_slice_valid,
  input  logic [15:0] lkp_slice_result,
  input  logic        lkp_sf_valid,
  input  logic [15:0] lkp_sf_result,
  input  logic [15:0] slice_mask,
  input  logic [15:0] sf_mask,
  input  logic        oq_write_valid,
  input  logic [4:0]  oq_write_slot,
  input  logic [12:0] oq_write_p_index,
  input  logic [12:0] oq_write_c_index,
  input  logic [3:0]  oq_write_p_value,
  input  logic [3:0]  oq_write_c_value,
  input  logic        oq_write_issued,
  input  logic [5:0]  oq_write_tag,
  input  logic        oq_ready_valid,
  input  logic [4:0]  oq_ready_slot,
  input  logic        train_valid,
  input  logic [12:0] train_p_index,
  input  logic [3:0]  train_p_value,
  input  logic [12:0] train_c_index,
  input  logic [3:0]  train_c_value,
  input  logic        tracker_nodata_valid,
  input  logic [63:0] answered_without_data,
  output logic        retire,
  output logic [12:0] head_p_index,
  output logic [12:0] head_c_index,
  output logic [3:0]  head_p_value,
  output logic [3:0]  head_c_value,
  output logic        head_clean,
  output logic        resolve_valid,
  output logic [5:0]  resolve_tag,
  output logic        resolve_clean,
  output logic        oq_nodata_valid,
  output logic [13:0] oq_nodata_txn,
  output logic [13:0] oq_nodata_requester,
  output logic        error_slice_result,
  output logic        error_sf_result,
  output logic        event_wasted_resolve,
  output logic [5:0]  oq_count,
  output logic        oq_gate_enable
);

  localparam int SLOTS = 32;

  // pointers carry a wrap bit
  logic [5:0] head_ptr;
  logic [5:0] tail_ptr;
  logic [5:0] slice_ptr;
  logic [5:0] sf_ptr;
  logic [5:0] head_ptr_next;
  logic [5:0] tail_ptr_next;
  logic [5:0] slice_ptr_next;
  logic [5:0] sf_ptr_next;
  logic [4:0] head_slot;
  logic [4:0] follow_slot;
  logic       retirable;
  logic       retirable_next;
  logic       queue_busy;

  // lookup result capture
  logic        slice_valid_q;
  logic [15:0] slice_result_q;
  logic        sf_valid_q;
  logic [15:0] sf_result_q;
  logic        slice_take;
  logic        sf_take;
  logic        slice_clean;
  logic        sf_clean;

  // entries
  logic [SLOTS-1:0] entry_ready;
  logic [SLOTS-1:0] entry_ready_next;
  logic [SLOTS-1:0] entry_issued;
  logic [SLOTS-1:0] entry_slice_clean;
  logic [SLOTS-1:0] entry_sf_clean;
  logic [5:0]       entry_tag [SLOTS];
  logic [13:0]      entry_txn [SLOTS];
  logic [13:0]      entry_requester [SLOTS];
  logic [12:0]      entry_p_index [SLOTS];
  logic [12:0]      entry_c_index [SLOTS];
  logic [3:0]       entry_p_value [SLOTS];
  logic [3:0]       entry_c_value [SLOTS];

  // write port after forwarding
  logic [3:0] write_p_value;
  logic [3:0] write_c_value;

  // next head candidate
  logic        follow_write_hit;
  logic        head_write_hit;
  logic [12:0] follow_p_index;
  logic [12:0] follow_c_index;
  logic [3:0]  follow_p_value;
  logic [3:0]  follow_c_value;
  logic        follow_p_match;
  logic        follow_c_match;
  logic        head_issued;
  logic [5:0]  head_tag;
  logic        head_slice_clean;
  logic        head_sf_clean;
  logic        follow_slice_clean;
  logic        follow_sf_clean;

  assign head_slot = head_ptr[4:0];
  assign follow_slot = head_ptr[4:0] + 5'd1;
  assign alloc_slot = tail_ptr[4:0];

  // retirement
  assign retire = retirable & ~tracker_nodata_valid;
  assign head_issued = entry_issued[head_slot];
  assign head_tag = entry_tag[head_slot];

  assign resolve_valid = retire & head_issued;
  assign resolve_tag = head_tag;
  assign resolve_clean = head_clean;

  assign oq_nodata_valid = retire & head_clean & (~head_issued | answered_without_data[head_tag]);
  assign oq_nodata_txn = entry_txn[head_slot];
  assign oq_nodata_requester = entry_requester[head_slot];

  // result streams
  assign slice_take = slice_valid_q & (slice_ptr != tail_ptr);
  assign sf_take = sf_valid_q & (sf_ptr != tail_ptr);
  assign slice_clean = ~|(slice_result_q & slice_mask);
  assign sf_clean = ~|(sf_result_q & sf_mask);

  // pointer next state
  assign head_ptr_next = head_ptr + {5'd0, retire};
  assign tail_ptr_next = tail_ptr + {5'd0, s1_valid};
  assign slice_ptr_next = slice_ptr + {5'd0, slice_take};
  assign sf_ptr_next = sf_ptr + {5'd0, sf_take};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (s1_valid && alloc_slot == slot[4:0]) begin
        entry_ready_next[slot] = 1'b0;
      end else if (oq_ready_valid && oq_ready_slot == slot[4:0]) begin
        entry_ready_next[slot] = 1'b1;
      end else begin
        entry_ready_next[slot] = entry_ready[slot];
      end
    end
  end

  // head may retire next cycle
  assign retirable_next = (head_ptr_next != slice_ptr_next) & (head_ptr_next != sf_ptr_next) & entry_ready_next[head_ptr_next[4:0]];

  always_ff @(posedge clk_free) begin
    if (rst) begin
      head_ptr <= 6'd0;
      tail_ptr <= 6'd0;
      slice_ptr <= 6'd0;
      sf_ptr <= 6'd0;
      retirable <= 1'b0;
      queue_busy <= 1'b0;
    end else begin
      head_ptr <= head_ptr_next;
      tail_ptr <= tail_ptr_next;
      slice_ptr <= slice_ptr_next;
      sf_ptr <= sf_ptr_next;
      retirable <= retirable_next;
      queue_busy <= tail_ptr_next != head_ptr_next;
    end
  end

  assign oq_count = tail_ptr - head_ptr;
  assign oq_gate_enable = s1_valid | queue_busy;

  // lookup capture at the west edge
  always_ff @(posedge clk_free) begin
    if (rst) begin
      slice_valid_q <= 1'b0;
      sf_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= lkp_slice_valid & ready;
      sf_valid_q <= lkp_sf_valid & ready;
    end
  end

  always_ff @(posedge clk_free) begin
    if (lkp_slice_valid) begin
      slice_result_q <= lkp_slice_result;
    end
    if (lkp_sf_valid) begin
      sf_result_q <= lkp_sf_result;
    end
  end

  // events
  always_ff @(posedge clk_free) begin
    if (rst) begin
      error_slice_result <= 1'b0;
      error_sf_result <= 1'b0;
      event_wasted_resolve <= 1'b0;
    end else begin
      error_slice_result <= slice_valid_q & ~slice_take;
      error_sf_result <= sf_valid_q & ~sf_take;
      event_wasted_resolve <= retire & head_issued & ~head_clean;
    end
  end

  // the write port takes a training of its own edge
  always_comb begin
    write_p_value = oq_write_p_value;
    write_c_value = oq_write_c_value;
    if (train_valid && oq_write_p_index == train_p_index) begin
      write_p_value = train_p_value;
    end
    if (train_valid && oq_write_c_index == train_c_index) begin
      write_c_value = train_c_value;
    end
  end

  // entry state
  always_ff @(posedge clk_oq) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_ready[slot] <= entry_ready_next[slot];

      if (s1_valid && alloc_slot == slot[4:0]) begin
        entry_txn[slot] <= s1_data[79:66];
        entry_requester[slot] <= s1_data[65:52];
      end

      if (slice_take && slice_ptr[4:0] == slot[4:0]) begin
        entry_slice_clean[slot] <= slice_clean;
      end

      if (sf_take && sf_ptr[4:0] == slot[4:0]) begin
        entry_sf_clean[slot] <= sf_clean;
      end

      if (oq_ready_valid && oq_ready_slot == slot[4:0]) begin
        entry_issued[slot] <= oq_write_issued;
        entry_tag[slot] <= oq_write_tag;
      end

      if (oq_write_valid && oq_write_slot == slot[4:0]) begin
        entry_p_index[slot] <= oq_write_p_index;
        entry_c_index[slot] <= oq_write_c_index;
        entry_p_value[slot] <= write_p_value;
        entry_c_value[slot] <= write_c_value;
      end else begin
        if (train_valid && entry_p_index[slot] == train_p_index) begin
          entry_p_value[slot] <= train_p_value;
        end
        if (train_valid && entry_c_index[slot] == train_c_index) begin
          entry_c_value[slot] <= train_c_value;
        end
      end
    end
  end

  // a copy of the head keeps the 32-way select out of the training loop
  assign head_write_hit = oq_write_valid & (oq_write_slot == head_slot);
  assign follow_write_hit = oq_write_valid & (oq_write_slot == follow_slot);

  always_comb begin
    if (follow_write_hit) begin
      follow_p_index = oq_write_p_index;
      follow_c_index = oq_write_c_index;
      follow_p_value = oq_write_p_value;
      follow_c_value = oq_write_c_value;
    end else begin
      follow_p_index = entry_p_index[follow_slot];
      follow_c_index = entry_c_index[follow_slot];
      follow_p_value = entry_p_value[follow_slot];
      follow_c_value = entry_c_value[follow_slot];
    end
  end

  assign follow_p_match = follow_p_index == head_p_index;
  assign follow_c_match = follow_c_index == head_c_index;

  // clean flags as they stand after this edge
  always_comb begin
    head_slice_clean = entry_slice_clean[head_slot];
    head_sf_clean = entry_sf_clean[head_slot];
    follow_slice_clean = entry_slice_clean[follow_slot];
    follow_sf_clean = entry_sf_clean[follow_slot];
    if (slice_take && slice_ptr[4:0] == head_slot) begin
      head_slice_clean = slice_clean;
    end
    if (sf_take && sf_ptr[4:0] == head_slot) begin
      head_sf_clean = sf_clean;
    end
    if (slice_take && slice_ptr[4:0] == follow_slot) begin
      follow_slice_clean = slice_clean;
    end
    if (sf_take && sf_ptr[4:0] == follow_slot) begin
      follow_sf_clean = sf_clean;
    end
  end

  always_ff @(posedge clk_oq) begin
    if (retire) begin
      head_clean <= follow_slice_clean & follow_sf_clean;
    end else begin
      head_clean <= head_slice_clean & head_sf_clean;
    end
  end

  always_ff @(posedge clk_oq) begin
    if (retire) begin
      head_p_index <= follow_p_index;
      head_c_index <= follow_c_index;
      head_p_value <= follow_p_match ? train_p_value : follow_p_value;
      head_c_value <= follow_c_match ? train_c_value : follow_c_value;
    end else if (head_write_hit) begin
      head_p_index <= oq_write_p_index;
      head_c_index <= oq_write_c_index;
      head_p_value <= oq_write_p_value;
      head_c_value <= oq_write_c_value;
    end
  end

endmodule
