module pacarana_mp #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         req_valid,
  input  logic [95:0]  req_data,
  output logic         req_credit,

  input  logic         lkp_slice_valid,
  input  logic [15:0]  lkp_slice_result,
  input  logic         lkp_sf_valid,
  input  logic [15:0]  lkp_sf_result,

  output logic         mc_cmd_valid,
  output logic [63:0]  mc_cmd,
  input  logic         mc_cmd_credit,

  input  logic         mc_ret_valid,
  input  logic [5:0]   mc_ret_tag,
  input  logic         mc_ret_beat,
  input  logic         mc_ret_cancelled,
  input  logic [255:0] mc_ret_data,

  output logic         rsp_data_valid,
  output logic         rsp_data_last,
  output logic [13:0]  rsp_data_txn,
  output logic [13:0]  rsp_data_requester,
  output logic [255:0] rsp_data,
  output logic         rsp_nodata_valid,
  output logic [13:0]  rsp_nodata_txn,
  output logic [13:0]  rsp_nodata_requester,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp
);

  // clocks
  logic       clk_root;
  logic       h_root;
  logic       clk_free_west;
  logic       clk_free_mid;
  logic       clk_free_east;
  logic       clk_free_north;
  logic       clk_req;
  logic       clk_ctr;
  logic       clk_oq;
  logic [3:0] clk_trk;
  logic       clk_cmd;
  logic       clk_buf;
  logic       clk_rsp;
  logic       clk_cfg;

  // resets and gate enables
  logic rst;
  logic hreset;
  logic init_active;
  logic hold_open;
  logic req_gate_enable;
  logic ctr_gate_enable;
  logic oq_gate_enable;
  logic trk_gate_enable;
  logic cmd_gate_enable;
  logic buf_gate_enable;
  logic rsp_gate_enable;
  logic cfg_gate_enable;

  // request and prediction
  logic        ready;
  logic        retire;
  logic        s1_valid;
  logic [95:0] s1_data;
  logic [4:0]  alloc_slot;
  logic [3:0]  p_read_enable;
  logic [6:0]  p_read_row;
  logic [3:0]  c_read_enable;
  logic [6:0]  c_read_row;
  logic [255:0] p_read_data;
  logic [255:0] c_read_data;
  logic [45:0] lookup_address;
  logic        lookup_valid;
  logic        live_match;
  logic        free_valid;
  logic [5:0]  free_tag;
  logic        read_credit_ok;
  logic        read_reserve;

  // order queue writes
  logic        oq_write_valid;
  logic [4:0]  oq_write_slot;
  logic [12:0] oq_write_p_index;
  logic [12:0] oq_write_c_index;
  logic [3:0]  oq_write_p_value;
  logic [3:0]  oq_write_c_value;
  logic        oq_write_issued;
  logic [5:0]  oq_write_tag;
  logic        oq_ready_valid;
  logic [4:0]  oq_ready_slot;

  // read in cycle 5
  logic        read_valid;
  logic [5:0]  read_tag;
  logic [45:0] read_address;
  logic [5:0]  read_opcode;
  logic [3:0]  read_confidence;
  logic [13:0] read_txn;
  logic [13:0] read_requester;

  // training
  logic [12:0] head_p_index;
  logic [12:0] head_c_index;
  logic [3:0]  head_p_value;
  logic [3:0]  head_c_value;
  logic        head_clean;
  logic        write_valid;
  logic [12:0] p_write_index;
  logic [3:0]  p_write_value;
  logic [12:0] c_write_index;
  logic [3:0]  c_write_value;
  logic        train_valid;
  logic [12:0] train_p_index;
  logic [3:0]  train_p_value;
  logic [12:0] train_c_index;
  logic [3:0]  train_c_value;
  logic        train_prev_valid;
  logic [12:0] train_prev_p_index;
  logic [3:0]  train_prev_p_value;
  logic [12:0] train_prev_c_index;
  logic [3:0]  train_prev_c_value;

  // resolution and no-data responses
  logic        resolve_valid;
  logic [5:0]  resolve_tag;
  logic        resolve_clean;
  logic        oq_nodata_valid;
  logic [13:0] oq_nodata_txn;
  logic [13:0] oq_nodata_requester;
  logic        tracker_nodata_valid;
  logic [13:0] tracker_nodata_txn;
  logic [13:0] tracker_nodata_requester;
  logic [63:0] answered_without_data;

  // memory answers and buffer lines
  logic        answer_valid;
  logic [5:0]  answer_tag;
  logic        answer_beat;
  logic        answer_cancelled;
  logic        free_line_valid;
  logic [4:0]  free_line;
  logic        line_allocate_valid;
  logic [4:0]  line_allocate_line;
  logic        beat_write_valid;
  logic [4:0]  beat_write_line;
  logic        beat_write_beat;
  logic        line_drop_valid;
  logic [4:0]  line_drop_line;
  logic        line_sendable_a_valid;
  logic [4:0]  line_sendable_a_line;
  logic        line_sendable_b_valid;
  logic [4:0]  line_sendable_b_line;
  logic        payload_valid;
  logic [4:0]  payload_line;
  logic [13:0] payload_txn;
  logic [13:0] payload_requester;

  // cancels
  logic        cancel_request_valid;
  logic [5:0]  cancel_request_tag;
  logic [45:0] cancel_request_address;
  logic        cancel_accept;

  // buffer read register
  logic         beat_valid;
  logic         beat_last;
  logic [13:0]  beat_txn;
  logic [13:0]  beat_requester;
  logic [255:0] beat_data;

  // configuration, events and status
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        predict_enable;
  logic [4:0]  threshold;
  logic [15:0] slice_mask;
  logic [15:0] sf_mask;
  logic        event_request;
  logic        event_predicted;
  logic        event_issued;
  logic        event_suppressed;
  logic        event_useful;
  logic        event_wasted_resolve;
  logic        event_wasted_answer;
  logic        error_no_credit;
  logic        error_slice_result;
  logic        error_sf_result;
  logic        error_answer;
  logic        error_credit_overflow;
  logic [6:0]  tracker_count;
  logic [5:0]  oq_count;
  logic [5:0]  buffer_count;

  // clock roots
  pmp_clock_mux u_core_clock_mux (
    .clock_func (core_clk),
    .clock_test (scan_clk),
    .select     (test_mode),
    .clock_out  (clk_root)
  );

  pmp_clock_mux u_hclk_mux (
    .clock_func (hclk),
    .clock_test (scan_clk),
    .select     (test_mode),
    .clock_out  (h_root)
  );

  // free-running gates
  pmp_clock_gate u_gate_free_west (
    .clock       (clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clk_free_west)
  );

  pmp_clock_gate u_gate_free_mid (
    .clock       (clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clk_free_mid)
  );

  pmp_clock_gate u_gate_free_east (
    .clock       (clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clk_free_east)
  );

  pmp_clock_gate u_gate_free_north (
    .clock       (clk_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clk_free_north)
  );

  // resets
  pmp_reset_sync u_core_reset_sync (
    .clock      (clk_free_mid),
    .reset_n_in (core_rst_n),
    .reset      (rst)
  );

  pmp_reset_sync u_hreset_sync (
    .clock      (h_root),
    .reset_n_in (hresetn),
    .reset      (hreset)
  );

  // every regional gate stays open through reset and table initialization
  assign hold_open = rst | init_active;

  pmp_clock_gate u_gate_req (
    .clock       (clk_root),
    .enable      (req_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_req)
  );

  pmp_clock_gate u_gate_ctr (
    .clock       (clk_root),
    .enable      (ctr_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_ctr)
  );

  pmp_clock_gate u_gate_oq (
    .clock       (clk_root),
    .enable      (oq_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_oq)
  );

  pmp_clock_gate u_gate_trk0 (
    .clock       (clk_root),
    .enable      (trk_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_trk[0])
  );

  pmp_clock_gate u_gate_trk1 (
    .clock       (clk_root),
    .enable      (trk_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_trk[1])
  );

  pmp_clock_gate u_gate_trk2 (
    .clock       (clk_root),
    .enable      (trk_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_trk[2])
  );

  pmp_clock_gate u_gate_trk3 (
    .clock       (clk_root),
    .enable      (trk_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_trk[3])
  );

  pmp_clock_gate u_gate_cmd (
    .clock       (clk_root),
    .enable      (cmd_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_cmd)
  );

  pmp_clock_gate u_gate_buf (
    .clock       (clk_root),
    .enable      (buf_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_buf)
  );

  pmp_clock_gate u_gate_rsp (
    .clock       (clk_root),
    .enable      (rsp_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_rsp)
  );

  pmp_clock_gate u_gate_cfg (
    .clock       (clk_root),
    .enable      (cfg_gate_enable | hold_open),
    .test_enable (scan_en),
    .gated_clock (clk_cfg)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // west
  pmp_req_in u_req_in (
    .clk_free        (clk_free_west),
    .rst             (rst),
    .ready           (ready),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .retire          (retire),
    .req_credit      (req_credit),
    .s1_valid        (s1_valid),
    .s1_data         (s1_data),
    .event_request   (event_request),
    .error_no_credit (error_no_credit)
  );

  pmp_order_queue u_order_queue (
    .clk_free              (clk_free_west),
    .clk_oq                (clk_oq),
    .rst                   (rst),
    .ready                 (ready),
    .s1_valid              (s1_valid),
    .s1_data               (s1_data),
    .alloc_slot            (alloc_slot),
    .lkp_slice_valid       (lkp_slice_valid),
    .lkp_slice_result      (lkp_slice_result),
    .lkp_sf_valid          (lkp_sf_valid),
    .lkp_sf_result         (lkp_sf_result),
    .slice_mask            (slice_mask),
    .sf_mask               (sf_mask),
    .oq_write_valid        (oq_write_valid),
    .oq_write_slot         (oq_write_slot),
    .oq_write_p_index      (oq_write_p_index),
    .oq_write_c_index      (oq_write_c_index),
    .oq_write_p_value      (oq_write_p_value),
    .oq_write_c_value      (oq_write_c_value),
    .oq_write_issued       (oq_write_issued),
    .oq_write_tag          (oq_write_tag),
    .oq_ready_valid        (oq_ready_valid),
    .oq_ready_slot         (oq_ready_slot),
    .train_valid           (train_valid),
    .train_p_index         (train_p_index),
    .train_p_value         (train_p_value),
    .train_c_index         (train_c_index),
    .train_c_value         (train_c_value),
    .retire                (retire),
    .head_p_index          (head_p_index),
    .head_c_index          (head_c_index),
    .head_p_value          (head_p_value),
    .head_c_value          (head_c_value),
    .head_clean            (head_clean),
    .resolve_valid         (resolve_valid),
    .resolve_tag           (resolve_tag),
    .resolve_clean         (resolve_clean),
    .oq_nodata_valid       (oq_nodata_valid),
    .oq_nodata_txn         (oq_nodata_txn),
    .oq_nodata_requester   (oq_nodata_requester),
    .tracker_nodata_valid  (tracker_nodata_valid),
    .answered_without_data (answered_without_data),
    .error_slice_result    (error_slice_result),
    .error_sf_result       (error_sf_result),
    .event_wasted_resolve  (event_wasted_resolve),
    .oq_count              (oq_count),
    .oq_gate_enable        (oq_gate_enable)
  );

  pmp_rsp_out u_rsp_out (
    .clk_free                 (clk_free_west),
    .clk_rsp                  (clk_rsp),
    .rst                      (rst),
    .beat_valid               (beat_valid),
    .beat_last                (beat_last),
    .beat_txn                 (beat_txn),
    .beat_requester           (beat_requester),
    .beat_data                (beat_data),
    .tracker_nodata_valid     (tracker_nodata_valid),
    .tracker_nodata_txn       (tracker_nodata_txn),
    .tracker_nodata_requester (tracker_nodata_requester),
    .oq_nodata_valid          (oq_nodata_valid),
    .oq_nodata_txn            (oq_nodata_txn),
    .oq_nodata_requester      (oq_nodata_requester),
    .rsp_data_valid           (rsp_data_valid),
    .rsp_data_last            (rsp_data_last),
    .rsp_data_txn             (rsp_data_txn),
    .rsp_data_requester       (rsp_data_requester),
    .rsp_data                 (rsp_data),
    .rsp_nodata_valid         (rsp_nodata_valid),
    .rsp_nodata_txn           (rsp_nodata_txn),
    .rsp_nodata_requester     (rsp_nodata_requester),
    .rsp_gate_enable          (rsp_gate_enable)
  );

  // counter cluster
  pmp_predict u_predict (
    .clk_free           (clk_free_mid),
    .clk_req            (clk_req),
    .rst                (rst),
    .s1_valid           (s1_valid),
    .s1_data            (s1_data),
    .alloc_slot         (alloc_slot),
    .predict_enable     (predict_enable),
    .threshold          (threshold),
    .ready              (ready),
    .p_read_enable      (p_read_enable),
    .p_read_row         (p_read_row),
    .c_read_enable      (c_read_enable),
    .c_read_row         (c_read_row),
    .p_read_data        (p_read_data),
    .c_read_data        (c_read_data),
    .train_valid        (train_valid),
    .train_p_index      (train_p_index),
    .train_p_value      (train_p_value),
    .train_c_index      (train_c_index),
    .train_c_value      (train_c_value),
    .train_prev_valid   (train_prev_valid),
    .train_prev_p_index (train_prev_p_index),
    .train_prev_p_value (train_prev_p_value),
    .train_prev_c_index (train_prev_c_index),
    .train_prev_c_value (train_prev_c_value),
    .lookup_address     (lookup_address),
    .lookup_valid       (lookup_valid),
    .live_match         (live_match),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .read_credit_ok     (read_credit_ok),
    .read_reserve       (read_reserve),
    .oq_write_valid     (oq_write_valid),
    .oq_write_slot      (oq_write_slot),
    .oq_write_p_index   (oq_write_p_index),
    .oq_write_c_index   (oq_write_c_index),
    .oq_write_p_value   (oq_write_p_value),
    .oq_write_c_value   (oq_write_c_value),
    .oq_write_issued    (oq_write_issued),
    .oq_write_tag       (oq_write_tag),
    .oq_ready_valid     (oq_ready_valid),
    .oq_ready_slot      (oq_ready_slot),
    .read_valid         (read_valid),
    .read_tag           (read_tag),
    .read_address       (read_address),
    .read_opcode        (read_opcode),
    .read_confidence    (read_confidence),
    .read_txn           (read_txn),
    .read_requester     (read_requester),
    .event_predicted    (event_predicted),
    .event_issued       (event_issued),
    .event_suppressed   (event_suppressed),
    .req_gate_enable    (req_gate_enable)
  );

  pmp_counter_tables u_counter_tables (
    .clk_root      (clk_root),
    .clk_free      (clk_free_mid),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold_open     (hold_open),
    .p_read_enable (p_read_enable),
    .p_read_row    (p_read_row),
    .c_read_enable (c_read_enable),
    .c_read_row    (c_read_row),
    .p_read_data   (p_read_data),
    .c_read_data   (c_read_data),
    .write_valid   (write_valid),
    .p_write_index (p_write_index),
    .p_write_value (p_write_value),
    .c_write_index (c_write_index),
    .c_write_value (c_write_value),
    .init_active   (init_active),
    .ready         (ready)
  );

  pmp_train u_train (
    .clk_free           (clk_free_mid),
    .clk_ctr            (clk_ctr),
    .rst                (rst),
    .s1_valid           (s1_valid),
    .retire             (retire),
    .head_p_index       (head_p_index),
    .head_c_index       (head_c_index),
    .head_p_value       (head_p_value),
    .head_c_value       (head_c_value),
    .head_clean         (head_clean),
    .write_valid        (write_valid),
    .p_write_index      (p_write_index),
    .p_write_value      (p_write_value),
    .c_write_index      (c_write_index),
    .c_write_value      (c_write_value),
    .train_valid        (train_valid),
    .train_p_index      (train_p_index),
    .train_p_value      (train_p_value),
    .train_c_index      (train_c_index),
    .train_c_value      (train_c_value),
    .train_prev_valid   (train_prev_valid),
    .train_prev_p_index (train_prev_p_index),
    .train_prev_p_value (train_prev_p_value),
    .train_prev_c_index (train_prev_c_index),
    .train_prev_c_value (train_prev_c_value),
    .ctr_gate_enable    (ctr_gate_enable)
  );

  // east
  pmp_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk_free                 (clk_free_east),
    .clk_trk                  (clk_trk),
    .clk_root                 (clk_root),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .hold_open                (hold_open),
    .read_valid               (read_valid),
    .read_tag                 (read_tag),
    .read_address             (read_address),
    .read_opcode              (read_opcode),
    .read_txn                 (read_txn),
    .read_requester           (read_requester),
    .lookup_address           (lookup_address),
    .lookup_valid             (lookup_valid),
    .live_match               (live_match),
    .free_valid               (free_valid),
    .free_tag                 (free_tag),
    .resolve_valid            (resolve_valid),
    .resolve_tag              (resolve_tag),
    .resolve_clean            (resolve_clean),
    .answer_valid             (answer_valid),
    .answer_tag               (answer_tag),
    .answer_beat              (answer_beat),
    .answer_cancelled         (answer_cancelled),
    .free_line_valid          (free_line_valid),
    .free_line                (free_line),
    .line_allocate_valid      (line_allocate_valid),
    .line_allocate_line       (line_allocate_line),
    .beat_write_valid         (beat_write_valid),
    .beat_write_line          (beat_write_line),
    .beat_write_beat          (beat_write_beat),
    .line_drop_valid          (line_drop_valid),
    .line_drop_line           (line_drop_line),
    .line_sendable_a_valid    (line_sendable_a_valid),
    .line_sendable_a_line     (line_sendable_a_line),
    .line_sendable_b_valid    (line_sendable_b_valid),
    .line_sendable_b_line     (line_sendable_b_line),
    .cancel_request_valid     (cancel_request_valid),
    .cancel_request_tag       (cancel_request_tag),
    .cancel_request_address   (cancel_request_address),
    .cancel_accept            (cancel_accept),
    .tracker_nodata_valid     (tracker_nodata_valid),
    .tracker_nodata_txn       (tracker_nodata_txn),
    .tracker_nodata_requester (tracker_nodata_requester),
    .answered_without_data    (answered_without_data),
    .payload_valid            (payload_valid),
    .payload_line             (payload_line),
    .payload_txn              (payload_txn),
    .payload_requester        (payload_requester),
    .event_useful             (event_useful),
    .event_wasted_answer      (event_wasted_answer),
    .error_answer             (error_answer),
    .tracker_count            (tracker_count),
    .trk_gate_enable          (trk_gate_enable)
  );

  pmp_cmd_out u_cmd_out (
    .clk_free               (clk_free_east),
    .clk_cmd                (clk_cmd),
    .rst                    (rst),
    .ready                  (ready),
    .mc_cmd_credit          (mc_cmd_credit),
    .read_reserve           (read_reserve),
    .read_valid             (read_valid),
    .read_tag               (read_tag),
    .read_address           (read_address),
    .read_opcode            (read_opcode),
    .read_confidence        (read_confidence),
    .cancel_request_valid   (cancel_request_valid),
    .cancel_request_tag     (cancel_request_tag),
    .cancel_request_address (cancel_request_address),
    .cancel_accept          (cancel_accept),
    .read_credit_ok         (read_credit_ok),
    .mc_cmd_valid           (mc_cmd_valid),
    .mc_cmd                 (mc_cmd),
    .error_credit_overflow  (error_credit_overflow),
    .cmd_gate_enable        (cmd_gate_enable)
  );

  pmp_data_buffer u_data_buffer (
    .clk_free              (clk_free_east),
    .clk_buf               (clk_buf),
    .clk_root              (clk_root),
    .rst                   (rst),
    .scan_en               (scan_en),
    .hold_open             (hold_open),
    .ready                 (ready),
    .mc_ret_valid          (mc_ret_valid),
    .mc_ret_tag            (mc_ret_tag),
    .mc_ret_beat           (mc_ret_beat),
    .mc_ret_cancelled      (mc_ret_cancelled),
    .mc_ret_data           (mc_ret_data),
    .answer_valid          (answer_valid),
    .answer_tag            (answer_tag),
    .answer_beat           (answer_beat),
    .answer_cancelled      (answer_cancelled),
    .free_line_valid       (free_line_valid),
    .free_line             (free_line),
    .line_allocate_valid   (line_allocate_valid),
    .line_allocate_line    (line_allocate_line),
    .beat_write_valid      (beat_write_valid),
    .beat_write_line       (beat_write_line),
    .beat_write_beat       (beat_write_beat),
    .line_drop_valid       (line_drop_valid),
    .line_drop_line        (line_drop_line),
    .line_sendable_a_valid (line_sendable_a_valid),
    .line_sendable_a_line  (line_sendable_a_line),
    .line_sendable_b_valid (line_sendable_b_valid),
    .line_sendable_b_line  (line_sendable_b_line),
    .payload_valid         (payload_valid),
    .payload_line          (payload_line),
    .payload_txn           (payload_txn),
    .payload_requester     (payload_requester),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .beat_txn              (beat_txn),
    .beat_requester        (beat_requester),
    .beat_data             (beat_data),
    .buffer_count          (buffer_count),
    .buf_gate_enable       (buf_gate_enable)
  );

  // north
  pmp_ahb_bridge u_ahb_bridge (
    .hclk           (h_root),
    .hresetn        (hresetn),
    .hreset         (hreset),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .clk_free       (clk_free_north),
    .rst            (rst),
    .ready          (ready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  pmp_regs u_regs (
    .clk_free              (clk_free_north),
    .clk_cfg               (clk_cfg),
    .rst                   (rst),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_wdata          (access_wdata),
    .access_rdata          (access_rdata),
    .event_request         (event_request),
    .event_predicted       (event_predicted),
    .event_issued          (event_issued),
    .event_suppressed      (event_suppressed),
    .event_useful          (event_useful),
    .event_wasted_resolve  (event_wasted_resolve),
    .event_wasted_answer   (event_wasted_answer),
    .error_no_credit       (error_no_credit),
    .error_slice_result    (error_slice_result),
    .error_sf_result       (error_sf_result),
    .error_answer          (error_answer),
    .error_credit_overflow (error_credit_overflow),
    .ready                 (ready),
    .tracker_count         (tracker_count),
    .oq_count              (oq_count),
    .buffer_count          (buffer_count),
    .predict_enable        (predict_enable),
    .threshold             (threshold),
    .slice_mask            (slice_mask),
    .sf_mask               (sf_mask),
    .cfg_gate_enable       (cfg_gate_enable)
  );

endmodule
