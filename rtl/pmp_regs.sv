module pmp_regs (
  input  logic        clk_free,
  input  logic        clk_cfg,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        event_request,
  input  logic        event_predicted,
  input  logic        event_issued,
  input  logic        event_suppressed,
  input  logic        event_useful,
  input  logic        event_wasted_resolve,
  input  logic        event_wasted_answer,
  input  logic        error_no_credit,
  input  logic        error_slice_result,
  input  logic        error_sf_result,
  input  logic        error_answer,
  input  logic        error_credit_overflow,

  input  logic        ready,
  input  logic [6:0]  tracker_count,
  input  logic [5:0]  oq_count,
  input  logic [5:0]  buffer_count,

  output logic        predict_enable,
  output logic [4:0]  threshold,
  output logic [15:0] slice_mask,
  output logic [15:0] sf_mask,
  output logic        cfg_gate_enable
);

  localparam int COUNTS = 7;
  localparam int FIRST_COUNT = 4;

  localparam logic [11:2] ADDRESS_CTRL = 10'd0;
  localparam logic [11:2] ADDRESS_SLICE_MASK = 10'd1;
  localparam logic [11:2] ADDRESS_SF_MASK = 10'd2;
  localparam logic [11:2] ADDRESS_STATUS = 10'd3;

  logic [2:0]  increment [COUNTS];
  logic [31:0] count [COUNTS];
  logic        count_write [COUNTS];
  logic        register_write;
  logic        increment_any;
  logic [2:0]  wasted_sum;
  logic [2:0]  error_sum;
  logic [31:0] status;
  logic [31:0] read_word;

  // event pulses, registered beside the counters
  assign wasted_sum = {2'b0, event_wasted_resolve} + {2'b0, event_wasted_answer};
  assign error_sum = {2'b0, error_no_credit} + {2'b0, error_slice_result} + {2'b0, error_sf_result} + {2'b0, error_answer} + {2'b0, error_credit_overflow};

  always_ff @(posedge clk_free) begin
    if (rst) begin
      for (int index = 0; index < COUNTS; index++) begin
        increment[index] <= 3'd0;
      end
    end else begin
      increment[0] <= {2'b0, event_request};
      increment[1] <= {2'b0, event_predicted};
      increment[2] <= {2'b0, event_issued};
      increment[3] <= {2'b0, event_suppressed};
      increment[4] <= {2'b0, event_useful};
      increment[5] <= wasted_sum;
      increment[6] <= error_sum;
    end
  end

  always_comb begin
    increment_any = 1'b0;
    for (int index = 0; index < COUNTS; index++) begin
      increment_any = increment_any | (increment[index] != 3'd0);
    end
  end

  assign cfg_gate_enable = access_valid | increment_any;

  // configuration
  assign register_write = access_valid & access_write;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      predict_enable <= 1'b1;
      threshold <= 5'd16;
      slice_mask <= 16'hffff;
      sf_mask <= 16'hffff;
    end else if (register_write) begin
      if (access_address == ADDRESS_CTRL) begin
        predict_enable <= access_wdata[0];
        threshold <= access_wdata[12:8];
      end
      if (access_address == ADDRESS_SLICE_MASK) begin
        slice_mask <= access_wdata[15:0];
      end
      if (access_address == ADDRESS_SF_MASK) begin
        sf_mask <= access_wdata[15:0];
      end
    end
  end

  // a write wins over an increment of the same edge
  always_comb begin
    for (int index = 0; index < COUNTS; index++) begin
      count_write[index] = register_write & (access_address == 10'(FIRST_COUNT + index));
    end
  end

  always_ff @(posedge clk_cfg) begin
    for (int index = 0; index < COUNTS; index++) begin
      if (rst) begin
        count[index] <= 32'd0;
      end else if (count_write[index]) begin
        count[index] <= access_wdata;
      end else begin
        count[index] <= count[index] + {29'd0, increment[index]};
      end
    end
  end

  // read
  assign status = {2'b0, buffer_count, 2'b0, oq_count, 1'b0, tracker_count, 7'b0, ready};

  always_comb begin
    case (access_address)
      ADDRESS_CTRL: read_word = {19'd0, threshold, 7'd0, predict_enable};
      ADDRESS_SLICE_MASK: read_word = {16'd0, slice_mask};
      ADDRESS_SF_MASK: read_word = {16'd0, sf_mask};
      ADDRESS_STATUS: read_word = status;
      10'd4: read_word = count[0];
      10'd5: read_word = count[1];
      10'd6: read_word = count[2];
      10'd7: read_word = count[3];
      10'd8: read_word = count[4];
      10'd9: read_word = count[5];
      10'd10: read_word = count[6];
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (access_valid) begin
      access_rdata <= read_word;
    end
  end

endmodule
