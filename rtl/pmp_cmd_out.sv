module pmp_cmd_out (
  input  logic        clk_free,
  input  logic        clk_cmd,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ready,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mc_cmd_credit,

  input  logic        read_reserve,
  input  logic        read_valid,
  input  logic [5:0]  read_tag,
  input  logic [45:0] read_address,
  input  logic [5:0]  read_opcode,
  input  logic [3:0]  read_confidence,

  input  logic        cancel_request_valid,
  input  logic [5:0]  cancel_request_tag,
  input  logic [45:0] cancel_request_address,
  output logic        cancel_accept,

  output logic        read_credit_ok,
  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd,
  output logic        error_credit_overflow,
  output logic        cmd_gate_enable
);

  logic       credit_in;
  logic [5:0] credits;
  logic [5:0] credits_left;
  logic [6:0] credit_sum;
  logic       credit_overflow;
  logic       command_open;

  assign read_credit_ok = credits != 6'd0;

  // a cancel waits for the gate it opened and never takes the last credit from a read
  assign cancel_accept = cancel_request_valid & command_open & ~read_valid & (credits > {5'd0, read_reserve});

  assign credits_left = credits - {5'd0, read_reserve} - {5'd0, cancel_accept};
  assign credit_sum = {1'b0, credits_left} + {6'd0, credit_in};
  assign credit_overflow = credit_sum[6];

  // credits and valid
  always_ff @(posedge clk_free) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 6'd0;
      command_open <= 1'b0;
      mc_cmd_valid <= 1'b0;
      error_credit_overflow <= 1'b0;
    end else begin
      credit_in <= mc_cmd_credit;
      credits <= credit_overflow ? 6'd63 : credit_sum[5:0];
      command_open <= read_reserve | cancel_request_valid;
      mc_cmd_valid <= read_valid | cancel_accept;
      error_credit_overflow <= credit_overflow;
    end
  end

  assign cmd_gate_enable = command_open;

  // command register
  always_ff @(posedge clk_cmd) begin
    if (read_valid) begin
      mc_cmd <= {2'b01, read_tag, read_opcode, read_confidence, read_address};
    end else if (cancel_accept) begin
      mc_cmd <= {2'b10, cancel_request_tag, 10'd0, cancel_request_address};
    end
  end

endmodule
