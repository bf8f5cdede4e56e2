module pmp_req_in (
  input  logic        clk_free,
  input  logic        rst,
  input  logic        ready,
  input  logic        req_valid,
  input  logic [95:0] req_data,
  input  logic        retire,
  output logic        req_credit,
  output logic        s1_valid,
  output logic [95:0] s1_data,
  output logic        event_request,
  output logic        error_no_credit
);

  logic [5:0] credits_to_return;
  logic [5:0] credits_at_sender;
  logic [5:0] credits_owed;
  logic       credit_send;
  logic       sender_has_credit;
  logic       accept;

  // credits owed to the mesh stop, one returned a cycle
  assign credits_owed = credits_to_return + {5'd0, retire};
  assign credit_send = ready & (credits_owed != 6'd0);

  // credits the mesh stop holds, none before ready
  assign sender_has_credit = credits_at_sender != 6'd0;
  assign accept = req_valid & sender_has_credit;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      credits_to_return <= 6'd32;
      credits_at_sender <= 6'd0;
      req_credit <= 1'b0;
      s1_valid <= 1'b0;
      error_no_credit <= 1'b0;
    end else begin
      credits_to_return <= credits_owed - {5'd0, credit_send};
      credits_at_sender <= credits_at_sender + {5'd0, req_credit} - {5'd0, accept};
      req_credit <= credit_send;
      s1_valid <= accept;
      error_no_credit <= req_valid & ready & ~sender_has_credit;
    end
  end

  // request register at the west edge
  always_ff @(posedge clk_free) begin
    if (req_valid) begin
      s1_data <= req_data;
    end
  end

  assign event_request = s1_valid;

endmodule
