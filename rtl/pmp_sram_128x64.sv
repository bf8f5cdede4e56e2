module pmp_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        hold_open,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  pmp_clock_gate u_read_gate (
    .clock       (clk),
    .enable      (read_enable | hold_open),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  pmp_clock_gate u_write_gate (
    .clock       (clk),
    .enable      (write_enable | hold_open),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
