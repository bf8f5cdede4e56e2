module pmp_counter_tables (
  input  logic         clk_root,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_open,
  input  logic [3:0]   p_read_enable,
  input  logic [6:0]   p_read_row,
  output logic [255:0] p_read_data,
  input  logic [3:0]   c_read_enable,
  input  logic [6:0]   c_read_row,
  output logic [255:0] c_read_data,
  input  logic         write_valid,
  input  logic [12:0]  p_write_index,
  input  logic [3:0]   p_write_value,
  input  logic [12:0]  c_write_index,
  input  logic [3:0]   c_write_value,
  output logic         init_active,
  output logic         ready
);

  logic [6:0]  init_row;
  logic [3:0]  p_write_enable;
  logic [3:0]  c_write_enable;
  logic [6:0]  p_write_row;
  logic [6:0]  c_write_row;
  logic [63:0] p_write_data;
  logic [63:0] c_write_data;
  logic [63:0] p_write_mask;
  logic [63:0] c_write_mask;

  // initialization sequencer
  always_ff @(posedge clk_free) begin
    if (rst) begin
      init_row <= 7'd0;
      init_active <= 1'b1;
      ready <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // init fills whole rows with 8, a training writes one nibble
  always_comb begin
    if (init_active) begin
      p_write_enable = 4'b1111;
      c_write_enable = 4'b1111;
      p_write_row = init_row;
      c_write_row = init_row;
      p_write_data = {16{4'd8}};
      c_write_data = {16{4'd8}};
      p_write_mask = {64{1'b1}};
      c_write_mask = {64{1'b1}};
    end else begin
      p_write_enable = {4{write_valid}} & (4'b0001 << p_write_index[12:11]);
      c_write_enable = {4{write_valid}} & (4'b0001 << c_write_index[12:11]);
      p_write_row = p_write_index[10:4];
      c_write_row = c_write_index[10:4];
      p_write_data = {16{p_write_value}};
      c_write_data = {16{c_write_value}};
      p_write_mask = 64'hF << {p_write_index[3:0], 2'b00};
      c_write_mask = 64'hF << {c_write_index[3:0], 2'b00};
    end
  end

  // table p, page number
  pmp_sram_128x64 u_table_p_bank0 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (p_read_enable[0]),
    .read_row     (p_read_row),
    .read_data    (p_read_data[63:0]),
    .write_enable (p_write_enable[0]),
    .write_row    (p_write_row),
    .write_data   (p_write_data),
    .write_mask   (p_write_mask)
  );

  pmp_sram_128x64 u_table_p_bank1 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (p_read_enable[1]),
    .read_row     (p_read_row),
    .read_data    (p_read_data[127:64]),
    .write_enable (p_write_enable[1]),
    .write_row    (p_write_row),
    .write_data   (p_write_data),
    .write_mask   (p_write_mask)
  );

  pmp_sram_128x64 u_table_p_bank2 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (p_read_enable[2]),
    .read_row     (p_read_row),
    .read_data    (p_read_data[191:128]),
    .write_enable (p_write_enable[2]),
    .write_row    (p_write_row),
    .write_data   (p_write_data),
    .write_mask   (p_write_mask)
  );

  pmp_sram_128x64 u_table_p_bank3 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (p_read_enable[3]),
    .read_row     (p_read_row),
    .read_data    (p_read_data[255:192]),
    .write_enable (p_write_enable[3]),
    .write_row    (p_write_row),
    .write_data   (p_write_data),
    .write_mask   (p_write_mask)
  );

  // table c, pc hash
  pmp_sram_128x64 u_table_c_bank0 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (c_read_enable[0]),
    .read_row     (c_read_row),
    .read_data    (c_read_data[63:0]),
    .write_enable (c_write_enable[0]),
    .write_row    (c_write_row),
    .write_data   (c_write_data),
    .write_mask   (c_write_mask)
  );

  pmp_sram_128x64 u_table_c_bank1 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (c_read_enable[1]),
    .read_row     (c_read_row),
    .read_data    (c_read_data[127:64]),
    .write_enable (c_write_enable[1]),
    .write_row    (c_write_row),
    .write_data   (c_write_data),
    .write_mask   (c_write_mask)
  );

  pmp_sram_128x64 u_table_c_bank2 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (c_read_enable[2]),
    .read_row     (c_read_row),
    .read_data    (c_read_data[191:128]),
    .write_enable (c_write_enable[2]),
    .write_row    (c_write_row),
    .write_data   (c_write_data),
    .write_mask   (c_write_mask)
  );

  pmp_sram_128x64 u_table_c_bank3 (
    .clk          (clk_root),
    .test_enable  (scan_en),
    .hold_open    (hold_open),
    .read_enable  (c_read_enable[3]),
    .read_row     (c_read_row),
    .read_data    (c_read_data[255:192]),
    .write_enable (c_write_enable[3]),
    .write_row    (c_write_row),
    .write_data   (c_write_data),
    .write_mask   (c_write_mask)
  );

endmodule
