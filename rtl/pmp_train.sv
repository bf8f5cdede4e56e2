module pmp_train (
  input  logic        clk_free,
  input  logic        clk_ctr,
  input  logic        rst,
  input  logic        s1_valid,
  input  logic        retire,
  input  logic [12:0] head_p_index,
  input  logic [12:0] head_c_index,
  input  logic [3:0]  head_p_value,
  input  logic [3:0]  head_c_value,
  input  logic        head_clean,
  output logic        write_valid,
  output logic [12:0] p_write_index,
  output logic [3:0]  p_write_value,
  output logic [12:0] c_write_index,
  output logic [3:0]  c_write_value,
  output logic        train_valid,
  output logic [12:0] train_p_index,
  output logic [3:0]  train_p_value,
  output logic [12:0] train_c_index,
  output logic [3:0]  train_c_value,
  output logic        train_prev_valid,
  output logic [12:0] train_prev_p_index,
  output logic [3:0]  train_prev_p_value,
  output logic [12:0] train_prev_c_index,
  output logic [3:0]  train_prev_c_value,
  output logic        ctr_gate_enable
);

  logic [3:0] p_next;
  logic [3:0] c_next;

  // saturating step
  always_comb begin
    if (head_clean) begin
      p_next = (head_p_value == 4'd15) ? 4'd15 : head_p_value + 4'd1;
      c_next = (head_c_value == 4'd15) ? 4'd15 : head_c_value + 4'd1;
    end else begin
      p_next = (head_p_value == 4'd0) ? 4'd0 : head_p_value - 4'd1;
      c_next = (head_c_value == 4'd0) ? 4'd0 : head_c_value - 4'd1;
    end
  end

  // broadcast and table write
  assign train_valid = retire;
  assign train_p_index = head_p_index;
  assign train_p_value = p_next;
  assign train_c_index = head_c_index;
  assign train_c_value = c_next;

  assign write_valid = retire;
  assign p_write_index = head_p_index;
  assign p_write_value = p_next;
  assign c_write_index = head_c_index;
  assign c_write_value = c_next;

  // previous training, for the read sampled on its edge
  always_ff @(posedge clk_free) begin
    if (rst) begin
      train_prev_valid <= 1'b0;
    end else begin
      train_prev_valid <= retire;
    end
  end

  always_ff @(posedge clk_ctr) begin
    train_prev_p_index <= head_p_index;
    train_prev_p_value <= p_next;
    train_prev_c_index <= head_c_index;
    train_prev_c_value <= c_next;
  end

  // the held training only serves a request entering cycle 2
  assign ctr_gate_enable = s1_valid;

endmodule
