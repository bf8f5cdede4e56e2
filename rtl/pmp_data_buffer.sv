module pmp_data_buffer (
  input  logic         clk_free,
  input  logic         clk_buf,
  input  logic         clk_root,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_open,
  input  logic         ready,

  input  logic         mc_ret_valid,
  input  logic [5:0]   mc_ret_tag,
  input  logic         mc_ret_beat,
  input  logic         mc_ret_cancelled,
  input  logic [255:0] mc_ret_data,

  output logic         answer_valid,
  output logic [5:0]   answer_tag,
  output logic         answer_beat,
  output logic         answer_cancelled,
  output logic         free_line_valid,
  output logic [4:0]   free_line,

  input  logic         line_allocate_valid,
  input  logic [4:0]   line_allocate_line,
  input  logic         beat_write_valid,
  input  logic [4:0]   beat_write_line,
  input  logic         beat_write_beat,
  input  logic         line_drop_valid,
  input  logic [4:0]   line_drop_line,
  input  logic         line_sendable_a_valid,
  input  logic [4:0]   line_sendable_a_line,
  input  logic         line_sendable_b_valid,
  input  logic [4:0]   line_sendable_b_line,
  input  logic         payload_valid,
  input  logic [4:0]   payload_line,
  input  logic [13:0]  payload_txn,
  input  logic [13:0]  payload_requester,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [13:0]  beat_txn,
  output logic [13:0]  beat_requester,
  output logic [255:0] beat_data,
  output logic [5:0]   buffer_count,
  output logic         buf_gate_enable
);

  // answer capture at the east edge
  logic         capture_valid;
  logic [5:0]   capture_tag;
  logic         capture_beat;
  logic         capture_cancelled;
  logic [255:0] capture_data;

  // line state
  logic [31:0]  line_allocated;
  logic [31:0]  line_sendable;
  logic [31:0]  line_beat1;
  logic [31:0]  line_sent0;
  logic [31:0]  allocated_next;
  logic [31:0]  sendable_next;
  logic [31:0]  beat1_next;
  logic [31:0]  sent0_next;
  logic [13:0]  line_txn [32];
  logic [13:0]  line_requester [32];

  // send pick
  logic [31:0]  eligible;
  logic [31:0]  eligible_ahead;
  logic [4:0]   pointer;
  logic         pointer_passed;
  logic         dropped;
  logic         pick_valid;
  logic [4:0]   pick_ahead_line;
  logic [4:0]   pick_first_line;
  logic [4:0]   pick_line;
  logic         pick_beat;
  logic         pick_last;
  logic         read_pending;
  logic [4:0]   read_line;
  logic         read_beat;
  logic [255:0] read_data;
  logic [5:0]   count_next;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= mc_ret_valid & ready;
    end
  end

  always_ff @(posedge clk_free) begin
    if (mc_ret_valid) begin
      capture_tag <= mc_ret_tag;
      capture_beat <= mc_ret_beat;
      capture_cancelled <= mc_ret_cancelled;
      capture_data <= mc_ret_data;
    end
  end

  assign answer_valid = capture_valid;
  assign answer_tag = capture_tag;
  assign answer_beat = capture_beat;
  assign answer_cancelled = capture_cancelled;

  // lowest free line
  assign free_line_valid = ~&line_allocated;
  assign free_line = lowest_index(~line_allocated);

  // round robin from the last line picked, which keeps its turn until its second beat leaves
  always_comb begin
    eligible = line_allocated & line_sendable & (~line_sent0 | line_beat1);
    for (int line = 0; line < 32; line++) begin
      if (pointer_passed) begin
        eligible_ahead[line] = eligible[line] & (5'(line) > pointer);
      end else begin
        eligible_ahead[line] = eligible[line] & (5'(line) >= pointer);
      end
    end
    pick_valid = |eligible;
    pick_ahead_line = lowest_index(eligible_ahead);
    pick_first_line = lowest_index(eligible);
    if (|eligible_ahead) begin
      pick_line = pick_ahead_line;
      pick_beat = line_sent0[pick_ahead_line];
    end else begin
      pick_line = pick_first_line;
      pick_beat = line_sent0[pick_first_line];
    end
    pick_last = pick_valid & pick_beat;
  end

  // line state next
  always_comb begin
    for (int line = 0; line < 32; line++) begin
      if (line_allocate_valid && line_allocate_line == 5'(line)) begin
        allocated_next[line] = 1'b1;
        sendable_next[line] = line_sendable_b_valid;
        beat1_next[line] = 1'b0;
        sent0_next[line] = 1'b0;
      end else begin
        allocated_next[line] = line_allocated[line];
        sendable_next[line] = line_sendable[line];
        beat1_next[line] = line_beat1[line];
        sent0_next[line] = line_sent0[line];
        if (line_drop_valid && line_drop_line == 5'(line)) begin
          allocated_next[line] = 1'b0;
        end
        if (pick_last && pick_line == 5'(line)) begin
          allocated_next[line] = 1'b0;
        end
        if (line_sendable_a_valid && line_sendable_a_line == 5'(line)) begin
          sendable_next[line] = 1'b1;
        end
        if (line_sendable_b_valid && line_sendable_b_line == 5'(line)) begin
          sendable_next[line] = 1'b1;
        end
        if (beat_write_valid && beat_write_beat && beat_write_line == 5'(line)) begin
          beat1_next[line] = 1'b1;
        end
        if (pick_valid && !pick_beat && pick_line == 5'(line)) begin
          sent0_next[line] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_buf) begin
    if (rst) begin
      line_allocated <= 32'd0;
      pointer <= 5'd0;
      pointer_passed <= 1'b0;
    end else begin
      line_allocated <= allocated_next;
      if (pick_valid) begin
        pointer <= pick_line;
        pointer_passed <= pick_beat;
      end
    end
  end

  always_ff @(posedge clk_buf) begin
    line_sendable <= sendable_next;
    line_beat1 <= beat1_next;
    line_sent0 <= sent0_next;
  end

  // payload of each line, read from the tracker at beat 0
  always_ff @(posedge clk_buf) begin
    if (payload_valid) begin
      line_txn[payload_line] <= payload_txn;
      line_requester[payload_line] <= payload_requester;
    end
  end

  // line L beat b in row 2L+b of every quarter
  for (genvar quarter = 0; quarter < 4; quarter++) begin : quarter_sram
    pmp_sram_64x64 u_buffer (
      .clk          (clk_root),
      .test_enable  (scan_en),
      .hold_open    (hold_open),
      .read_enable  (pick_valid),
      .read_row     ({pick_line, pick_beat}),
      .read_data    (read_data[64 * quarter +: 64]),
      .write_enable (beat_write_valid),
      .write_row    ({beat_write_line, beat_write_beat}),
      .write_data   (capture_data[64 * quarter +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  // read stage and read register
  always_ff @(posedge clk_free) begin
    if (rst) begin
      read_pending <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_pending <= pick_valid;
      beat_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_buf) begin
    if (pick_valid) begin
      read_line <= pick_line;
      read_beat <= pick_beat;
    end
  end

  always_ff @(posedge clk_buf) begin
    if (read_pending) begin
      beat_last <= read_beat;
      beat_txn <= line_txn[read_line];
      beat_requester <= line_requester[read_line];
      beat_data <= read_data;
    end
  end

  // lines leave the count a cycle late, which only holds the gate open a cycle longer
  assign count_next = buffer_count + {5'd0, line_allocate_valid} - {5'd0, dropped} - {5'd0, read_pending & read_beat};

  always_ff @(posedge clk_free) begin
    if (rst) begin
      buffer_count <= 6'd0;
      dropped <= 1'b0;
    end else begin
      buffer_count <= count_next;
      dropped <= line_drop_valid;
    end
  end

  assign buf_gate_enable = capture_valid | read_pending | (buffer_count != 6'd0);

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [3:0] group_any;
    logic [2:0] group_low [4];
    logic [1:0] group;
    group_any = 4'd0;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[8 * g +: 8];
      group_low[g] = lowest_in_byte(bits[8 * g +: 8]);
    end
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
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
