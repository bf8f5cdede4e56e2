`timescale 1ns/1ps

module scan_shift_tb;

  int flush_cycles = 800;
  int pattern_cycles = 800;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [31:0] state = 32'h2545_f491;

  pacarana_mp dut (
    .core_clk         (1'b0),
    .core_rst_n       (1'b1),
    .hclk             (1'b0),
    .hresetn          (1'b1),
    .scan_clk         (scan_clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (1'b0),
    .req_data         (96'd0),
    .lkp_slice_valid  (1'b0),
    .lkp_slice_result (16'd0),
    .lkp_sf_valid     (1'b0),
    .lkp_sf_result    (16'd0),
    .mc_cmd_credit    (1'b0),
    .mc_ret_valid     (1'b0),
    .mc_ret_tag       (6'd0),
    .mc_ret_beat      (1'b0),
    .mc_ret_cancelled (1'b0),
    .mc_ret_data      (256'd0),
    .hsel             (1'b0),
    .haddr            (12'd0),
    .htrans           (2'd0),
    .hwrite           (1'b0),
    .hsize            (3'd0),
    .hwdata           (32'd0),
    .hready           (1'b1)
  );

  // 100 MHz scan clock
  always #5 scan_clk = ~scan_clk;

  // scan_out is sampled and scan_in driven at each falling edge, so a chain of L flops
  // shows at cycle k the bit driven at cycle k - L
  initial begin
    void'($value$plusargs("flush=%d", flush_cycles));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    for (int cycle = 0; cycle < flush_cycles + pattern_cycles; cycle++) begin
      @(negedge scan_clk);
      if (cycle < flush_cycles) begin
        scan_in = (cycle % 4 < 2) ? 16'h0000 : 16'hffff;
      end else begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in = state[15:0];
      end
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
