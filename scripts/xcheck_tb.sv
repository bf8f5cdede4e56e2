`timescale 1ns/1ps

package xcheck_state;
  bit core_armed;
  int gates_watched;
  int unknown_enables;
endpackage

// bound to every clock gate cell by scripts/gate_binds.py; the cell's own clock is the ungated root
module xcheck_gate_monitor (
  input logic CLK,
  input logic ENA
);

  initial xcheck_state::gates_watched++;

  always @(posedge CLK) begin
    if (xcheck_state::core_armed && $isunknown(ENA)) begin
      if (xcheck_state::unknown_enables < 20) begin
        $display("XCHECK unknown gate enable %m at %0t", $time);
      end
      xcheck_state::unknown_enables++;
    end
  end

endmodule

module xcheck_tb;

  localparam int REQUESTS = 24;
  localparam int LOOKUP_DELAY = 5;
  localparam int MEMORY_DELAY = 20;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         req_valid = 1'b0;
  logic [95:0]  req_data = '0;
  logic         lkp_slice_valid = 1'b0;
  logic [15:0]  lkp_slice_result = '0;
  logic         lkp_sf_valid = 1'b0;
  logic [15:0]  lkp_sf_result = '0;
  logic         mc_cmd_credit = 1'b0;
  logic         mc_ret_valid = 1'b0;
  logic [5:0]   mc_ret_tag = '0;
  logic         mc_ret_beat = 1'b0;
  logic         mc_ret_cancelled = 1'b0;
  logic [255:0] mc_ret_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;

  wire [15:0]  scan_out;
  wire         req_credit;
  wire         mc_cmd_valid;
  wire [63:0]  mc_cmd;
  wire         rsp_data_valid;
  wire         rsp_data_last;
  wire [13:0]  rsp_data_txn;
  wire [13:0]  rsp_data_requester;
  wire [255:0] rsp_data;
  wire         rsp_nodata_valid;
  wire [13:0]  rsp_nodata_txn;
  wire [13:0]  rsp_nodata_requester;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;

  pacarana_mp dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_clk             (1'b0),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'd0),
    .scan_out             (scan_out),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_credit           (req_credit),
    .lkp_slice_valid      (lkp_slice_valid),
    .lkp_slice_result     (lkp_slice_result),
    .lkp_sf_valid         (lkp_sf_valid),
    .lkp_sf_result        (lkp_sf_result),
    .mc_cmd_valid         (mc_cmd_valid),
    .mc_cmd               (mc_cmd),
    .mc_cmd_credit        (mc_cmd_credit),
    .mc_ret_valid         (mc_ret_valid),
    .mc_ret_tag           (mc_ret_tag),
    .mc_ret_beat          (mc_ret_beat),
    .mc_ret_cancelled     (mc_ret_cancelled),
    .mc_ret_data          (mc_ret_data),
    .rsp_data_valid       (rsp_data_valid),
    .rsp_data_last        (rsp_data_last),
    .rsp_data_txn         (rsp_data_txn),
    .rsp_data_requester   (rsp_data_requester),
    .rsp_data             (rsp_data),
    .rsp_nodata_valid     (rsp_nodata_valid),
    .rsp_nodata_txn       (rsp_nodata_txn),
    .rsp_nodata_requester (rsp_nodata_requester),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp)
  );

  always #0.625 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #2.5 hclk = ~hclk;
  end

  // unknown control outputs
  bit hclk_armed;
  int unknown_core_cycles;
  int unknown_ahb_cycles;

  always @(posedge core_clk) begin
    if (xcheck_state::core_armed && $isunknown({req_credit, rsp_data_valid, rsp_nodata_valid, mc_cmd_valid})) begin
      if (unknown_core_cycles < 20) begin
        $display("XCHECK unknown core output at %0t: req_credit %b rsp_data_valid %b rsp_nodata_valid %b mc_cmd_valid %b",
                 $time, req_credit, rsp_data_valid, rsp_nodata_valid, mc_cmd_valid);
      end
      unknown_core_cycles++;
    end
  end

  always @(posedge hclk) begin
    if (hclk_armed && $isunknown({hreadyout, hresp})) begin
      if (unknown_ahb_cycles < 20) begin
        $display("XCHECK unknown AHB output at %0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
      end
      unknown_ahb_cycles++;
    end
  end

  // request credits
  int credits;
  always @(posedge core_clk) begin
    credits <= credits + int'(req_credit === 1'b1) - int'(req_valid);
  end

  // lookup results, in request order, a fixed delay after each request
  int accepted;
  int results_due[$];
  longint cycle;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (req_valid) begin
      results_due.push_back(int'(cycle) + LOOKUP_DELAY);
      accepted <= accepted + 1;
    end
    lkp_slice_valid <= 1'b0;
    lkp_sf_valid <= 1'b0;
    if (results_due.size() > 0 && results_due[0] <= cycle) begin
      void'(results_due.pop_front());
      lkp_slice_valid <= 1'b1;
      lkp_sf_valid <= 1'b1;
      lkp_slice_result <= (results_due.size() % 3 == 0) ? 16'h0001 : 16'h0000;
      lkp_sf_result <= 16'h0000;
    end
  end

  // memory controller: every read answered with two beats
  int reads;
  int cancels;
  int beats;
  longint answer_cycle[$];
  logic [5:0] answer_tag[$];
  logic answer_beat[$];
  always @(posedge core_clk) begin
    if (mc_cmd_valid === 1'b1 && mc_cmd[62] === 1'b1) begin
      answer_cycle.push_back(cycle + MEMORY_DELAY);
      answer_tag.push_back(mc_cmd[61:56]);
      answer_beat.push_back(1'b0);
      answer_cycle.push_back(cycle + MEMORY_DELAY + 1);
      answer_tag.push_back(mc_cmd[61:56]);
      answer_beat.push_back(1'b1);
      reads <= reads + 1;
    end
    if (mc_cmd_valid === 1'b1 && mc_cmd[63] === 1'b1) begin
      cancels <= cancels + 1;
    end
    mc_ret_valid <= 1'b0;
    if (answer_cycle.size() > 0 && answer_cycle[0] <= cycle) begin
      void'(answer_cycle.pop_front());
      mc_ret_valid <= 1'b1;
      mc_ret_tag <= answer_tag.pop_front();
      mc_ret_beat <= answer_beat.pop_front();
      mc_ret_data <= {8{cycle[31:0]}};
      beats <= beats + 1;
    end
  end

  // responses
  int data_beats;
  int nodata;
  always @(posedge core_clk) begin
    data_beats <= data_beats + int'(rsp_data_valid === 1'b1);
    nodata <= nodata + int'(rsp_nodata_valid === 1'b1);
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one AHB-Lite transfer; hresp is sampled at the end of the data phase
  int ahb_errors;
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'd2;
    haddr <= address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    wait_cycles = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && wait_cycles < 200) begin
      @(posedge hclk);
      wait_cycles++;
    end
    if (hresp === 1'b1) ahb_errors++;
  endtask

  initial begin
    // both resets at once, then each domain's reset has acted after 8 of its cycles
    fork
      begin
        core_cycles(8);
        xcheck_state::core_armed = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        hclk_armed = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // an access while the tables initialize gets ERROR
    ahb_transfer(1'b0, 12'h00c, 32'd0);

    // first command credits 8 cycles after the reset ends
    core_cycles(8);
    repeat (16) begin
      @(negedge core_clk);
      mc_cmd_credit = 1'b1;
      @(negedge core_clk);
      mc_cmd_credit = 1'b0;
    end

    // idle until the credits are back
    wait (credits >= 32);
    core_cycles(40);
    ahb_transfer(1'b1, 12'h000, 32'h0000_1001);
    ahb_transfer(1'b0, 12'h00c, 32'd0);

    // a few requests, back to back and apart
    for (int index = 0; index < REQUESTS; index++) begin
      @(negedge core_clk);
      while (credits <= 0) @(negedge core_clk);
      req_valid = 1'b1;
      req_data = {16'(index * 7), 14'(index), 14'(100 + index), 6'd1, 46'(64'h1000 + index * 64'h41)};
      @(negedge core_clk);
      req_valid = 1'b0;
      if (index % 4 == 3) core_cycles(12);
    end
    core_cycles(200);
    ahb_transfer(1'b0, 12'h010, 32'd0);
    core_cycles(20);

    $display("FIGURE xcheck_requests %0d", accepted);
    $display("FIGURE xcheck_reads %0d", reads);
    $display("FIGURE xcheck_data_beats %0d", data_beats);
    $display("FIGURE xcheck_nodata %0d", nodata);
    $display("FIGURE xcheck_ahb_errors %0d", ahb_errors);
    $display("FIGURE gates_watched %0d", xcheck_state::gates_watched);
    $display("FIGURE unknown_core_output_cycles %0d", unknown_core_cycles);
    $display("FIGURE unknown_ahb_output_cycles %0d", unknown_ahb_cycles);
    $display("FIGURE unknown_gate_enables %0d", xcheck_state::unknown_enables);
    $display("XCHECK END");
    $finish;
  end

  // a hung access ends the run without its end line
  initial begin
    #20us;
    $display("XCHECK watchdog expired");
    $finish;
  end

endmodule
