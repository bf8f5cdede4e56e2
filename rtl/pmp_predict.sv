module pmp_predict (
  input  logic         clk_free,
  input  logic         clk_req,
  input  logic         rst,
  input  logic         s1_valid,
  input  logic [95:0]  s1_data,
  input  logic [4:0]   alloc_slot,
  input  logic         predict_enable,
  input  logic [4:0]   threshold,
  // requests enter only once the tables are ready, so the decision needs no term for it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   p_read_enable,
  output logic [6:0]   p_read_row,
  output logic [3:0]   c_read_enable,
  output logic [6:0]   c_read_row,
  input  logic [255:0] p_read_data,
  input  logic [255:0] c_read_data,
  input  logic         train_valid,
  input  logic [12:0]  train_p_index,
  input  logic [3:0]   train_p_value,
  input  logic [12:0]  train_c_index,
  input  logic [3:0]   train_c_value,
  input  logic         train_prev_valid,
  input  logic [12:0]  train_prev_p_index,
  input  logic [3:0]   train_prev_p_value,
  input  logic [12:0]  train_prev_c_index,
  input  logic [3:0]   train_prev_c_value,
  output logic [45:0]  lookup_address,
  output logic         lookup_valid,
  input  logic         live_match,
  input  logic         free_valid,
  input  logic [5:0]   free_tag,
  input  logic         read_credit_ok,
  output logic         read_reserve,
  output logic         oq_write_valid,
  output logic [4:0]   oq_write_slot,
  output logic [12:0]  oq_write_p_index,
  output logic [12:0]  oq_write_c_index,
  output logic [3:0]   oq_write_p_value,
  output logic [3:0]   oq_write_c_value,
  output logic         oq_write_issued,
  output logic [5:0]   oq_write_tag,
  output logic         oq_ready_valid,
  output logic [4:0]   oq_ready_slot,
  output logic         read_valid,
  output logic [5:0]   read_tag,
  output logic [45:0]  read_address,
  output logic [5:0]   read_opcode,
  output logic [3:0]   read_confidence,
  output logic [13:0]  read_txn,
  output logic [13:0]  read_requester,
  output logic         event_predicted,
  output logic         event_issued,
  output logic         event_suppressed,
  output logic         req_gate_enable
);

  // index folds and counter reads
  logic [39:0] s1_page;
  logic [15:0] s1_pc_hash;
  logic [12:0] s1_p_index;
  logic [12:0] s1_c_index;

  assign s1_page = s1_data[45:6];
  assign s1_pc_hash = s1_data[95:80];
  assign s1_p_index = s1_page[12:0] ^ s1_page[25:13] ^ s1_page[38:26] ^ {12'd0, s1_page[39]};
  assign s1_c_index = s1_pc_hash[12:0] ^ {10'd0, s1_pc_hash[15:13]};

  assign p_read_enable = {4{s1_valid}} & (4'b0001 << s1_p_index[12:11]);
  assign c_read_enable = {4{s1_valid}} & (4'b0001 << s1_c_index[12:11]);
  assign p_read_row = s1_p_index[10:4];
  assign c_read_row = s1_c_index[10:4];

  // stage valids
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s5_issued;

  // stage payload
  logic [45:0] s2_address;
  logic [5:0]  s2_opcode;
  logic [13:0] s2_txn;
  logic [13:0] s2_requester;
  logic [4:0]  s2_slot;
  logic [12:0] s2_p_index;
  logic [12:0] s2_c_index;

  logic [45:0] s3_address;
  logic [5:0]  s3_opcode;
  logic [13:0] s3_txn;
  logic [13:0] s3_requester;
  logic [4:0]  s3_slot;
  logic [12:0] s3_p_index;
  logic [12:0] s3_c_index;
  logic [3:0]  s3_p_value;
  logic [3:0]  s3_c_value;
  logic        s3_conflict;
  logic        s3_match_s4;
  logic        s3_match_s3;

  logic [45:0] s4_address;
  logic [5:0]  s4_opcode;
  logic [13:0] s4_txn;
  logic [13:0] s4_requester;
  logic [4:0]  s4_slot;
  logic [12:0] s4_p_index;
  logic [12:0] s4_c_index;
  logic [3:0]  s4_p_value;
  logic [3:0]  s4_c_value;
  logic [4:0]  s4_sum;
  logic        s4_conflict;
  logic        s4_match_s3;

  logic [45:0] s5_address;
  logic [5:0]  s5_opcode;
  logic [13:0] s5_txn;
  logic [13:0] s5_requester;
  logic [4:0]  s5_slot;
  logic [5:0]  s5_tag;
  logic [3:0]  s5_confidence;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_issued <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s5_issued <= read_reserve;
    end
  end

  assign req_gate_enable = s1_valid | s2_valid | s3_valid | s4_valid;

  always_ff @(posedge clk_req) begin
    s2_address <= s1_data[45:0];
    s2_opcode <= s1_data[51:46];
    s2_requester <= s1_data[65:52];
    s2_txn <= s1_data[79:66];
    s2_slot <= alloc_slot;
    s2_p_index <= s1_p_index;
    s2_c_index <= s1_c_index;
  end

  // bank and nibble select
  logic [63:0] s2_p_word;
  logic [63:0] s2_c_word;
  logic [3:0]  s2_p_read;
  logic [3:0]  s2_c_read;
  logic [3:0]  s2_p_value;
  logic [3:0]  s2_c_value;

  assign s2_p_word = p_read_data[s2_p_index[12:11] * 64 +: 64];
  assign s2_c_word = c_read_data[s2_c_index[12:11] * 64 +: 64];
  assign s2_p_read = s2_p_word[s2_p_index[3:0] * 4 +: 4];
  assign s2_c_read = s2_c_word[s2_c_index[3:0] * 4 +: 4];

  // the read missed both the training of its own edge and that of this cycle
  always_comb begin
    if (train_valid && train_p_index == s2_p_index) begin
      s2_p_value = train_p_value;
    end else if (train_prev_valid && train_prev_p_index == s2_p_index) begin
      s2_p_value = train_prev_p_value;
    end else begin
      s2_p_value = s2_p_read;
    end

    if (train_valid && train_c_index == s2_c_index) begin
      s2_c_value = train_c_value;
    end else if (train_prev_valid && train_prev_c_index == s2_c_index) begin
      s2_c_value = train_prev_c_value;
    end else begin
      s2_c_value = s2_c_read;
    end
  end

  // line address against older requests not yet in the tracker
  logic s2_match_s3;
  logic s2_match_s4;
  logic s2_match_s5;

  assign lookup_address = s2_address;
  assign lookup_valid = s2_valid;

  assign s2_match_s3 = s3_valid & (s2_address == s3_address);
  assign s2_match_s4 = s4_valid & (s2_address == s4_address);
  assign s2_match_s5 = s5_issued & (s2_address == s5_address);

  always_ff @(posedge clk_req) begin
    s3_address <= s2_address;
    s3_opcode <= s2_opcode;
    s3_txn <= s2_txn;
    s3_requester <= s2_requester;
    s3_slot <= s2_slot;
    s3_p_index <= s2_p_index;
    s3_c_index <= s2_c_index;
    s3_p_value <= s2_p_value;
    s3_c_value <= s2_c_value;
    s3_conflict <= live_match | s2_match_s5;
    s3_match_s4 <= s2_match_s4;
    s3_match_s3 <= s2_match_s3;
  end

  // sum and forwarding into s4
  logic [4:0] s3_sum;
  logic [3:0] s3_p_forward;
  logic [3:0] s3_c_forward;

  assign s3_sum = {1'b0, s3_p_value} + {1'b0, s3_c_value};
  assign s3_p_forward = (train_valid && train_p_index == s3_p_index) ? train_p_value : s3_p_value;
  assign s3_c_forward = (train_valid && train_c_index == s3_c_index) ? train_c_value : s3_c_value;

  // the request matched at cycle 2 has now decided
  always_ff @(posedge clk_req) begin
    s4_address <= s3_address;
    s4_opcode <= s3_opcode;
    s4_txn <= s3_txn;
    s4_requester <= s3_requester;
    s4_slot <= s3_slot;
    s4_p_index <= s3_p_index;
    s4_c_index <= s3_c_index;
    s4_p_value <= s3_p_forward;
    s4_c_value <= s3_c_forward;
    s4_sum <= s3_sum;
    s4_conflict <= s3_conflict | (s3_match_s4 & s5_issued);
    s4_match_s3 <= s3_match_s3;
  end

  // decision
  logic predicted;
  logic conflict;

  assign predicted = s4_valid & (s4_sum >= threshold);
  assign conflict = s4_conflict | (s4_match_s3 & s5_issued);
  assign read_reserve = predicted & predict_enable & ~conflict & read_credit_ok & free_valid;

  // values go to the queue at the end of cycle 4, forwarding there is the queue's
  assign oq_write_valid = s4_valid;
  assign oq_write_slot = s4_slot;
  assign oq_write_p_index = s4_p_index;
  assign oq_write_c_index = s4_c_index;
  assign oq_write_p_value = s4_p_value;
  assign oq_write_c_value = s4_c_value;

  always_ff @(posedge clk_req) begin
    s5_address <= s4_address;
    s5_opcode <= s4_opcode;
    s5_txn <= s4_txn;
    s5_requester <= s4_requester;
    s5_slot <= s4_slot;
    s5_tag <= free_tag;
    s5_confidence <= s4_sum[4:1];
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      event_predicted <= 1'b0;
      event_issued <= 1'b0;
      event_suppressed <= 1'b0;
    end else begin
      event_predicted <= predicted;
      event_issued <= read_reserve;
      event_suppressed <= predicted & ~read_reserve;
    end
  end

  // read out and ready mark
  assign read_valid = s5_issued;
  assign read_tag = s5_tag;
  assign read_address = s5_address;
  assign read_opcode = s5_opcode;
  assign read_confidence = s5_confidence;
  assign read_txn = s5_txn;
  assign read_requester = s5_requester;

  // issue and tag reach the queue with the ready mark, a cycle after the decision
  assign oq_ready_valid = s5_valid;
  assign oq_ready_slot = s5_slot;
  assign oq_write_issued = s5_issued;
  assign oq_write_tag = s5_tag;

endmodule
