module pmp_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic        clk_free,
  input  logic [3:0]  clk_trk,
  input  logic        clk_root,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold_open,

  input  logic        read_valid,
  input  logic [5:0]  read_tag,
  input  logic [45:0] read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  read_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0] read_txn,
  input  logic [13:0] read_requester,

  input  logic        lookup_valid,
  input  logic [45:0] lookup_address,
  output logic        live_match,
  output logic        free_valid,
  output logic [5:0]  free_tag,

  input  logic        resolve_valid,
  input  logic [5:0]  resolve_tag,
  input  logic        resolve_clean,
  output logic [63:0] answered_without_data,

  input  logic        answer_valid,
  input  logic [5:0]  answer_tag,
  input  logic        answer_beat,
  input  logic        answer_cancelled,
  input  logic        free_line_valid,
  input  logic [4:0]  free_line,
  output logic        line_allocate_valid,
  output logic [4:0]  line_allocate_line,
  output logic        beat_write_valid,
  output logic [4:0]  beat_write_line,
  output logic        beat_write_beat,
  output logic        line_drop_valid,
  output logic [4:0]  line_drop_line,
  output logic        line_sendable_a_valid,
  output logic [4:0]  line_sendable_a_line,
  output logic        line_sendable_b_valid,
  output logic [4:0]  line_sendable_b_line,
  output logic        payload_valid,
  output logic [4:0]  payload_line,
  output logic [13:0] payload_txn,
  output logic [13:0] payload_requester,

  output logic        cancel_request_valid,
  output logic [5:0]  cancel_request_tag,
  output logic [45:0] cancel_request_address,
  input  logic        cancel_accept,

  output logic        tracker_nodata_valid,
  output logic [13:0] tracker_nodata_txn,
  output logic [13:0] tracker_nodata_requester,

  output logic        event_useful,
  output logic        event_wasted_answer,
  output logic        error_answer,
  output logic [6:0]  tracker_count,
  output logic        trk_gate_enable
);

  // entry state, absent entries tied low
  logic [63:0] entry_valid;
  logic [63:0] entry_resolved;
  logic [63:0] entry_clean;
  logic [63:0] entry_beat0;
  logic [63:0] entry_answered;
  logic [63:0] entry_no_data;
  logic [63:0] entry_has_line;
  logic [63:0] entry_cancel;
  logic [4:0]  entry_line [64];
  logic [45:0] entry_address [64];

  // answer path
  logic        answer_entry_valid;
  logic        answer_entry_resolved;
  logic        answer_entry_clean;
  logic        answer_entry_beat0;
  logic        answer_entry_answered;
  logic        answer_entry_has_line;
  logic [4:0]  answer_entry_line;
  logic        answer_same_resolve;
  logic        answer_resolved;
  logic        answer_clean;
  logic        answer_in_order;
  logic        answer_ok;
  logic        answer_drop;
  logic        allocated_last;
  logic [5:0]  allocated_last_tag;
  logic        take_cancel;
  logic        take_beat0;
  logic        take_beat1;
  logic        line_take;
  logic        line_lost;
  logic        nodata_fire;
  logic        release_by_answer;

  // resolve path
  logic        resolve_entry_valid;
  logic        resolve_entry_answered;
  logic        resolve_entry_no_data;
  logic        resolve_entry_has_line;
  logic [4:0]  resolve_entry_line;
  logic        resolve_live;
  logic        release_by_resolve;
  logic        wasted_by_resolve;

  // free entry, cancel pick, address match
  logic [63:0] free_mask;
  logic [63:0] cancel_mask;
  logic [63:0] address_match;

  // payload row
  logic [63:0] payload_row;
  logic        payload_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] payload_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // counts and events
  logic [6:0]  count_next;
  logic        released_by_resolve;
  logic        released_by_answer;
  logic        useful_a;
  logic        useful_b;
  logic [5:0]  useful_pending;
  logic [5:0]  useful_total;
  logic        useful_emit;
  logic        busy;
  logic        lookup_cycle3;
  logic        lookup_cycle4;
  logic        allocate_coming;

  // entries
  for (genvar e = 0; e < 64; e++) begin : entry
    if (e < TRACKER_ENTRIES) begin : present
      logic        allocate_hit;
      logic        resolve_hit;
      logic        answer_hit;
      logic        cancel_hit;
      logic        release_hit;
      logic        valid_q;
      logic        resolved_q;
      logic        clean_q;
      logic        beat0_q;
      logic        answered_q;
      logic        no_data_q;
      logic        has_line_q;
      logic        cancel_q;
      logic [4:0]  line_q;
      logic [45:0] address_q;

      assign allocate_hit = read_valid & (read_tag == 6'(e));
      assign resolve_hit = resolve_valid & valid_q & (resolve_tag == 6'(e));
      assign answer_hit = answer_ok & (answer_tag == 6'(e));
      assign cancel_hit = cancel_accept & (cancel_request_tag == 6'(e));
      assign release_hit = (release_by_resolve & (resolve_tag == 6'(e))) | (release_by_answer & (answer_tag == 6'(e)));

      always_ff @(posedge clk_trk[e / 16]) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (allocate_hit) begin
          valid_q <= 1'b1;
        end else if (release_hit) begin
          valid_q <= 1'b0;
        end
      end

      always_ff @(posedge clk_trk[e / 16]) begin
        if (allocate_hit) begin
          resolved_q <= 1'b0;
          clean_q <= 1'b0;
          beat0_q <= 1'b0;
          answered_q <= 1'b0;
          no_data_q <= 1'b0;
          has_line_q <= 1'b0;
          cancel_q <= 1'b0;
          address_q <= read_address;
        end else begin
          if (resolve_hit) begin
            resolved_q <= 1'b1;
            clean_q <= resolve_clean;
          end
          if (answer_hit & take_beat0) begin
            beat0_q <= 1'b1;
          end
          if (answer_hit & (take_cancel | take_beat1)) begin
            answered_q <= 1'b1;
          end
          if (answer_hit & (take_cancel | line_lost)) begin
            no_data_q <= 1'b1;
          end
          if (answer_hit & line_take) begin
            has_line_q <= 1'b1;
            line_q <= free_line;
          end else if (resolve_hit & ~resolve_clean) begin
            has_line_q <= 1'b0;
          end
          // a cancel is owed only while no part of the answer has come
          if (resolve_hit & ~resolve_clean & ~beat0_q & ~answered_q & ~answer_hit) begin
            cancel_q <= 1'b1;
          end else if (cancel_hit | answer_hit) begin
            cancel_q <= 1'b0;
          end
        end
      end

      assign entry_valid[e] = valid_q;
      assign entry_resolved[e] = resolved_q;
      assign entry_clean[e] = clean_q;
      assign entry_beat0[e] = beat0_q;
      assign entry_answered[e] = answered_q;
      assign entry_no_data[e] = no_data_q;
      assign entry_has_line[e] = has_line_q;
      assign entry_cancel[e] = cancel_q;
      assign entry_line[e] = line_q;
      assign entry_address[e] = address_q;
    end else begin : absent
      assign entry_valid[e] = 1'b0;
      assign entry_resolved[e] = 1'b0;
      assign entry_clean[e] = 1'b0;
      assign entry_beat0[e] = 1'b0;
      assign entry_answered[e] = 1'b0;
      assign entry_no_data[e] = 1'b0;
      assign entry_has_line[e] = 1'b0;
      assign entry_cancel[e] = 1'b0;
      assign entry_line[e] = 5'd0;
      assign entry_address[e] = 46'd0;
    end
  end

  // answer in data-path cycle 1
  // the answer was on the port a cycle ago, so an entry allocated at the end of that cycle had no read waiting yet
  assign answer_entry_valid = entry_valid[answer_tag] & ~(allocated_last & (allocated_last_tag == answer_tag));
  assign answer_entry_resolved = entry_resolved[answer_tag];
  assign answer_entry_clean = entry_clean[answer_tag];
  assign answer_entry_beat0 = entry_beat0[answer_tag];
  assign answer_entry_answered = entry_answered[answer_tag];
  assign answer_entry_has_line = entry_has_line[answer_tag];
  assign answer_entry_line = entry_line[answer_tag];

  assign answer_same_resolve = resolve_valid & (resolve_tag == answer_tag);
  assign answer_resolved = answer_entry_resolved | answer_same_resolve;
  assign answer_clean = answer_entry_resolved ? answer_entry_clean : resolve_clean;
  assign answer_drop = answer_resolved & ~answer_clean;

  assign answer_in_order = (answer_beat & ~answer_cancelled) ? answer_entry_beat0 : ~answer_entry_beat0;
  assign answer_ok = answer_valid & answer_entry_valid & ~answer_entry_answered & answer_in_order;
  assign take_cancel = answer_ok & answer_cancelled;
  assign take_beat0 = answer_ok & ~answer_cancelled & ~answer_beat;
  assign take_beat1 = answer_ok & ~answer_cancelled & answer_beat;

  assign line_take = take_beat0 & ~answer_drop & free_line_valid;
  assign line_lost = take_beat0 & ~answer_drop & ~free_line_valid;
  assign nodata_fire = answer_resolved & answer_clean & (take_cancel | line_lost);
  assign release_by_answer = (take_cancel | take_beat1) & answer_resolved;

  assign line_allocate_valid = line_take;
  assign line_allocate_line = free_line;
  assign beat_write_valid = line_take | (take_beat1 & answer_entry_has_line & ~answer_drop);
  assign beat_write_line = line_take ? free_line : answer_entry_line;
  assign beat_write_beat = answer_beat;
  assign line_sendable_b_valid = line_take & answer_resolved & answer_clean;
  assign line_sendable_b_line = free_line;

  // resolve from retirement
  assign resolve_entry_valid = entry_valid[resolve_tag];
  assign resolve_entry_answered = entry_answered[resolve_tag];
  assign resolve_entry_no_data = entry_no_data[resolve_tag];
  assign resolve_entry_has_line = entry_has_line[resolve_tag];
  assign resolve_entry_line = entry_line[resolve_tag];

  assign resolve_live = resolve_valid & resolve_entry_valid;
  assign line_sendable_a_valid = resolve_live & resolve_clean & resolve_entry_has_line;
  assign line_sendable_a_line = resolve_entry_line;
  assign line_drop_valid = resolve_live & ~resolve_clean & resolve_entry_has_line;
  assign line_drop_line = resolve_entry_line;
  assign release_by_resolve = resolve_live & resolve_entry_answered;
  assign wasted_by_resolve = resolve_live & resolve_clean & resolve_entry_no_data;

  assign answered_without_data = entry_valid & entry_no_data;

  // lowest free entry for cycle 4
  always_comb begin
    free_mask = ~entry_valid;
    for (int e = 0; e < 64; e++) begin
      if (e >= TRACKER_ENTRIES) begin
        free_mask[e] = 1'b0;
      end
    end
    if (read_valid) begin
      free_mask[read_tag] = 1'b0;
    end
  end

  always_comb begin
    free_valid = |free_mask;
    free_tag = lowest_index(free_mask);
  end

  // cancels, lowest entry first
  assign cancel_mask = entry_valid & entry_cancel;
  assign cancel_request_valid = |cancel_mask;
  assign cancel_request_tag = lowest_index(cancel_mask);
  assign cancel_request_address = entry_address[cancel_request_tag];

  // address check for cycle 2
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      address_match[e] = entry_valid[e] & (entry_address[e] == lookup_address);
    end
  end

  assign live_match = lookup_valid & (|address_match);

  // payload rows
  assign payload_row = {36'd0, read_txn, read_requester};
  assign payload_read = answer_valid & (answer_cancelled | ~answer_beat);

  pmp_sram_64x64 u_payload (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (payload_read),
    .read_row     (answer_tag),
    .read_data    (payload_read_data),
    .write_enable (read_valid),
    .write_row    (read_tag),
    .write_data   (payload_row),
    .write_mask   ({64{1'b1}})
  );

  assign payload_txn = payload_read_data[27:14];
  assign payload_requester = payload_read_data[13:0];
  assign tracker_nodata_txn = payload_read_data[27:14];
  assign tracker_nodata_requester = payload_read_data[13:0];

  // releases leave the count a cycle late, which only holds the gate open a cycle longer
  assign count_next = tracker_count + {6'd0, read_valid} - {6'd0, released_by_resolve} - {6'd0, released_by_answer};

  // two lines can become sendable in one cycle, so useful events queue here
  assign useful_total = useful_pending + {5'd0, useful_a} + {5'd0, useful_b};
  assign useful_emit = useful_total != 6'd0;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      tracker_count <= 7'd0;
      busy <= 1'b0;
      lookup_cycle3 <= 1'b0;
      lookup_cycle4 <= 1'b0;
      allocate_coming <= 1'b0;
      allocated_last <= 1'b0;
      tracker_nodata_valid <= 1'b0;
      payload_valid <= 1'b0;
      released_by_resolve <= 1'b0;
      released_by_answer <= 1'b0;
      useful_a <= 1'b0;
      useful_b <= 1'b0;
      useful_pending <= 6'd0;
      event_useful <= 1'b0;
      event_wasted_answer <= 1'b0;
      error_answer <= 1'b0;
    end else begin
      tracker_count <= count_next;
      busy <= count_next != 7'd0;
      lookup_cycle3 <= lookup_valid;
      lookup_cycle4 <= lookup_cycle3;
      allocate_coming <= lookup_cycle4;
      allocated_last <= read_valid;
      tracker_nodata_valid <= nodata_fire;
      payload_valid <= line_take;
      released_by_resolve <= release_by_resolve;
      released_by_answer <= release_by_answer;
      useful_a <= line_sendable_a_valid;
      useful_b <= line_sendable_b_valid;
      useful_pending <= useful_total - {5'd0, useful_emit};
      event_useful <= useful_emit;
      event_wasted_answer <= tracker_nodata_valid | wasted_by_resolve;
      error_answer <= answer_valid & ~answer_ok;
    end
  end

  always_ff @(posedge clk_free) begin
    if (line_take) begin
      payload_line <= free_line;
    end
  end

  always_ff @(posedge clk_free) begin
    allocated_last_tag <= read_tag;
  end

  // a lookup in cycle 2 opens the gate for its allocation at the end of cycle 5
  assign trk_gate_enable = busy | allocate_coming;

  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    group_any = 8'd0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8 * g +: 8];
      group_low[g] = lowest_in_byte(bits[8 * g +: 8]);
    end
    group = lowest_in_byte(group_any);
    lowest_index = {group, group_low[group]};
  endfunction

  function automatic logic [2:0] lowest_in_byte(input logic [7:0] bits);
    lowest_in_byte = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest_in_byte = 3'(b);
      end
    end
  endfunction

endmodule
