module pmp_rsp_out (
  input  logic         clk_free,
  input  logic         clk_rsp,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [13:0]  beat_txn,
  input  logic [13:0]  beat_requester,
  input  logic [255:0] beat_data,

  input  logic         tracker_nodata_valid,
  input  logic [13:0]  tracker_nodata_txn,
  input  logic [13:0]  tracker_nodata_requester,
  input  logic         oq_nodata_valid,
  input  logic [13:0]  oq_nodata_txn,
  input  logic [13:0]  oq_nodata_requester,

  output logic         rsp_data_valid,
  output logic         rsp_data_last,
  output logic [13:0]  rsp_data_txn,
  output logic [13:0]  rsp_data_requester,
  output logic [255:0] rsp_data,
  output logic         rsp_nodata_valid,
  output logic [13:0]  rsp_nodata_txn,
  output logic [13:0]  rsp_nodata_requester,
  output logic         rsp_gate_enable
);

  // valids
  always_ff @(posedge clk_free) begin
    if (rst) begin
      rsp_data_valid <= 1'b0;
      rsp_nodata_valid <= 1'b0;
    end else begin
      rsp_data_valid <= beat_valid;
      rsp_nodata_valid <= tracker_nodata_valid | oq_nodata_valid;
    end
  end

  // data beat, behind the rsp gate
  always_ff @(posedge clk_rsp) begin
    if (beat_valid) begin
      rsp_data_last <= beat_last;
      rsp_data_txn <= beat_txn;
      rsp_data_requester <= beat_requester;
      rsp_data <= beat_data;
    end
  end

  assign rsp_gate_enable = beat_valid;

  // no-data payload stays on the free clock because retirement decides it in its own cycle
  always_ff @(posedge clk_free) begin
    if (tracker_nodata_valid) begin
      rsp_nodata_txn <= tracker_nodata_txn;
      rsp_nodata_requester <= tracker_nodata_requester;
    end else if (oq_nodata_valid) begin
      rsp_nodata_txn <= oq_nodata_txn;
      rsp_nodata_requester <= oq_nodata_requester;
    end
  end

endmodule
