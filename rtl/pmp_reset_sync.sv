module pmp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clock) begin
    stage_first <= reset_n_in;
    stage_second <= stage_first;
  end

  assign reset = ~stage_second;

endmodule
