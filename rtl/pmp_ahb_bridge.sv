module pmp_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hreset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk_free,
  input  logic        rst,
  input  logic        ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  localparam logic [11:2] LAST_WORD = 10'd10;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_START,
    HOST_REQUEST,
    HOST_OKAY,
    HOST_ERROR_FIRST,
    HOST_ERROR_SECOND
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_armed;
  logic        core_active;
  logic        core_active_sync;
  logic        host_view;
  logic        host_view_sync;
  logic        core_usable;
  logic        transfer;
  logic        transfer_mapped;
  logic        host_ready;
  logic        error_response;
  logic [31:0] read_data;

  // hclk side

  // no transfer is taken until the synchronized reset ends
  assign host_ready = ((host_state == HOST_IDLE) | (host_state == HOST_OKAY) | (host_state == HOST_ERROR_SECOND)) & ~hreset;
  assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ)) & host_ready;
  assign core_usable = host_view & core_active_sync;
  assign transfer_mapped = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11:2] <= LAST_WORD);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      host_state <= HOST_IDLE;
      request <= 1'b0;
    end else begin
      case (host_state)
        HOST_START: begin
          if (!core_usable) begin
            host_state <= HOST_ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            host_state <= HOST_REQUEST;
            request <= 1'b1;
          end
        end
        HOST_REQUEST: begin
          if (!core_active_sync) begin
            host_state <= HOST_ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            host_state <= HOST_OKAY;
            request <= 1'b0;
          end
        end
        HOST_ERROR_FIRST: begin
          host_state <= HOST_ERROR_SECOND;
        end
        default: begin
          if (transfer && transfer_mapped && core_usable) begin
            host_state <= HOST_START;
          end else if (transfer) begin
            host_state <= HOST_ERROR_FIRST;
          end else begin
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // the core side arms only after this side has seen it inactive with no request out
  always_ff @(posedge hclk) begin
    if (hreset || !request) begin
      host_view <= core_active_sync;
    end
  end

  // held while the request is high
  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_address <= haddr[11:2];
      access_write <= hwrite;
    end
    if (host_state == HOST_START) begin
      access_wdata <= hwdata;
    end
  end

  // qualified by the synchronized acknowledge
  always_ff @(posedge hclk) begin
    if (host_state == HOST_REQUEST && acknowledge_sync && !access_write) begin
      read_data <= access_rdata;
    end
  end

  assign error_response = (host_state == HOST_ERROR_FIRST) | (host_state == HOST_ERROR_SECOND);
  // high while hresetn is asserted, as AHB-Lite asks of every slave, then low until the synchronized reset ends
  assign hreadyout = host_ready | ~hresetn;
  assign hresp = error_response;
  assign hrdata = read_data;

  pmp_sync u_acknowledge_sync (
    .clock    (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  pmp_sync u_active_sync (
    .clock    (hclk),
    .data_in  (core_active),
    .data_out (core_active_sync)
  );

  pmp_sync u_view_sync (
    .clock    (clk_free),
    .data_in  (host_view),
    .data_out (host_view_sync)
  );

  // core_clk side

  pmp_sync u_request_sync (
    .clock    (clk_free),
    .data_in  (request),
    .data_out (request_sync)
  );

  // a request raised before or during a core reset is never served
  always_ff @(posedge clk_free) begin
    if (rst) begin
      core_armed <= 1'b0;
    end else if (!request_sync && !host_view_sync) begin
      core_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      core_active <= 1'b0;
    end else begin
      core_active <= core_armed & ready;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_active && request_sync) begin
            core_state <= CORE_ACCESS;
            access_valid <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_ACKNOWLEDGE;
          access_valid <= 1'b0;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
