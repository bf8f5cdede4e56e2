`timescale 1ns/1ps

module pacarana_mp_tb;

  localparam longint FAR = pmp_ref_model::FAR;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SLICE_MASK = 12'h004;
  localparam logic [11:0] ADDR_SF_MASK = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_COUNT = 12'h010;

  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_PREDICTED = 1;
  localparam int COUNT_ISSUED = 2;
  localparam int COUNT_SUPPRESSED = 3;
  localparam int COUNT_USEFUL = 4;
  localparam int COUNT_WASTED = 5;
  localparam int COUNT_ERRORS = 6;

  string test = "workload";
  int seed = 1;
  real period_ns = 1.25;
  real hclk_half_ns = 2.5;
  real hclk_phase_ns = 1.7;

  // ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  wire req_credit;
  logic lkp_slice_valid = 1'b0;
  logic [15:0] lkp_slice_result = '0;
  logic lkp_sf_valid = 1'b0;
  logic [15:0] lkp_sf_result = '0;
  wire mc_cmd_valid;
  wire [63:0] mc_cmd;
  logic mc_cmd_credit = 1'b0;
  logic mc_ret_valid = 1'b0;
  logic [5:0] mc_ret_tag = '0;
  logic mc_ret_beat = 1'b0;
  logic mc_ret_cancelled = 1'b0;
  logic [255:0] mc_ret_data = '0;
  wire rsp_data_valid;
  wire rsp_data_last;
  wire [13:0] rsp_data_txn;
  wire [13:0] rsp_data_requester;
  wire [255:0] rsp_data;
  wire rsp_nodata_valid;
  wire [13:0] rsp_nodata_txn;
  wire [13:0] rsp_nodata_requester;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // single slave on the bus
  assign hready = hreadyout;

  pacarana_mp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .lkp_slice_valid(lkp_slice_valid),
    .lkp_slice_result(lkp_slice_result),
    .lkp_sf_valid(lkp_sf_valid),
    .lkp_sf_result(lkp_sf_result),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd(mc_cmd),
    .mc_cmd_credit(mc_cmd_credit),
    .mc_ret_valid(mc_ret_valid),
    .mc_ret_tag(mc_ret_tag),
    .mc_ret_beat(mc_ret_beat),
    .mc_ret_cancelled(mc_ret_cancelled),
    .mc_ret_data(mc_ret_data),
    .rsp_data_valid(rsp_data_valid),
    .rsp_data_last(rsp_data_last),
    .rsp_data_txn(rsp_data_txn),
    .rsp_data_requester(rsp_data_requester),
    .rsp_data(rsp_data),
    .rsp_nodata_valid(rsp_nodata_valid),
    .rsp_nodata_txn(rsp_nodata_txn),
    .rsp_nodata_requester(rsp_nodata_requester),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // the seed moves hclk's phase and trims its period within 0.4% so the crossings see other alignments
  initial begin
    int hclk_seed;
    hclk_seed = 0;
    void'($value$plusargs("seed=%d", hclk_seed));
    hclk_phase_ns = 1.7 + 0.37 * (hclk_seed % 7);
    hclk_half_ns = 2.5 * (1.0 + 0.004 * ((hclk_seed % 3) - 1));
    if (hclk_seed == 0) hclk_half_ns = 2.5;
    #(hclk_phase_ns);
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  longint cyc = 0;

  // random numbers

  // Each agent draws from a generator of its own, one value a statement. Processes that
  // resume in one time step run in an order that the language leaves free, so a shared
  // generator would hand values to the agents in another order in another simulator.
  localparam int STREAM_REQUESTS = 0;
  localparam int STREAM_PROGRAM = 1;
  localparam int STREAM_LOOKUPS = 2;
  localparam int STREAM_MEMORY = 3;
  localparam int STREAM_PORT = 4;
  localparam int STREAM_AHB = 5;
  localparam int STREAMS = 6;

  logic [63:0] rng_state[STREAMS];

  function automatic void seed_streams(int run_seed);
    logic [63:0] mixed;
    for (int stream = 0; stream < STREAMS; stream++) begin
      mixed = 64'h9e37_79b9_7f4a_7c15 ^ (64'(run_seed) * 64'h0000_0100_0000_01b3);
      mixed = mixed + 64'(stream) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      mixed = mixed ^ (mixed >> 31);
      if (mixed == 64'h0) mixed = 64'h1;
      rng_state[stream] = mixed;
    end
  endfunction

  function automatic logic [63:0] rnd64(int stream);
    logic [63:0] state;
    state = rng_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic int rnd_range(int stream, int lo, int hi);
    logic [63:0] value;
    if (hi <= lo) return lo;
    value = rnd64(stream);
    return lo + int'(value % 64'(hi - lo + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    int value;
    value = rnd_range(stream, 0, 99);
    return value < percent;
  endfunction

  function automatic logic [255:0] rnd256(int stream);
    logic [255:0] value;
    value[255:192] = rnd64(stream);
    value[191:128] = rnd64(stream);
    value[127:64] = rnd64(stream);
    value[63:0] = rnd64(stream);
    return value;
  endfunction

  function automatic void fail(string message);
    pmp_ref_model::fail(cyc, message);
  endfunction

  // request stimulus
  typedef struct {
    logic [45:0] line;
    logic [15:0] pc_hash;
    logic [13:0] requester;
    logic [5:0] opcode;
    int slice_latency;
    int sf_latency;
    logic [15:0] slice_result;
    logic [15:0] sf_result;
    int gap;
    bit no_credit;
  } stimulus_t;

  typedef struct {
    longint due;
    logic [15:0] value;
  } result_t;

  typedef struct {
    longint due;
    logic [5:0] tag;
    bit beat;
    bit cancelled;
    logic [255:0] data;
    bit injected;
  } answer_t;

  // fields the block must ignore draw from a second generator, so the main stream is the same with or without them
  logic [63:0] noise_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] noise64();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  // a cancelled answer carries a beat and data that the block ignores
  function automatic void cancelled_fields(ref answer_t a);
    a.beat = noise64()[0];
    a.data[255:192] = noise64();
    a.data[191:128] = noise64();
    a.data[127:64] = noise64();
    a.data[63:0] = noise64();
  endfunction

  bit in_core_reset = 1'b0;
  bit judged = 1'b0;

  // mesh stop
  stimulus_t stimuli[$];
  stimulus_t driven_stimulus;
  bit driven_request = 1'b0;
  int mesh_credits = 0;
  longint last_sent = -FAR;
  logic [13:0] next_txn = 14'h0;
  longint rogue_requests[$];
  longint accepted_total = 0;
  longint accepted_p_bank[4];
  longint accepted_c_bank[4];

  // cache slice and snoop filter
  result_t slice_queue[$];
  result_t sf_queue[$];
  longint slice_last_due = -FAR;
  longint sf_last_due = -FAR;
  longint slice_injections[$];
  longint sf_injections[$];

  // memory controller
  answer_t answers[$];
  answer_t injections[$];
  bit mc_busy[64];
  bit mc_beat0_sent[64];
  longint mc_last_done[64];
  longint mc_last_command[64];
  int mc_latency_min = 10;
  int mc_latency_max = 40;
  int mc_gap_max = 3;
  int mc_spontaneous_pct = 0;
  int mc_cancel_effect_pct = 60;
  bit mc_fixed = 1'b0;
  int mc_fixed_latency = 125;
  bit mc_shuffle = 1'b0;
  bit mc_hold = 1'b0;
  int mc_credit_target = 32;
  bit mc_credit_stop = 1'b0;
  int mc_extra_grants = 0;
  int mc_grant_delay = 8;
  longint mc_grant_from = FAR;
  int mc_held = 0;
  longint mc_min_reuse_gap = FAR;
  longint mc_reuse_sum = 0;
  longint mc_reuse_count = 0;
  bit mc_measure = 1'b0;
  bit mc_cancel_answer_at_result = 1'b0;
  int mc_cancel_offset = 0;
  int mc_reads = 0;
  int mc_cancels = 0;
  int mc_cancels_crossed = 0;
  int mc_cancels_taken = 0;
  int mc_cancelled_alone = 0;

  // data port load
  longint data_beats_seen = 0;

  // traffic profile
  bit traffic_on = 1'b0;
  int profile_busy_pct = 50;
  int profile_gap_max = 6;
  int profile_line_pool = 0;
  int profile_p_pool = 0;
  int profile_c_pool = 0;
  int profile_p_base = 0;
  int profile_c_base = 0;
  int profile_clean_pct = 50;
  int profile_slice_min = 1;
  int profile_slice_max = 24;
  int profile_sf_min = 1;
  int profile_sf_max = 24;
  logic [45:0] line_pool[256];

  // workload classes
  bit workload_on = 1'b0;
  int workload_hit_pct = 25;

  // count registers written by the bench
  bit count_written[7];
  bit count_write_may_be_lost[7];
  logic [31:0] count_written_value[7];
  longint count_model_at_start[7];
  longint count_model_at_end[7];

  // address helpers

  function automatic logic [45:0] line_for(logic [12:0] p_index);
    logic [39:0] page;
    logic [63:0] offset;
    page = rnd64(STREAM_REQUESTS)[39:0];
    page[12:0] = p_index ^ page[25:13] ^ page[38:26] ^ {12'b0, page[39]};
    offset = rnd64(STREAM_REQUESTS);
    return {page, offset[5:0]};
  endfunction

  function automatic logic [15:0] pc_for(logic [12:0] c_index);
    logic [15:0] pc;
    pc = rnd64(STREAM_REQUESTS)[15:0];
    pc[12:0] = c_index ^ {10'b0, pc[15:13]};
    return pc;
  endfunction

  function automatic logic [15:0] one_bit_in(int stream, logic [15:0] mask);
    logic [15:0] bit_value;
    int position;
    if (mask == 16'h0) return 16'h0;
    do begin
      position = rnd_range(stream, 0, 15);
      bit_value = 16'h1 << position;
    end while ((bit_value & mask) == 16'h0);
    return bit_value;
  endfunction

  function automatic void set_results(ref stimulus_t s, input bit clean);
    logic [15:0] slice_mask;
    logic [15:0] sf_mask;
    int which;
    slice_mask = pmp_ref_model::slice_mask;
    sf_mask = pmp_ref_model::sf_mask;
    s.slice_result = rnd64(STREAM_REQUESTS)[15:0] & ~slice_mask;
    s.sf_result = rnd64(STREAM_REQUESTS)[15:0] & ~sf_mask;
    if (!clean) begin
      which = rnd_range(STREAM_REQUESTS, 0, 2);
      case (which)
        0: s.slice_result |= one_bit_in(STREAM_REQUESTS, slice_mask);
        1: s.sf_result |= one_bit_in(STREAM_REQUESTS, sf_mask);
        default: begin
          s.slice_result |= one_bit_in(STREAM_REQUESTS, slice_mask);
          s.sf_result |= one_bit_in(STREAM_REQUESTS, sf_mask);
        end
      endcase
      if (slice_mask == 16'h0 && sf_mask == 16'h0) fail("bench: no mask bit can make a result unclean");
    end
  endfunction

  function automatic stimulus_t make_stimulus(logic [45:0] line, logic [15:0] pc_hash, bit clean,
                                               int slice_latency, int sf_latency, int gap);
    stimulus_t s;
    s.line = line;
    s.pc_hash = pc_hash;
    s.requester = rnd64(STREAM_REQUESTS)[13:0];
    s.opcode = rnd64(STREAM_REQUESTS)[5:0];
    s.slice_latency = slice_latency;
    s.sf_latency = sf_latency;
    s.gap = gap;
    s.no_credit = 1'b0;
    set_results(s, clean);
    return s;
  endfunction

  // any line and PC
  function automatic stimulus_t any_stimulus(bit clean, int slice_latency, int sf_latency, int gap);
    logic [45:0] line;
    logic [15:0] pc;
    line = rnd64(STREAM_REQUESTS)[45:0];
    pc = rnd64(STREAM_REQUESTS)[15:0];
    return make_stimulus(line, pc, clean, slice_latency, sf_latency, gap);
  endfunction

  // a line of the page index and a PC of the counter index
  function automatic stimulus_t index_stimulus(logic [12:0] p_index, logic [12:0] c_index, bit clean,
                                               int slice_latency, int sf_latency, int gap);
    logic [45:0] line;
    logic [15:0] pc;
    line = line_for(p_index);
    pc = pc_for(c_index);
    return make_stimulus(line, pc, clean, slice_latency, sf_latency, gap);
  endfunction

  function automatic stimulus_t profile_stimulus();
    logic [45:0] line;
    logic [15:0] pc;
    int pick;
    int gap;
    bit clean;
    int slice_latency;
    int sf_latency;
    if (profile_line_pool > 0) begin
      pick = rnd_range(STREAM_REQUESTS, 0, profile_line_pool - 1);
      line = line_pool[pick];
    end else if (profile_p_pool > 0) begin
      pick = rnd_range(STREAM_REQUESTS, 0, profile_p_pool - 1);
      line = line_for(13'(profile_p_base + pick));
    end else begin
      line = rnd64(STREAM_REQUESTS)[45:0];
    end
    if (profile_c_pool > 0) begin
      pick = rnd_range(STREAM_REQUESTS, 0, profile_c_pool - 1);
      pc = pc_for(13'(profile_c_base + pick));
    end else begin
      pc = rnd64(STREAM_REQUESTS)[15:0];
    end
    gap = 0;
    if (!chance(STREAM_REQUESTS, profile_busy_pct)) gap = rnd_range(STREAM_REQUESTS, 1, profile_gap_max);
    clean = chance(STREAM_REQUESTS, profile_clean_pct);
    slice_latency = rnd_range(STREAM_REQUESTS, profile_slice_min, profile_slice_max);
    sf_latency = rnd_range(STREAM_REQUESTS, profile_sf_min, profile_sf_max);
    return make_stimulus(line, pc, clean, slice_latency, sf_latency, gap);
  endfunction

  function automatic void fill_line_pool(int size, int p_pool, int p_base);
    int pick;
    for (int i = 0; i < size && i < 256; i++) begin
      if (p_pool > 0) begin
        pick = rnd_range(STREAM_REQUESTS, 0, p_pool - 1);
        line_pool[i] = line_for(13'(p_base + pick));
      end else begin
        line_pool[i] = rnd64(STREAM_REQUESTS)[45:0];
      end
    end
  endfunction

  // agents reset with the core: the mesh stop's credits and the controller's credit state are the far ends of the links
  function automatic void core_side_reset();
    mesh_credits = 0;
    stimuli.delete();
    slice_queue.delete();
    sf_queue.delete();
    slice_last_due = -FAR;
    sf_last_due = -FAR;
    answers.delete();
    for (int i = 0; i < 64; i++) begin
      mc_busy[i] = 1'b0;
      mc_beat0_sent[i] = 1'b0;
      mc_last_done[i] = -1;
      mc_last_command[i] = -1;
    end
    mc_held = 0;
    mc_grant_from = FAR;
    mc_hold = 1'b0;
  endfunction

  // memory controller: a read gets two beats or one cancelled answer
  function automatic void mc_read(longint n, logic [5:0] tag);
    answer_t a;
    longint due0;
    if (mc_measure && mc_last_done[tag] >= 0) begin
      if (n - mc_last_done[tag] < mc_min_reuse_gap) mc_min_reuse_gap = n - mc_last_done[tag];
      mc_reuse_sum += n - mc_last_command[tag];
      mc_reuse_count++;
    end
    mc_last_command[tag] = n;
    mc_reads++;
    mc_busy[tag] = 1'b1;
    mc_beat0_sent[tag] = 1'b0;
    a.tag = tag;
    a.injected = 1'b0;
    if (mc_fixed) begin
      a.cancelled = 1'b0;
      a.beat = 1'b0;
      a.due = n + mc_fixed_latency - 1;
      a.data = rnd256(STREAM_MEMORY);
      answers.push_back(a);
      a.beat = 1'b1;
      a.due = n + mc_fixed_latency;
      a.data = rnd256(STREAM_MEMORY);
      answers.push_back(a);
      return;
    end
    if (mc_cancel_answer_at_result) begin
      mc_cancelled_alone++;
      a.cancelled = 1'b1;
      cancelled_fields(a);
      a.due = n + mc_cancel_offset + rnd_range(STREAM_MEMORY, -2, 2);
      if (a.due <= n) a.due = n + 1;
      answers.push_back(a);
      return;
    end
    if (chance(STREAM_MEMORY, mc_spontaneous_pct)) begin
      mc_cancelled_alone++;
      a.cancelled = 1'b1;
      cancelled_fields(a);
      a.due = n + rnd_range(STREAM_MEMORY, mc_latency_min, mc_latency_max);
      answers.push_back(a);
      return;
    end
    due0 = n + rnd_range(STREAM_MEMORY, mc_latency_min, mc_latency_max);
    a.cancelled = 1'b0;
    a.beat = 1'b0;
    a.due = due0;
    a.data = rnd256(STREAM_MEMORY);
    answers.push_back(a);
    a.beat = 1'b1;
    a.due = due0 + rnd_range(STREAM_MEMORY, 1, mc_gap_max);
    a.data = rnd256(STREAM_MEMORY);
    answers.push_back(a);
  endfunction

  function automatic void mc_cancel(longint n, logic [5:0] tag);
    answer_t a;
    int keep[$];
    mc_cancels++;
    if (!mc_busy[tag] || mc_beat0_sent[tag]) begin
      mc_cancels_crossed++;
      return;
    end
    if (!chance(STREAM_MEMORY, mc_cancel_effect_pct)) return;
    mc_cancels_taken++;
    for (int i = answers.size() - 1; i >= 0; i--) if (answers[i].tag == tag && !answers[i].injected) answers.delete(i);
    a.tag = tag;
    a.cancelled = 1'b1;
    cancelled_fields(a);
    a.injected = 1'b0;
    a.due = n + rnd_range(STREAM_MEMORY, 1, 4);
    answers.push_back(a);
  endfunction

  function automatic void mc_drive(longint m);
    int pick;
    longint best;
    answer_t a;
    pick = -1;
    for (int i = 0; i < injections.size(); i++) begin
      if (injections[i].due == m) begin
        pick = i;
        break;
      end
    end
    if (pick >= 0) begin
      a = injections[pick];
      injections.delete(pick);
      mc_ret_valid <= 1'b1;
      mc_ret_tag <= a.tag;
      mc_ret_beat <= a.beat;
      mc_ret_cancelled <= a.cancelled;
      mc_ret_data <= a.data;
      return;
    end
    best = FAR;
    if (!mc_hold && !in_core_reset) begin
      for (int i = 0; i < answers.size(); i++) begin
        if (answers[i].due > m) continue;
        if (answers[i].beat && !answers[i].cancelled && !mc_beat0_sent[answers[i].tag]) continue;
        if (answers[i].due < best || (mc_shuffle && chance(STREAM_MEMORY, 40))) begin
          best = answers[i].due;
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      mc_ret_valid <= 1'b0;
      mc_ret_tag <= rnd64(STREAM_MEMORY)[5:0];
      mc_ret_beat <= rnd64(STREAM_MEMORY)[0];
      mc_ret_cancelled <= rnd64(STREAM_MEMORY)[0];
      mc_ret_data <= '0;
      return;
    end
    a = answers[pick];
    answers.delete(pick);
    if (!a.beat && !a.cancelled) mc_beat0_sent[a.tag] = 1'b1;
    if (a.beat || a.cancelled) begin
      mc_busy[a.tag] = 1'b0;
      mc_last_done[a.tag] = m;
    end
    mc_ret_valid <= 1'b1;
    mc_ret_tag <= a.tag;
    mc_ret_beat <= a.beat;
    mc_ret_cancelled <= a.cancelled;
    mc_ret_data <= a.data;
  endfunction

  // inputs for cycle m
  function automatic void drive_inputs(longint m);
    bit send;
    bit rogue;
    logic [63:0] noise_high;
    logic [63:0] noise_low;
    // mesh stop
    send = 1'b0;
    rogue = 1'b0;
    foreach (rogue_requests[i]) if (rogue_requests[i] == m) rogue = 1'b1;
    if (!in_core_reset && stimuli.size() > 0 && m >= last_sent + 1 + stimuli[0].gap &&
        (mesh_credits > 0 || stimuli[0].no_credit)) begin
      send = 1'b1;
      driven_stimulus = stimuli.pop_front();
      if (!driven_stimulus.no_credit) mesh_credits--;
      last_sent = m;
      req_valid <= 1'b1;
      req_data <= {driven_stimulus.pc_hash, next_txn, driven_stimulus.requester, driven_stimulus.opcode, driven_stimulus.line};
      next_txn <= next_txn + 14'd1;
    end else begin
      noise_high = rnd64(STREAM_PORT);
      noise_low = rnd64(STREAM_PORT);
      req_valid <= rogue;
      req_data <= {noise_high[31:0], noise_low};
    end
    driven_request = send;

    // lookups
    if (slice_queue.size() > 0 && slice_queue[0].due < m) fail("bench: slice result missed its cycle");
    if (slice_queue.size() > 0 && slice_queue[0].due == m) begin
      lkp_slice_valid <= 1'b1;
      lkp_slice_result <= slice_queue[0].value;
      void'(slice_queue.pop_front());
    end else if (slice_injections.size() > 0 && slice_injections[0] == m) begin
      void'(slice_injections.pop_front());
      lkp_slice_valid <= 1'b1;
      lkp_slice_result <= rnd64(STREAM_LOOKUPS)[15:0];
    end else begin
      lkp_slice_valid <= 1'b0;
      lkp_slice_result <= rnd64(STREAM_LOOKUPS)[15:0];
    end
    if (sf_queue.size() > 0 && sf_queue[0].due < m) fail("bench: snoop filter result missed its cycle");
    if (sf_queue.size() > 0 && sf_queue[0].due == m) begin
      lkp_sf_valid <= 1'b1;
      lkp_sf_result <= sf_queue[0].value;
      void'(sf_queue.pop_front());
    end else if (sf_injections.size() > 0 && sf_injections[0] == m) begin
      void'(sf_injections.pop_front());
      lkp_sf_valid <= 1'b1;
      lkp_sf_result <= rnd64(STREAM_LOOKUPS)[15:0];
    end else begin
      lkp_sf_valid <= 1'b0;
      lkp_sf_result <= rnd64(STREAM_LOOKUPS)[15:0];
    end
    while (slice_injections.size() > 0 && slice_injections[0] < m) void'(slice_injections.pop_front());
    while (sf_injections.size() > 0 && sf_injections[0] < m) void'(sf_injections.pop_front());

    // command credits
    if (!in_core_reset && m >= mc_grant_from &&
        (mc_extra_grants > 0 || (!mc_credit_stop && mc_held < mc_credit_target))) begin
      mc_cmd_credit <= 1'b1;
      if (mc_held < 63) mc_held++;
      else mc_extra_grants--;
    end else begin
      mc_cmd_credit <= 1'b0;
    end

    mc_drive(m);
  endfunction

  // lookup results of an accepted request; an older request on the line in progress makes the slice report pending
  function automatic void schedule_results(longint n, stimulus_t s, bit pending);
    result_t r;
    longint due;
    due = n + s.slice_latency;
    if (due <= slice_last_due) due = slice_last_due + 1;
    if (due > n + 24 && !pmp_ref_model::late_lookups_allowed) due = n + 24;
    if (due <= slice_last_due) fail("bench: slice results cannot stay in order");
    r.due = due;
    r.value = s.slice_result;
    if (pending) r.value |= one_bit_in(STREAM_LOOKUPS, pmp_ref_model::slice_mask);
    slice_queue.push_back(r);
    slice_last_due = due;
    due = n + s.sf_latency;
    if (due <= sf_last_due) due = sf_last_due + 1;
    if (due > n + 24 && !pmp_ref_model::late_lookups_allowed) due = n + 24;
    r.due = due;
    r.value = s.sf_result;
    sf_queue.push_back(r);
    sf_last_due = due;
  endfunction

  // digests of the inputs as driven at the ports, to show that two simulators drive the same traffic

  localparam logic [63:0] DIGEST_START = 64'hcbf2_9ce4_8422_2325;
  localparam int DIGEST_INTERVAL = 1024;

  logic [63:0] port_digest = DIGEST_START;
  logic [63:0] ahb_digest = DIGEST_START;
  longint ahb_edges = 0;

  function automatic logic [63:0] digest_step(logic [63:0] digest, logic [63:0] value);
    logic [63:0] mixed;
    mixed = digest ^ value;
    if ($isunknown(value)) mixed = digest ^ 64'h5555_aaaa_5555_aaaa;
    mixed = mixed * 64'h0000_0100_0000_01b3;
    return mixed ^ (mixed >> 29);
  endfunction

  function automatic void fold_core_inputs();
    port_digest = digest_step(port_digest, {31'h0, req_valid, req_data[95:64]});
    port_digest = digest_step(port_digest, req_data[63:0]);
    port_digest = digest_step(port_digest, {lkp_slice_valid, lkp_sf_valid, mc_cmd_credit, mc_ret_valid, mc_ret_beat,
                                            mc_ret_cancelled, core_rst_n, test_mode, scan_en, 1'b0, mc_ret_tag,
                                            lkp_slice_result, lkp_sf_result, scan_in});
    port_digest = digest_step(port_digest, mc_ret_data[255:192]);
    port_digest = digest_step(port_digest, mc_ret_data[191:128]);
    port_digest = digest_step(port_digest, mc_ret_data[127:64]);
    port_digest = digest_step(port_digest, mc_ret_data[63:0]);
  endfunction

  always @(posedge hclk) begin
    ahb_digest = digest_step(ahb_digest, {hresetn, hsel, hwrite, htrans, hsize, 7'h0, haddr, hwdata});
    ahb_edges++;
  end

  function automatic void print_digest();
    $display("DIGEST cycle %0d inputs %016h ahb %0d %016h", cyc, port_digest, ahb_edges, ahb_digest);
  endfunction

  // every core_clk edge: inputs and outputs of the cycle that ends here, then the next inputs
  always @(posedge core_clk) begin
    int id;
    int code;
    bit credit_now;
    bit read_now;
    bit pending;
    fold_core_inputs();
    if (cyc % DIGEST_INTERVAL == 0) print_digest();
    // in test mode the block runs on scan_clk, so the model and the agents stay in reset and the ports are judged apart
    if (!core_rst_n || test_mode) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        pmp_ref_model::core_reset(cyc);
        core_side_reset();
      end
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      pmp_ref_model::core_release(cyc);
      mc_grant_from = cyc + mc_grant_delay;
    end
    judged = pmp_ref_model::outputs_judged(cyc) && !test_mode;

    if (judged && $isunknown({req_credit, mc_cmd_valid, rsp_data_valid, rsp_nodata_valid}))
      fail("control output unknown after reset");
    if (judged && !pmp_ref_model::ready && (mc_cmd_valid || rsp_data_valid || rsp_nodata_valid))
      fail("command or response during reset or initialization");
    if (judged && in_core_reset && req_credit) fail("request credit during reset");

    // inputs of this cycle
    if (req_valid) begin
      pending = driven_request && pmp_ref_model::line_in_progress(req_data[45:0], cyc);
      id = pmp_ref_model::request_in(cyc, req_data);
      if (driven_request && id >= 0) begin
        schedule_results(cyc, driven_stimulus, pending);
        accepted_total++;
        accepted_p_bank[pmp_ref_model::p_index_of(driven_stimulus.line)[12:11]]++;
        accepted_c_bank[pmp_ref_model::c_index_of(driven_stimulus.pc_hash)[12:11]]++;
      end else if (driven_request && !driven_stimulus.no_credit && !in_core_reset) begin
        fail($sformatf("bench: a request sent with a credit was not accepted by the model (code %0d, model credits %0d, ready %0d)", id, pmp_ref_model::mesh_credits, pmp_ref_model::ready));
      end
    end
    if (lkp_slice_valid) void'(pmp_ref_model::slice_in(cyc, lkp_slice_result));
    if (lkp_sf_valid) void'(pmp_ref_model::sf_in(cyc, lkp_sf_result));
    if (mc_ret_valid) void'(pmp_ref_model::answer_in(cyc, mc_ret_tag, mc_ret_beat, mc_ret_cancelled, mc_ret_data));

    // outputs of this cycle
    credit_now = 1'b0;
    read_now = 1'b0;
    if (judged && !in_core_reset && req_credit) begin
      pmp_ref_model::credit_out(cyc);
      mesh_credits++;
      credit_now = 1'b1;
    end
    if (judged && pmp_ref_model::ready) begin
      if (rsp_nodata_valid) pmp_ref_model::nodata_out(cyc, rsp_nodata_txn, rsp_nodata_requester);
      if (rsp_data_valid) begin
        pmp_ref_model::data_out(cyc, rsp_data_last, rsp_data_txn, rsp_data_requester, rsp_data);
        data_beats_seen++;
      end
      if (mc_cmd_valid) begin
        pmp_ref_model::command_out(cyc, mc_cmd);
        if (mc_cmd[62] && !mc_cmd[63]) begin
          read_now = 1'b1;
          mc_read(cyc, mc_cmd[61:56]);
        end
        if (mc_cmd[63] && !mc_cmd[62]) mc_cancel(cyc, mc_cmd[61:56]);
        if (mc_held > 0) mc_held--;
      end
    end
    if (mc_cmd_credit) pmp_ref_model::grant_in(cyc);
    if (judged && pmp_ref_model::ready) begin
      pmp_ref_model::snapshot(cyc);
      pmp_ref_model::decide(cyc, read_now, int'(mc_cmd[49:46]));
    end
    pmp_ref_model::end_cycle(cyc, credit_now);

    drive_inputs(cyc + 1);
    cyc = cyc + 1;
  end

`ifdef GATE_CHECK

  // the gates are seen through instance names that only the RTL has, so this part
  // is compiled only with GATE_CHECK defined and the bench that sign-off runs on
  // the RTL and on the netlists stays at the ports
  localparam int GATES = 37;

  // a stray lookup result or answer, or a command credit beyond 63, reaches the
  // error count three registers after the port, so the cfg gate may open up to the
  // third cycle after the last port activity, later than any other trail
  localparam int GATE_SETTLE_CYCLES = 3;

  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_test_enable;
  wire [GATES-1:0] gate_open = gate_enable | gate_test_enable;
  string gate_name[GATES];

  `define PMP_GATE(index, path) \
    assign gate_enable[index] = dut.path.enable; \
    assign gate_test_enable[index] = dut.path.test_enable; \
    initial gate_name[index] = `"path`";

  // regional gates
  `PMP_GATE(0, u_gate_req)
  `PMP_GATE(1, u_gate_ctr)
  `PMP_GATE(2, u_gate_oq)
  `PMP_GATE(3, u_gate_trk0)
  `PMP_GATE(4, u_gate_trk1)
  `PMP_GATE(5, u_gate_trk2)
  `PMP_GATE(6, u_gate_trk3)
  `PMP_GATE(7, u_gate_cmd)
  `PMP_GATE(8, u_gate_buf)
  `PMP_GATE(9, u_gate_rsp)
  `PMP_GATE(10, u_gate_cfg)

  // gates beside each SRAM
  `PMP_GATE(11, u_counter_tables.u_table_p_bank0.u_read_gate)
  `PMP_GATE(12, u_counter_tables.u_table_p_bank0.u_write_gate)
  `PMP_GATE(13, u_counter_tables.u_table_p_bank1.u_read_gate)
  `PMP_GATE(14, u_counter_tables.u_table_p_bank1.u_write_gate)
  `PMP_GATE(15, u_counter_tables.u_table_p_bank2.u_read_gate)
  `PMP_GATE(16, u_counter_tables.u_table_p_bank2.u_write_gate)
  `PMP_GATE(17, u_counter_tables.u_table_p_bank3.u_read_gate)
  `PMP_GATE(18, u_counter_tables.u_table_p_bank3.u_write_gate)
  `PMP_GATE(19, u_counter_tables.u_table_c_bank0.u_read_gate)
  `PMP_GATE(20, u_counter_tables.u_table_c_bank0.u_write_gate)
  `PMP_GATE(21, u_counter_tables.u_table_c_bank1.u_read_gate)
  `PMP_GATE(22, u_counter_tables.u_table_c_bank1.u_write_gate)
  `PMP_GATE(23, u_counter_tables.u_table_c_bank2.u_read_gate)
  `PMP_GATE(24, u_counter_tables.u_table_c_bank2.u_write_gate)
  `PMP_GATE(25, u_counter_tables.u_table_c_bank3.u_read_gate)
  `PMP_GATE(26, u_counter_tables.u_table_c_bank3.u_write_gate)
  `PMP_GATE(27, u_tracker.u_payload.u_read_gate)
  `PMP_GATE(28, u_tracker.u_payload.u_write_gate)
  `PMP_GATE(29, u_data_buffer.quarter_sram[0].u_buffer.u_read_gate)
  `PMP_GATE(30, u_data_buffer.quarter_sram[0].u_buffer.u_write_gate)
  `PMP_GATE(31, u_data_buffer.quarter_sram[1].u_buffer.u_read_gate)
  `PMP_GATE(32, u_data_buffer.quarter_sram[1].u_buffer.u_write_gate)
  `PMP_GATE(33, u_data_buffer.quarter_sram[2].u_buffer.u_read_gate)
  `PMP_GATE(34, u_data_buffer.quarter_sram[2].u_buffer.u_write_gate)
  `PMP_GATE(35, u_data_buffer.quarter_sram[3].u_buffer.u_read_gate)
  `PMP_GATE(36, u_data_buffer.quarter_sram[3].u_buffer.u_write_gate)

  `undef PMP_GATE

  longint gate_last_activity = 0;
  longint gate_idle_cycles = 0;
  int gate_idle_windows = 0;
  int gate_trail_longest = 0;
  bit gate_window = 1'b0;
  bit [GATES-1:0] gate_reported = '0;

  // any valid at the ports, a command credit, or an AHB access that the core side may still be serving
  function automatic bit port_activity();
    return req_valid || lkp_slice_valid || lkp_sf_valid || mc_ret_valid || mc_cmd_credit ||
           req_credit !== 1'b0 || mc_cmd_valid !== 1'b0 || rsp_data_valid !== 1'b0 || rsp_nodata_valid !== 1'b0 ||
           !hresetn || (hsel && htrans[1]) || hreadyout !== 1'b1;
  endfunction

  // sampled mid-cycle, when the enables that gate the coming edge have settled and cyc names this cycle
  always @(negedge core_clk) begin
    bit idle;
    if (port_activity()) gate_last_activity = cyc;
    idle = core_rst_n && !in_core_reset && pmp_ref_model::ready && pmp_ref_model::idle(cyc);
    if (idle && gate_open != '0 && cyc - gate_last_activity > gate_trail_longest) gate_trail_longest = int'(cyc - gate_last_activity);
    if (idle && cyc - gate_last_activity > GATE_SETTLE_CYCLES) begin
      if (!gate_window) gate_idle_windows++;
      gate_window = 1'b1;
      gate_idle_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_open[gate] !== 1'b0 && !gate_reported[gate]) begin
          fail($sformatf("clock gate %s is open in an idle cycle, %0d cycles after the last port activity (enable %b, test enable %b)",
                         gate_name[gate], cyc - gate_last_activity, gate_enable[gate], gate_test_enable[gate]));
          gate_reported[gate] = 1'b1;
        end
      end
    end else begin
      gate_window = 1'b0;
      gate_reported = '0;
    end
  end

  function automatic void gate_summary();
    $display("gates: %0d idle cycles in %0d windows checked, a gate open at most %0d cycles after the last port activity (%0d allowed)",
             gate_idle_cycles, gate_idle_windows, gate_trail_longest, GATE_SETTLE_CYCLES);
    if (gate_idle_cycles == 0) fail("gates: no idle cycle was checked");
  endfunction

`endif

  // AHB-Lite master on hclk

  // the master drives a little after the rising edge and samples in the low half of hclk, so no edge races
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    bit error_first;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    error_first = 1'b0;
    if (!aligned) @(posedge hclk);
    #0.2;
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      if (hready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB address phase at %03h never accepted", address));
        ahb_idle();
        aborted = 1'b1;
        return;
      end
    end
    @(posedge hclk);
    #0.2;
    ahb_idle();
    hwdata = write ? wdata : rnd64(STREAM_AHB)[31:0];
    waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (hready === 1'b1) break;
      if (hresp === 1'b1) error_first = 1'b1;
      else if (error_first) fail("AHB ERROR response dropped hresp before its second cycle");
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB data phase at %03h never completed", address));
        aborted = 1'b1;
        return;
      end
    end
    rdata = hrdata;
    error = (hresp === 1'b1);
    if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp unknown at the end of a transfer");
    if (error && !error_first) fail($sformatf("AHB ERROR response at %03h without its first cycle", address));
    if (!error && !write && $isunknown(hrdata)) fail($sformatf("AHB read of %03h returned unknown bits", address));
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, aborted);
    if (aborted) fail($sformatf("AHB read of %03h aborted", address));
    else if (error) fail($sformatf("AHB read of %03h got an ERROR response", address));
    error = error || aborted;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error, aborted);
    if (aborted) fail($sformatf("AHB write of %03h aborted", address));
    else if (error) fail($sformatf("AHB write of %03h got an ERROR response", address));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string why);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(write, address, 32'hffff_ffff, size, 1'b0, unused, error, aborted);
    if (aborted) fail($sformatf("AHB access at %03h aborted", address));
    else if (!error) fail($sformatf("AHB %s at %03h (size %0d) got OKAY, expected ERROR: %s",
                                    write ? "write" : "read", address, size, why));
  endtask

  task automatic ahb_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (!error && (data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, data, expected, mask));
  endtask

  // AHB-Lite bursts

  // The block has no hburst port, so a burst is only the htrans and haddr sequence. Every
  // beat after the first but every third one follows the burst's count of BUSY cycles, and
  // a wrapping burst wraps at its own length.
  typedef struct {
    bit write;
    logic [11:0] first;
    int beats;
    bit wrap;
    logic [2:0] size;
    int busy;
    bit stop_on_error;
    bit end_busy;
    bit hold_select;
    bit restore;
  } burst_t;

  localparam int BURST_BEATS = 16;
  localparam int REGISTER_WORDS = 11;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_1f01;
  localparam realtime NEVER = 1.0e12;

  logic [11:0] burst_address[BURST_BEATS];
  logic [31:0] burst_wdata[BURST_BEATS];
  logic [31:0] burst_rdata[BURST_BEATS];
  bit burst_error[BURST_BEATS];
  realtime burst_taken[BURST_BEATS];
  realtime burst_ended[BURST_BEATS];
  longint burst_lo[BURST_BEATS][7];
  longint burst_hi[BURST_BEATS][7];
  bit burst_counts_checked = 1'b0;
  int burst_done;
  bit burst_aborted;

  // registers as the bench expects to read them; fields 0 where the value is not known
  logic [31:0] register_value[REGISTER_WORDS];
  logic [31:0] register_fields[REGISTER_WORDS];
  logic [31:0] register_saved[REGISTER_WORDS];

  // core_rst_n's fall and the first request credit after it, while a burst runs across them
  realtime core_down_at = NEVER;
  realtime core_up_at = NEVER;

  function automatic bit register_mapped(logic [11:0] address, logic [2:0] size);
    return size == 3'd2 && address[1:0] == 2'd0 && address <= ADDR_COUNT + 12'h018;
  endfunction

  function automatic void expect_registers(bit idle);
    register_value[0] = {19'h0, pmp_ref_model::threshold_now, 7'h0, pmp_ref_model::enable_now};
    register_fields[0] = CTRL_FIELDS;
    register_value[1] = {16'h0, pmp_ref_model::slice_mask};
    register_fields[1] = 32'h0000_ffff;
    register_value[2] = {16'h0, pmp_ref_model::sf_mask};
    register_fields[2] = 32'h0000_ffff;
    register_value[3] = 32'h0000_0001;
    register_fields[3] = idle ? 32'h3f3f_7f01 : 32'h0000_0001;
    for (int i = 4; i < REGISTER_WORDS; i++) register_fields[i] = 32'h0;
  endfunction

  function automatic logic [11:0] beat_address(burst_t b, int beat);
    logic [11:0] span;
    span = 12'(b.beats) << b.size;
    if (!b.wrap) return b.first + (12'(beat) << b.size);
    return (b.first & ~(span - 12'd1)) | ((b.first + (12'(beat) << b.size)) & (span - 12'd1));
  endfunction

  // CTRL is written with its own value and STATUS with ones; a beat that must be refused
  // carries the complement of the register, so that taking it would show
  function automatic logic [31:0] beat_data(burst_t b, logic [11:0] address);
    int word;
    logic [31:0] value;
    word = int'(address[11:2]);
    if (word == 3 || word >= REGISTER_WORDS) return 32'hffff_ffff;
    if (word == 0) value = register_value[0];
    else if (b.restore) value = register_saved[word];
    else value = {4'ha, address, 4'h5, 12'(word * 'h111)};
    return register_mapped(address, b.size) ? value : ~value;
  endfunction

  task automatic ahb_burst(input burst_t b);
    logic [1:0] trans[$];
    int beat_of[$];
    int on_bus;
    int phase;
    int phase_beat;
    int waits;
    bit error_first;
    bit phase_failed;
    bit taken;
    longint unused_bounds[7];
    for (int k = 0; k < b.beats; k++) begin
      burst_address[k] = beat_address(b, k);
      burst_wdata[k] = beat_data(b, burst_address[k]);
      burst_error[k] = 1'b0;
      if (k > 0 && k % 3 != 2) for (int i = 0; i < b.busy; i++) begin
        trans.push_back(2'b01);
        beat_of.push_back(k);
      end
      trans.push_back((k == 0) ? 2'b10 : 2'b11);
      beat_of.push_back(k);
    end
    if (b.end_busy) begin
      trans.push_back(2'b01);
      beat_of.push_back(b.beats);
    end
    burst_done = 0;
    burst_aborted = 1'b0;
    on_bus = 0;
    phase = 0;
    phase_beat = 0;
    waits = 0;
    error_first = 1'b0;
    phase_failed = 1'b0;
    taken = 1'b0;
    @(posedge hclk);

    // phase: 0 none, 1 a beat, 2 BUSY, 3 the IDLE that ends the burst
    forever begin
      #0.2;
      if (taken) hwdata = (phase == 1 && b.write) ? burst_wdata[phase_beat] : ~burst_wdata[phase_beat];
      if (on_bus < trans.size()) begin
        hsel = 1'b1;
        htrans = trans[on_bus];
        haddr = (beat_of[on_bus] < b.beats) ? burst_address[beat_of[on_bus]] : beat_address(b, b.beats - 1) + (12'd1 << b.size);
        hwrite = b.write;
        hsize = b.size;
      end else begin
        hsel = b.hold_select;
        htrans = 2'b00;
      end
      @(negedge hclk);
      if (!hresetn) begin
        ahb_idle();
        burst_aborted = 1'b1;
        return;
      end
      taken = hready === 1'b1;
      if (phase == 1 && !taken) begin
        if (hresp === 1'b1 && error_first) fail("AHB ERROR response in a burst kept hreadyout low for more than one cycle");
        else if (hresp === 1'b1) error_first = 1'b1;
        else if (error_first) fail("AHB ERROR response in a burst dropped hresp before its second cycle");
        waits++;
        if (waits > 1000) begin
          fail($sformatf("AHB burst beat at %03h never completed", burst_address[phase_beat]));
          ahb_idle();
          burst_aborted = 1'b1;
          return;
        end
        if (error_first && b.stop_on_error) on_bus = trans.size();
      end else if (phase == 1) begin
        count_snapshot(unused_bounds, burst_hi[phase_beat]);
        burst_rdata[phase_beat] = hrdata;
        burst_error[phase_beat] = hresp === 1'b1;
        burst_ended[phase_beat] = $realtime;
        burst_done = phase_beat + 1;
        if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp unknown at the end of a burst beat");
        if (burst_error[phase_beat] && !error_first)
          fail($sformatf("AHB ERROR response at %03h in a burst without its first cycle", burst_address[phase_beat]));
        if (!burst_error[phase_beat] && !b.write && $isunknown(hrdata))
          fail($sformatf("AHB burst read of %03h returned unknown bits", burst_address[phase_beat]));
      end else if (phase >= 2 && (!taken || hresp !== 1'b0) && !phase_failed) begin
        fail($sformatf("%s in a burst at %03h was not answered OKAY without a wait state", (phase == 2) ? "BUSY" : "IDLE", haddr));
        phase_failed = 1'b1;
      end
      if (!taken && phase != 1) begin
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB burst address phase at %03h never accepted", haddr));
          ahb_idle();
          burst_aborted = 1'b1;
          return;
        end
      end
      if (taken && phase == 3) break;

      // the address phase on the bus becomes the data phase
      if (taken) begin
        waits = 0;
        error_first = 1'b0;
        phase_failed = 1'b0;
        if (on_bus >= trans.size()) begin
          phase = 3;
        end else if (trans[on_bus] == 2'b01) begin
          phase = 2;
        end else begin
          phase = 1;
          phase_beat = beat_of[on_bus];
          burst_taken[phase_beat] = $realtime + hclk_half_ns;
          count_snapshot(burst_lo[phase_beat], unused_bounds);
        end
        on_bus++;
      end
      @(posedge hclk);
    end
    @(posedge hclk);
    #0.2;
    ahb_idle();
  endtask

  // Every beat against the register map, and each read against the registers expected. A beat
  // taken three hclk cycles or more after core_rst_n falls, and before the first request credit,
  // must get ERROR; one that starts within three hclk cycles of either edge may get either.
  // three core_clk cycles plus two hclk cycles, in whole hclk cycles and at least three (interface spec, core reset)
  function automatic real core_reset_window_ns();
    int edges;
    edges = int'($ceil((3.0 * period_ns + 4.0 * hclk_half_ns) / (2.0 * hclk_half_ns)));
    if (edges < 3) edges = 3;
    return real'(edges) * 2.0 * hclk_half_ns;
  endfunction

  function automatic void check_burst(burst_t b, string what);
    realtime settle;
    int word;
    int expected_done;
    bit mapped;
    bit after_reset;
    bit must_error;
    bit may_error;
    logic [31:0] value;
    logic [31:0] fields;
    settle = core_reset_window_ns();
    expected_done = b.beats;
    for (int k = 0; k < burst_done; k++) begin
      word = int'(burst_address[k][11:2]);
      mapped = register_mapped(burst_address[k], b.size);
      after_reset = burst_taken[k] >= core_down_at + settle;
      must_error = !mapped || (after_reset && burst_taken[k] <= core_up_at);
      may_error = must_error || (!after_reset && burst_ended[k] > core_down_at) ||
                  (burst_taken[k] > core_up_at && burst_taken[k] <= core_up_at + settle);
      if (burst_error[k] && b.stop_on_error && expected_done == b.beats) expected_done = k + 1;
      if (burst_error[k] && !may_error)
        fail($sformatf("%s: beat %0d at %03h (size %0d) got ERROR, expected OKAY", what, k, burst_address[k], b.size));
      if (!burst_error[k] && must_error)
        fail($sformatf("%s: beat %0d at %03h (size %0d) got OKAY, expected ERROR", what, k, burst_address[k], b.size));
      if (burst_counts_checked && !b.write && !burst_error[k] && !must_error) begin
        if (word >= 4 && word <= 10) check_count_single(word - 4, burst_address[k], burst_rdata[k], burst_lo[k], burst_hi[k]);
        if (word >= 12 && word <= 18) check_count_single(word - 12, burst_address[k], burst_rdata[k], burst_lo[k], burst_hi[k]);
      end
      if (burst_error[k] || must_error || word >= REGISTER_WORDS) continue;
      if (b.write) begin
        if (word == 1 || word == 2) register_value[word] = burst_wdata[k] & 32'h0000_ffff;
        else if (word > 3) register_value[word] = burst_wdata[k];
        if (word > 3) register_fields[word] = 32'hffff_ffff;
        continue;
      end
      value = register_value[word];
      fields = register_fields[word];
      if (after_reset) begin
        value = (word == 0) ? 32'h0000_1001 : (word < 3) ? 32'h0000_ffff : 32'h0000_0001;
        fields = (word < 4) ? fields : 32'h0;
      end
      if ((burst_rdata[k] & fields) !== (value & fields))
        fail($sformatf("%s: beat %0d at %03h reads %08h, expected %08h under mask %08h", what, k, burst_address[k],
                       burst_rdata[k], value, fields));
    end
    if (!burst_aborted && burst_done != expected_done)
      fail($sformatf("%s: %0d beats completed, expected %0d", what, burst_done, expected_done));
  endfunction

  // Bursts over the register map with the block idle. Masks and counts take other values and
  // are then restored, so the model's counts hold at the end.
  task automatic register_map_bursts();
    burst_t plan[11];
    bit error;
    plan = '{
      '{1'b0, 12'h008, 8, 1'b0, 3'd2, 1, 1'b0, 1'b0, 1'b0, 1'b0},
      '{1'b1, 12'h014, 8, 1'b1, 3'd2, 2, 1'b0, 1'b0, 1'b1, 1'b0},
      '{1'b0, 12'h000, 11, 1'b0, 3'd2, 1, 1'b0, 1'b1, 1'b1, 1'b0},
      '{1'b1, 12'h024, 4, 1'b1, 3'd2, 1, 1'b1, 1'b0, 1'b1, 1'b0},
      '{1'b0, 12'h028, 4, 1'b1, 3'd2, 0, 1'b0, 1'b0, 1'b0, 1'b0},
      '{1'b0, 12'h004, 4, 1'b0, 3'd1, 1, 1'b0, 1'b0, 1'b0, 1'b0},
      '{1'b1, 12'h000, 4, 1'b0, 3'd0, 0, 1'b1, 1'b0, 1'b0, 1'b0},
      '{1'b1, 12'h000, 16, 1'b0, 3'd2, 1, 1'b0, 1'b0, 1'b1, 1'b1},
      '{1'b0, 12'h7c0, 16, 1'b0, 3'd2, 1, 1'b0, 1'b0, 1'b0, 1'b0},
      '{1'b0, 12'h000, 8, 1'b0, 3'd2, 0, 1'b0, 1'b0, 1'b1, 1'b0},
      '{1'b0, 12'h01c, 4, 1'b0, 3'd2, 2, 1'b0, 1'b0, 1'b0, 1'b0}
    };
    expect_registers(1'b1);
    for (int i = 4; i < REGISTER_WORDS; i++) begin
      ahb_read(ADDR_COUNT + 12'(4 * (i - 4)), register_value[i], error);
      register_fields[i] = 32'hffff_ffff;
    end
    register_saved = register_value;
    foreach (plan[p]) begin
      ahb_burst(plan[p]);
      check_burst(plan[p], $sformatf("register map burst %0d", p));
      pmp_ref_model::masks_write(cyc, register_value[1][15:0], register_value[2][15:0]);
    end
    check_counts();
  endtask

  // a read burst cut by hresetn, then a burst as the first access after it
  task automatic ahb_reset_bursts();
    burst_t b;
    expect_registers(1'b0);
    for (int round = 0; round < 2; round++) begin
      b = '{1'b0, 12'h000, (round == 0) ? 8 : 4, 1'b0, 3'd2, 1 - round, 1'b0, 1'b0, 1'b1, 1'b0};
      fork
        ahb_burst(b);
        if (round == 0) begin
          repeat (14) @(posedge hclk);
          #1.3;
          hresetn = 1'b0;
        end
      join
      check_burst(b, (round == 0) ? "burst cut by hresetn" : "burst in the first cycle after hresetn");
      if (round == 0) begin
        if (!burst_aborted) fail("bench: the burst finished before hresetn");
        repeat (9) @(negedge hclk);
        hresetn = 1'b1;
      end else if (burst_aborted) begin
        fail("burst in the first cycle after hresetn aborted");
      end
    end
  endtask

  // A burst whose second beat is taken just before core_rst_n falls, so that its request
  // reaches the core side in reset, then wrapping bursts that go on through every ERROR
  // until one is taken wholly after the tables are ready.
  task automatic core_reset_bursts();
    burst_t b;
    int bursts;
    expect_registers(1'b0);
    core_down_at = NEVER;
    core_up_at = NEVER;
    burst_done = 0;
    bursts = 0;
    fork
      begin
        do begin
          if (bursts == 0) b = '{1'b0, 12'h000, 8, 1'b0, 3'd2, 1, 1'b0, 1'b0, 1'b1, 1'b0};
          else b = '{1'b0, 12'h008, 4, 1'b1, 3'd2, bursts % 2, 1'b0, 1'b0, 1'b1, 1'b0};
          ahb_burst(b);
          check_burst(b, $sformatf("burst %0d across a core reset", bursts));
          bursts++;
        end while (burst_taken[0] <= core_up_at + 3.0 * 2.0 * hclk_half_ns && bursts < 80);
        if (bursts >= 80) fail("bench: no burst was taken after the tables became ready");
      end
      begin
        wait (burst_done == 1);
        repeat (2) @(posedge hclk);
        traffic_on = 1'b0;
        #(period_ns * 0.3);
        core_rst_n = 1'b0;
        core_down_at = $realtime;
        cycles(40);
        #(period_ns * 0.1);
        core_rst_n = 1'b1;
        wait_ready(400);
        core_up_at = $realtime;
      end
    join
    $display("core reset: %0d bursts from core_rst_n until the tables were ready", bursts);
    core_down_at = NEVER;
    core_up_at = NEVER;
  endtask

  // First access after the tables become ready. The AHB side sees the core
  // state through a two-flop synchronizer on hclk, so an access that starts
  // up to three hclk cycles after ready may still get ERROR (interface spec,
  // reset section); software polls STATUS until an access completes with OKAY.
  // Any ERROR on an access that starts later is a failure.
  task automatic ahb_poll_status_after_ready(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime ready_at;
    realtime started;
    int errors_seen;
    ready_at = $realtime;
    errors_seen = 0;
    forever begin
      started = $realtime;
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("%s: AHB read of STATUS aborted", what));
        return;
      end
      if (!error) break;
      errors_seen++;
      if (started > ready_at + 3.0 * 2.0 * hclk_half_ns + 0.001) begin
        fail($sformatf("%s: STATUS read that started %.2f ns after ready got ERROR (at most three hclk cycles allowed)",
                       what, started - ready_at));
        return;
      end
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, data, expected, mask));
    $display("%s: %0d ERROR response(s) before the first OKAY", what, errors_seen);
  endtask

  // configuration
  task automatic write_ctrl(input bit enable, input logic [4:0] threshold);
    pmp_ref_model::ctrl_write_begin(cyc, enable, threshold);
    ahb_write(ADDR_CTRL, {19'h0, threshold, 7'h0, enable});
    pmp_ref_model::ctrl_write_end(cyc);
  endtask

  task automatic write_masks(input logic [15:0] slice, input logic [15:0] sf);
    pmp_ref_model::masks_write(cyc, slice, sf);
    ahb_write(ADDR_SLICE_MASK, {16'h0, slice});
    ahb_write(ADDR_SF_MASK, {16'h0, sf});
    cycles(24);
  endtask

  function automatic longint model_count(int which);
    case (which)
      COUNT_REQUESTS: return pmp_ref_model::count_requests;
      COUNT_ISSUED: return pmp_ref_model::count_issued;
      COUNT_USEFUL: return pmp_ref_model::count_useful;
      COUNT_WASTED: return pmp_ref_model::count_issued - pmp_ref_model::count_useful;
      COUNT_ERRORS: return pmp_ref_model::count_errors;
      default: return 0;
    endcase
  endfunction

  // a count written during traffic keeps the written value plus what came after the write landed
  task automatic write_count(input int which, input logic [31:0] value);
    count_model_at_start[which] = model_count(which);
    ahb_write(ADDR_COUNT + 12'(4 * which), value);
    count_model_at_end[which] = model_count(which);
    count_written[which] = 1'b1;
    count_written_value[which] = value;
  endtask

  function automatic bit count_matches(int which, logic [31:0] value);
    longint model;
    longint lo;
    longint hi;
    model = model_count(which);
    if (count_write_may_be_lost[which] && value == 32'(model)) return 1'b1;
    if (!count_written[which]) return value == 32'(model);
    lo = count_written_value[which] + (model - count_model_at_end[which]);
    hi = count_written_value[which] + (model - count_model_at_start[which]);
    for (longint v = lo; v <= hi; v++) if (value == 32'(v)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counts();
    logic [31:0] value[7];
    longint predicted;
    bit error;
    for (int i = 0; i < 7; i++) ahb_read(ADDR_COUNT + 12'(4 * i), value[i], error);
    foreach (value[i]) begin
      if (i == COUNT_PREDICTED || i == COUNT_SUPPRESSED) continue;
      if (!count_matches(i, value[i]))
        fail($sformatf("count register %03h reads %0d, the model expects %0d", ADDR_COUNT + 4 * i, value[i], model_count(i)));
    end
    predicted = value[COUNT_PREDICTED];
    if (predicted < pmp_ref_model::count_predicted_lo || predicted > pmp_ref_model::count_predicted_hi)
      fail($sformatf("COUNT_PREDICTED reads %0d, the model expects %0d to %0d", predicted,
                     pmp_ref_model::count_predicted_lo, pmp_ref_model::count_predicted_hi));
    if (value[COUNT_SUPPRESSED] != 32'(predicted - pmp_ref_model::count_issued))
      fail($sformatf("COUNT_SUPPRESSED reads %0d with %0d predicted and %0d issued", value[COUNT_SUPPRESSED], predicted,
                     pmp_ref_model::count_issued));
    $display("counts: requests %0d predicted %0d issued %0d suppressed %0d useful %0d wasted %0d errors %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endtask

  // a count read during traffic lies between the model's values at the start and the end of the access
  task automatic read_count_now(input int which);
    logic [31:0] value;
    bit error;
    longint lo;
    longint hi;
    lo = (which == COUNT_PREDICTED) ? pmp_ref_model::count_predicted_lo : model_count(which);
    ahb_read(ADDR_COUNT + 12'(4 * which), value, error);
    hi = (which == COUNT_PREDICTED) ? pmp_ref_model::count_predicted_hi : model_count(which);
    if (which == COUNT_PREDICTED || which == COUNT_SUPPRESSED || which == COUNT_WASTED) hi = hi + 8;
    if (which == COUNT_SUPPRESSED || which == COUNT_WASTED) lo = 0;
    if (!error && (value < lo || value > hi))
      fail($sformatf("count register %03h reads %0d, the model had %0d to %0d during the access", ADDR_COUNT + 4 * which, value, lo, hi));
  endtask

  task automatic check_reset_values();
    ahb_read_expect(ADDR_CTRL, 32'h0000_1001, 32'h0000_1f01, "CTRL after reset");
    ahb_read_expect(ADDR_SLICE_MASK, 32'h0000_ffff, 32'h0000_ffff, "SLICE_MASK after reset");
    ahb_read_expect(ADDR_SF_MASK, 32'h0000_ffff, 32'h0000_ffff, "SF_MASK after reset");
    for (int i = 0; i < 7; i++) ahb_read_expect(ADDR_COUNT + 12'(4 * i), 32'h0, 32'hffff_ffff, "count after reset");
  endtask

  task automatic check_status_idle();
    ahb_read_expect(ADDR_STATUS, 32'h0000_0001, 32'h3f3f_7f01, "STATUS with nothing in flight");
  endtask

  task automatic check_status_busy();
    logic [31:0] data;
    bit error;
    ahb_read(ADDR_STATUS, data, error);
    if (!data[0]) fail("STATUS.ready is 0 during traffic");
    if (data[14:8] > 64 || data[21:16] > 32 || data[29:24] > 32)
      fail($sformatf("STATUS %08h reports more entries than the block holds", data));
  endtask

  // sequencing helpers for the test program, which acts at falling edges

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic push(input stimulus_t s);
    stimuli.push_back(s);
  endtask

  task automatic wait_sent(input int timeout);
    int waited;
    waited = 0;
    while (stimuli.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail("bench: stimuli not sent in time");
        return;
      end
    end
  endtask

  // a request on the port in this cycle is not in the queue any more, nor yet in the model
  function automatic bit block_idle();
    if (req_valid || stimuli.size() != 0 || slice_queue.size() != 0 || sf_queue.size() != 0) return 1'b0;
    if (answers.size() != 0 || injections.size() != 0) return 1'b0;
    return pmp_ref_model::idle(cyc);
  endfunction

  task automatic drain(input int timeout);
    int waited;
    traffic_on = 1'b0;
    workload_on = 1'b0;
    waited = 0;
    while (!block_idle()) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("block did not drain in %0d cycles: %0d stimuli, %0d answers, %0d retired of %0d",
                       timeout, stimuli.size(), answers.size(),
                       pmp_ref_model::epoch_first + pmp_ref_model::retired_count, pmp_ref_model::request_total));
        return;
      end
    end
    cycles(12);
  endtask


  task automatic set_memory(input int latency_min, input int latency_max, input int gap_max,
                            input int spontaneous_pct, input int effect_pct, input bit shuffle);
    mc_fixed = 1'b0;
    mc_latency_min = latency_min;
    mc_latency_max = latency_max;
    mc_gap_max = gap_max;
    mc_spontaneous_pct = spontaneous_pct;
    mc_cancel_effect_pct = effect_pct;
    mc_shuffle = shuffle;
  endtask

  task automatic set_lookups(input int slice_min, input int slice_max, input int sf_min, input int sf_max);
    profile_slice_min = slice_min;
    profile_slice_max = slice_max;
    profile_sf_min = sf_min;
    profile_sf_max = sf_max;
  endtask

  task automatic wait_ready(input int timeout);
    int waited;
    waited = 0;
    while (!pmp_ref_model::ready) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail("no request credit after core reset");
        return;
      end
    end
  endtask

  task automatic start_run();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    fork
      begin
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (48) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_ready(400);
    cycles(40);
  endtask

  task automatic finish_run();
    drain(6000);
    pmp_ref_model::final_checks(cyc);
    check_status_idle();
    check_counts();
    print_digest();
    $display("memory: %0d reads, %0d cancel commands (%0d after data had left, %0d taken), %0d cancelled by the controller alone",
             mc_reads, mc_cancels, mc_cancels_crossed, mc_cancels_taken, mc_cancelled_alone);
    $display("responses: %0d beats, %0d no-data (%0d without a read, %0d for reads already resolved), %0d retirements held back, tracker of %0d to %0d entries",
             pmp_ref_model::beats_forwarded, pmp_ref_model::nodata_sent, pmp_ref_model::nodata_unread,
             pmp_ref_model::nodata_resolved, pmp_ref_model::retirements_held, pmp_ref_model::entries_lo, pmp_ref_model::entries_hi);
    cycles(8);
`ifdef GATE_CHECK
    gate_summary();
`endif
    if (pmp_ref_model::fail_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %0d mismatches", pmp_ref_model::fail_count);
      $fatal(1, "pacarana_mp_tb failed");
    end
  endtask

  // background generators

  // a stride of 0x200 moves to the next row and, every fourth value, to the next bank (index bits 12:11), so the
  // full-load window reads and writes all four banks of each table evenly, as the power estimates assume
  function automatic logic [12:0] workload_index(logic [12:0] base);
    int row;
    row = rnd_range(STREAM_REQUESTS, 0, 15);
    return base + 13'(row) * 13'h0200;
  endfunction

  task automatic workload_generator();
    stimulus_t s;
    bit hit;
    logic [12:0] p_index;
    logic [12:0] c_index;
    int slice_latency;
    int sf_latency;
    while (workload_on) begin
      while (stimuli.size() < 4) begin
        hit = chance(STREAM_REQUESTS, workload_hit_pct);
        p_index = workload_index(hit ? 13'h0180 : 13'h0100);
        c_index = workload_index(hit ? 13'h00c0 : 13'h0040);
        slice_latency = rnd_range(STREAM_REQUESTS, 12, 20);
        sf_latency = rnd_range(STREAM_REQUESTS, 8, 16);
        s = index_stimulus(p_index, c_index, !hit, slice_latency, sf_latency, 0);
        push(s);
      end
      cycles(1);
    end
  endtask

  bit alternate_on = 1'b0;

  // predicted clean misses alternate with unpredicted hits, so memory returns one beat every cycle
  task automatic alternate_generator();
    stimulus_t read_class;
    stimulus_t hit_class;
    int p_row;
    int c_row;
    bit clean;
    int slice_latency;
    int sf_latency;
    while (alternate_on) begin
      while (stimuli.size() < 4) begin
        p_row = rnd_range(STREAM_REQUESTS, 0, 7);
        c_row = rnd_range(STREAM_REQUESTS, 0, 7);
        clean = !chance(STREAM_REQUESTS, 5);
        slice_latency = rnd_range(STREAM_REQUESTS, 18, 24);
        sf_latency = rnd_range(STREAM_REQUESTS, 18, 24);
        read_class = index_stimulus(13'(13'h0600 + p_row), 13'(13'h0700 + c_row), clean, slice_latency, sf_latency, 0);
        p_row = rnd_range(STREAM_REQUESTS, 0, 7);
        c_row = rnd_range(STREAM_REQUESTS, 0, 7);
        slice_latency = rnd_range(STREAM_REQUESTS, 18, 24);
        sf_latency = rnd_range(STREAM_REQUESTS, 18, 24);
        hit_class = index_stimulus(13'(13'h0680 + p_row), 13'(13'h0780 + c_row), 1'b0, slice_latency, sf_latency, 0);
        if (chance(STREAM_REQUESTS, 5)) begin
          push(hit_class);
          push(read_class);
        end else begin
          push(read_class);
          push(hit_class);
        end
      end
      cycles(1);
    end
  endtask

  task automatic traffic(input int count);
    traffic_on = 1'b1;
    repeat (count) begin
      if (!traffic_on) break;
      if (stimuli.size() < 4) push(profile_stimulus());
      cycles(1);
    end
    traffic_on = 1'b0;
  endtask

  task automatic moderate_profile();
    profile_busy_pct = 60;
    profile_gap_max = 6;
    profile_line_pool = 0;
    profile_p_pool = 24;
    profile_p_base = 13'h0c00;
    profile_c_pool = 24;
    profile_c_base = 13'h0d00;
    profile_clean_pct = 50;
    set_lookups(1, 24, 1, 24);
    set_memory(4, 60, 4, 10, 50, 1'b1);
    mc_credit_target = 32;
  endtask

  // sustained workload

  task automatic test_workload();
    longint start_cycle;
    longint accepted_start;
    longint beats_start;
    longint window;
    real start_ns;
    real end_ns;
    real gbps;
    real rate;
    int block_cycles;
    longint p_bank_start[4];
    longint c_bank_start[4];
    real p_share;
    real c_share;
    string bank_shares;
    int memory_cycles;
    mc_fixed = 1'b1;
    mc_fixed_latency = 125;
    mc_credit_target = 48;
    mc_cancel_effect_pct = 100;
    mc_measure = 1'b1;
    workload_hit_pct = 25;
    workload_on = 1'b1;
    fork
      workload_generator();
    join_none
    cycles(1200);
    workload_hit_pct = 0;
    cycles(400);
    block_cycles = (mc_min_reuse_gap >= 64'(FAR)) ? 3 : int'(mc_min_reuse_gap);
    mc_fixed_latency = 128 - block_cycles;
    cycles(500);

    mc_reuse_sum = 0;
    mc_reuse_count = 0;
    start_cycle = cyc;
    accepted_start = accepted_total;
    p_bank_start = accepted_p_bank;
    c_bank_start = accepted_c_bank;
    beats_start = data_beats_seen;
    start_ns = $realtime;
    cycles(2000);
    end_ns = $realtime;
    window = cyc - start_cycle;
    rate = real'(accepted_total - accepted_start) / real'(window);

    // bank spread of the full-load window
    bank_shares = "";
    for (int bank = 0; bank < 4; bank++) begin
      p_share = real'(accepted_p_bank[bank] - p_bank_start[bank]) / real'(accepted_total - accepted_start);
      c_share = real'(accepted_c_bank[bank] - c_bank_start[bank]) / real'(accepted_total - accepted_start);
      bank_shares = {bank_shares, $sformatf(" P%0d %.2f C%0d %.2f", bank, p_share, bank, c_share)};
      if (p_share < 0.2 || c_share < 0.2)
        fail($sformatf("bench: full-load window sends under a fifth of its requests to bank %0d of a table", bank));
    end
    $display("workload: share of full-load requests per bank:%s", bank_shares);
    gbps = real'(data_beats_seen - beats_start) * 32.0 / (real'(window) * period_ns);
    $display("workload: command to last beat %0d cycles, last beat to tag reuse at least %0d cycles, mean tag reuse %.1f cycles",
             mc_fixed_latency, block_cycles, (mc_reuse_count > 0) ? real'(mc_reuse_sum) / real'(mc_reuse_count) : 0.0);
    $display("FIGURE requests_per_cycle %.3f", rate);
    $display("FIGURE read_gbps %.2f", gbps);
    $display("FIGURE full_start_ns %.1f", start_ns);
    $display("FIGURE full_end_ns %.1f", end_ns);

    drain(4000);
    start_ns = $realtime;
    cycles(400);
    end_ns = $realtime;
    if (!block_idle()) fail("idle window was not idle");
    $display("FIGURE idle_start_ns %.1f", start_ns);
    $display("FIGURE idle_end_ns %.1f", end_ns);

    // +memory_cycles sets the memory's command to last beat latency here, 128 by default
    if (!$value$plusargs("memory_cycles=%d", memory_cycles)) memory_cycles = 128;
    mc_fixed_latency = memory_cycles;
    workload_on = 1'b1;
    fork
      workload_generator();
    join_none
    cycles(700);
    mc_reuse_sum = 0;
    mc_reuse_count = 0;
    start_cycle = cyc;
    beats_start = data_beats_seen;
    cycles(1500);
    window = cyc - start_cycle;
    gbps = real'(data_beats_seen - beats_start) * 32.0 / (real'(window) * period_ns);
    $display("workload: command to last beat %0d cycles, mean tag reuse %.1f cycles", memory_cycles,
             (mc_reuse_count > 0) ? real'(mc_reuse_sum) / real'(mc_reuse_count) : 0.0);
    $display("FIGURE read_gbps_at_%0d %.2f", memory_cycles, gbps);
    workload_on = 1'b0;
    drain(4000);
    $display("FIGURE req_to_cmd_cycles %0d", pmp_ref_model::max_req_to_cmd);
    $display("FIGURE ret_to_rsp_cycles %0d", pmp_ref_model::max_ret_to_rsp);
  endtask

  // random traffic with random lookups, answers, cancels and configuration

  task automatic test_random();
    logic [31:0] data;
    logic [15:0] slice_mask;
    logic [15:0] sf_mask;
    bit error;
    check_reset_values();
    ahb_expect_error(1'b1, 12'h02c, 3'd2, "no register there");
    ahb_expect_error(1'b0, 12'h800, 3'd2, "no register there");
    ahb_expect_error(1'b1, ADDR_CTRL, 3'd0, "byte write");
    ahb_expect_error(1'b0, ADDR_STATUS, 3'd1, "halfword read");
    ahb_expect_error(1'b1, ADDR_SLICE_MASK + 12'd2, 3'd2, "misaligned word");
    ahb_read_expect(ADDR_CTRL, 32'h0000_1001, 32'h0000_1f01, "CTRL after refused writes");
    ahb_read_expect(ADDR_SLICE_MASK, 32'h0000_ffff, 32'h0000_ffff, "SLICE_MASK after a refused write");
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    check_status_idle();
    ahb_write(ADDR_CTRL, 32'hffff_ffff);
    ahb_read_expect(ADDR_CTRL, 32'h0000_1f01, 32'h0000_1f01, "CTRL after writing ones");
    pmp_ref_model::ctrl_write_begin(cyc, 1'b1, 5'd31);
    pmp_ref_model::ctrl_write_end(cyc);
    write_ctrl(1'b1, 5'd16);
    pmp_ref_model::cancel_rule_on = 1'b0;
    for (int phase = 0; phase < 10; phase++) begin
      profile_busy_pct = rnd_range(STREAM_PROGRAM, 20, 100);
      profile_gap_max = rnd_range(STREAM_PROGRAM, 1, 12);
      profile_p_pool = rnd_range(STREAM_PROGRAM, 1, 40);
      profile_p_base = rnd_range(STREAM_PROGRAM, 0, 8000);
      profile_c_pool = rnd_range(STREAM_PROGRAM, 1, 40);
      profile_c_base = rnd_range(STREAM_PROGRAM, 0, 8000);
      profile_line_pool = 0;
      if (chance(STREAM_PROGRAM, 50)) profile_line_pool = rnd_range(STREAM_PROGRAM, 4, 64);
      fill_line_pool(256, profile_p_pool, profile_p_base);
      profile_clean_pct = rnd_range(STREAM_PROGRAM, 20, 80);
      set_lookups(1, 24, 1, 24);
      profile_slice_max = rnd_range(STREAM_PROGRAM, 1, 24);
      profile_sf_max = rnd_range(STREAM_PROGRAM, 1, 24);
      set_memory(1, 20, 1, 0, 0, 1'b1);
      mc_latency_min = rnd_range(STREAM_PROGRAM, 1, 20);
      mc_latency_max = rnd_range(STREAM_PROGRAM, 20, 150);
      mc_gap_max = rnd_range(STREAM_PROGRAM, 1, 6);
      mc_spontaneous_pct = rnd_range(STREAM_PROGRAM, 0, 25);
      mc_cancel_effect_pct = rnd_range(STREAM_PROGRAM, 0, 100);
      mc_credit_target = rnd_range(STREAM_PROGRAM, 2, 48);
      $display("random phase %0d: busy %0d%%, pools %0d/%0d/%0d, clean %0d%%, memory %0d..%0d, credits %0d", phase,
               profile_busy_pct, profile_line_pool, profile_p_pool, profile_c_pool, profile_clean_pct,
               mc_latency_min, mc_latency_max, mc_credit_target);
      case (phase)
        1: fork
             traffic(600);
             begin
               cycles(200);
               write_ctrl(1'b1, 5'(rnd_range(STREAM_PROGRAM, 8, 24)));
               check_status_busy();
             end
           join
        2: begin
             slice_mask = 16'h00f0 | rnd64(STREAM_PROGRAM)[15:0];
             sf_mask = 16'h0f00 | rnd64(STREAM_PROGRAM)[15:0];
             write_masks(slice_mask, sf_mask);
             traffic(600);
           end
        3: fork
             traffic(600);
             begin
               cycles(150);
               write_ctrl(1'b0, 5'(rnd_range(STREAM_PROGRAM, 8, 20)));
               cycles(150);
               write_ctrl(1'b1, 5'(rnd_range(STREAM_PROGRAM, 8, 20)));
             end
           join
        4: fork
             traffic(600);
             begin
               cycles(250);
               write_count(COUNT_REQUESTS, 32'h1000_0000 + rnd64(STREAM_PROGRAM)[15:0]);
             end
           join
        5: fork
             traffic(600);
             begin
               cycles(200);
               mc_credit_stop = 1'b1;
               cycles(120);
               mc_credit_stop = 1'b0;
             end
           join
        default: fork
             traffic(800);
             begin
               cycles(300);
               check_status_busy();
             end
           join
      endcase
      drain(5000);
    end
    ahb_read(ADDR_STATUS, data, error);
  endtask

  // R1: isolated requests after idle gaps, and an access after a long idle time

  task automatic gaps_profile();
    profile_p_pool = 4;
    profile_p_base = 13'h0040;
    profile_c_pool = 4;
    profile_c_base = 13'h0060;
    profile_line_pool = 0;
    profile_clean_pct = 50;
    set_lookups(1, 24, 1, 24);
    set_memory(5, 30, 3, 10, 60, 1'b0);
    mc_credit_target = 32;
  endtask

  task automatic test_idle_gaps();
    stimulus_t s;
    gaps_profile();
    write_ctrl(1'b1, 5'd0);
    for (int gap = 1; gap <= 40; gap++) begin
      s = profile_stimulus();
      s.gap = gap;
      push(s);
    end
    wait_sent(4000);
    drain(2000);
    for (int gap = 1; gap <= 40; gap++) begin
      drain_until_idle(2000);
      cycles(gap);
      s = profile_stimulus();
      s.gap = 0;
      push(s);
    end
    drain(2000);
    write_ctrl(1'b1, 5'd16);
    for (int gap = 1; gap <= 40; gap++) begin
      s = profile_stimulus();
      s.gap = gap;
      push(s);
    end
    wait_sent(4000);
    drain(2000);
    cycles(800);
    check_status_idle();
    write_ctrl(1'b1, 5'd17);
    ahb_read_expect(ADDR_CTRL, {19'h0, 5'd17, 7'h0, 1'b1}, 32'h0000_1f01, "CTRL after a long idle time");
    cycles(600);
    s = profile_stimulus();
    s.gap = 0;
    push(s);
    drain(2000);
  endtask

  // R2: requests on one counter index at every spacing

  task automatic test_index_spacing();
    int latency;
    bit clean;
    logic [12:0] p;
    logic [12:0] c;
    set_memory(4, 12, 2, 0, 60, 1'b0);
    mc_credit_target = 40;
    for (int pass = 0; pass < 2; pass++) begin
      write_ctrl(1'b1, (pass == 0) ? 5'd0 : 5'd16);
      for (int spacing = 0; spacing <= 30; spacing++) begin
        p = 13'(13'h0100 + 64 * pass + spacing);
        c = 13'(13'h0300 + 64 * pass + spacing);
        for (int k = 0; k < 8; k++) begin
          latency = spacing + 1 + (k % 6) - 3;
          if (latency < 1) latency = 1 + k;
          if (latency > 24) latency = 24 - k;
          clean = chance(STREAM_REQUESTS, 50);
          push(index_stimulus(p, c, clean, latency, (k % 2 == 0) ? latency : ((latency > 1) ? latency - 1 : 2),
                              (k == 0) ? 4 : spacing));
        end
        wait_sent(2000);
        check_spacing(spacing);
      end
      drain(3000);
    end

    // read every tested counter back through two requests that both see it before either trains it
    write_ctrl(1'b1, 5'd0);
    for (int k = 0; k < 62; k++) begin
      push(index_stimulus(13'(13'h1f00 + k), 13'(13'h1100 + k), 1'b1, 4, 4, 1));
      push(index_stimulus(13'(13'h1200 + k), 13'(13'h1e00 + k), 1'b1, 4, 4, 1));
    end
    wait_sent(3000);
    drain(3000);
    for (int k = 0; k < 62; k++) begin
      p = 13'(13'h0100 + 64 * (k / 31) + (k % 31));
      c = 13'(13'h0300 + 64 * (k / 31) + (k % 31));
      clean = chance(STREAM_REQUESTS, 50);
      push(index_stimulus(p, 13'(13'h1000 + k), clean, 24, 24, 6));
      clean = chance(STREAM_REQUESTS, 50);
      push(index_stimulus(p, 13'(13'h1100 + k), clean, 24, 24, 0));
      clean = chance(STREAM_REQUESTS, 50);
      push(index_stimulus(13'(13'h1300 + k), c, clean, 24, 24, 6));
      clean = chance(STREAM_REQUESTS, 50);
      push(index_stimulus(13'(13'h1200 + k), c, clean, 24, 24, 0));
    end
    wait_sent(4000);
    drain(3000);
  endtask

  // the chain must have gone out at the intended spacing, or the case was not covered
  task automatic check_spacing(input int spacing);
    int chain_first;
    chain_first = pmp_ref_model::request_total - 8;
    for (int j = chain_first + 2; j < pmp_ref_model::request_total; j++)
      if (pmp_ref_model::requests[j].c0 - pmp_ref_model::requests[j - 1].c0 != spacing + 1)
        fail($sformatf("bench: spacing %0d chain went out %0d cycles apart", spacing,
                       pmp_ref_model::requests[j].c0 - pmp_ref_model::requests[j - 1].c0));
  endtask

  // R3: data ahead of the lookup results with the data port fully loaded

  task automatic test_data_first();
    longint start_cycle;
    longint beats_start;
    real load;
    write_ctrl(1'b1, 5'd17);
    set_memory(2, 2, 1, 0, 60, 1'b0);
    mc_credit_target = 48;
    alternate_on = 1'b1;
    fork
      alternate_generator();
    join_none
    cycles(300);
    start_cycle = cyc;
    beats_start = data_beats_seen;
    cycles(1500);
    load = real'(data_beats_seen - beats_start) / real'(cyc - start_cycle);
    $display("data_first: data port busy in %.1f%% of cycles", 100.0 * load);
    if (load < 0.85) fail($sformatf("bench: data port only %.2f loaded, the case needs it full", load));
    alternate_on = 1'b0;
    drain(3000);
    test_buffer_order();
  endtask

  // ready line wait at the data port

  // A line is ready from its request's credit and from two cycles after its first beat came in, and its
  // first beat must leave within this many cycles of that (interface spec, reads and data after the results).
  localparam int READY_LINE_WAIT = 65;

  int ready_wait_longest = 0;

  // sampled mid-cycle, where cyc names this cycle and the model has taken every earlier edge
  always @(negedge core_clk) begin
    int id;
    int rid;
    longint ready_at;
    bit on_port;
    if (core_rst_n && !in_core_reset && pmp_ref_model::ready && pmp_ref_model::outputs_judged(cyc)) begin
      on_port = rsp_data_valid === 1'b1 && rsp_data_last === 1'b0 && !$isunknown(rsp_data_txn);
      foreach (pmp_ref_model::pending_responses[i]) begin
        id = pmp_ref_model::pending_responses[i];
        rid = pmp_ref_model::requests[id].read_id;
        if (pmp_ref_model::requests[id].response != 0 || rid < 0 || pmp_ref_model::reads[rid].beat0_cycle < 0) continue;
        ready_at = pmp_ref_model::later(pmp_ref_model::requests[id].retire_hi + 1, pmp_ref_model::reads[rid].beat0_cycle + 2);
        if (on_port && rsp_data_txn == pmp_ref_model::requests[id].txn) begin
          if (cyc - ready_at > ready_wait_longest) ready_wait_longest = int'(cyc - ready_at);
          if (cyc - ready_at > READY_LINE_WAIT)
            fail($sformatf("beat 0 of txn %0h left %0d cycles after its line was ready, at most %0d allowed",
                           rsp_data_txn, cyc - ready_at, READY_LINE_WAIT));
        end else if (cyc - ready_at == READY_LINE_WAIT + 1) begin
          fail($sformatf("beat 0 of txn %0h still waits %0d cycles after its line was ready, at most %0d allowed",
                         pmp_ref_model::requests[id].txn, cyc - ready_at, READY_LINE_WAIT));
        end
      end
    end
  end

  // beats held back by the memory controller until the run schedules them
  task automatic park_second_beats();
    foreach (answers[i]) if (answers[i].beat && !answers[i].cancelled && !answers[i].injected) answers[i].due = FAR;
  endtask

  // data buffer order: every line taken, wraps of the pick, and low lines refilled while a higher one waits

  // answers of a refill case by request, counted from first: second beats of the parked lines held back,
  // the lines ahead of their results as they come, and the refill stream from start at one beat a cycle
  task automatic order_answers(input int first, input longint start, input int parked, input int ahead);
    int rid;
    int k;
    foreach (answers[i]) begin
      if (answers[i].injected || answers[i].cancelled) continue;
      rid = pmp_ref_model::tag_read[answers[i].tag];
      if (rid < 0) continue;
      k = pmp_ref_model::reads[rid].request_id - first;
      if (k < 0) continue;
      if (k < parked && answers[i].beat) answers[i].due = FAR;
      if (k >= parked + ahead) answers[i].due = (start == FAR) ? FAR : start + 2 * (k - parked - ahead) + longint'(answers[i].beat);
    end
  endtask

  // The parked lines send beat 0 and wait for beat 1, the next lines fill ahead of their results, and from
  // the port's view of the first of those retiring the refill stream lands on the lowest free lines. Requests
  // of the stream after the first spread go out every other cycle, so that its reads fit the tracker.
  task automatic order_refill(input int parked, input int ahead, input int stream, input int spread);
    int first;
    longint issued_before;
    longint start;
    first = pmp_ref_model::request_total;
    issued_before = pmp_ref_model::count_issued;
    start = FAR;
    for (int k = 0; k < parked + ahead + stream; k++)
      push(any_stimulus(1'b1, (k < parked) ? 4 : 24, (k < parked) ? 4 : 24, (k > parked + ahead + spread) ? 1 : 0));
    while (start == FAR || cyc < start + 2 * stream + 4) begin
      if (start == FAR && pmp_ref_model::request_total > first + parked && pmp_ref_model::requests[first + parked].retired) begin
        start = pmp_ref_model::requests[first + parked].retire_hi + 3;
        if (start <= cyc) fail("bench: the refill stream cannot start in time");
      end
      order_answers(first, start, parked, ahead);
      cycles(1);
    end
    if (pmp_ref_model::count_issued - issued_before != parked + ahead + stream)
      fail($sformatf("bench: %0d reads were issued, the refill case needs %0d", pmp_ref_model::count_issued - issued_before,
                     parked + ahead + stream));
    foreach (answers[i]) if (answers[i].beat) answers[i].due = cyc + 1;
    drain(2000);
  endtask

  task automatic test_buffer_order();
    int parked;
    int reads_before;
    longint start;
    write_ctrl(1'b1, 5'd0);
    set_memory(2, 2, 1, 0, 60, 1'b0);
    mc_credit_target = 63;
    while (mc_held < 63) cycles(1);

    // 32 first beats ahead of their results, one a cycle, then the second beats from the top line down
    reads_before = mc_reads;
    for (int k = 0; k < 32; k++) push(any_stimulus(1'b1, 24, 24, 0));
    while (stimuli.size() > 0 || mc_reads - reads_before < 32) begin
      park_second_beats();
      cycles(1);
    end
    repeat (70) begin
      park_second_beats();
      cycles(1);
    end
    start = cyc + 2;
    parked = 0;
    foreach (answers[i]) begin
      if (!answers[i].beat || answers[i].cancelled) continue;
      answers[i].due = start + 31 - parked;
      parked++;
    end
    if (parked != 32) fail($sformatf("bench: %0d second beats were held back, the case needs 32", parked));
    drain(2000);

    // lines 2 and 3 are refilled while line 4 waits
    order_refill(2, 3, 56, 56);

    // lines 20 to 31 fill ahead of their results and the refill lands on 20 and up as the port frees them
    order_refill(20, 12, 60, 14);

    mc_credit_target = 32;
    $display("buffer_order: a ready line waited at most %0d cycles for the data port (%0d allowed)",
             ready_wait_longest, READY_LINE_WAIT);
  endtask

  // R7: lookup latency swept over its range

  task automatic test_lookup_sweep();
    stimulus_t s;
    write_ctrl(1'b1, 5'd0);
    profile_p_pool = 6;
    profile_p_base = 13'h0900;
    profile_c_pool = 6;
    profile_c_base = 13'h0980;
    profile_line_pool = 0;
    profile_clean_pct = 50;
    set_memory(5, 30, 3, 10, 60, 1'b1);
    mc_credit_target = 40;
    for (int latency = 1; latency <= 24; latency++) begin
      for (int k = 0; k < 42; k++) begin
        s = profile_stimulus();
        s.gap = 0;
        s.slice_latency = latency;
        s.sf_latency = (k < 30) ? latency : 25 - latency;
        push(s);
      end
      wait_sent(3000);
    end
    drain(3000);
  endtask

  // R8: core reset alone in mid-traffic

  task automatic test_core_reset();
    stimulus_t s;
    longint asserted;
    longint released;
    answer_t a;
    moderate_profile();
    for (int round = 0; round < 2; round++) begin
      write_ctrl(1'b1, 5'd12);
      if (round == 1) write_masks(16'h0ff0, 16'h00ff);
      fork
        traffic(2000);
        begin
          cycles((round == 0) ? 300 : 457);
          traffic_on = 1'b0;
          #(period_ns * 0.3);
          core_rst_n = 1'b0;
          asserted = cyc;
          slice_injections.push_back(asserted + 6);
          sf_injections.push_back(asserted + 7);
          a.tag = 6'd3;
          a.beat = 1'b0;
          a.cancelled = 1'b0;
          a.data = rnd256(STREAM_PROGRAM);
          a.injected = 1'b1;
          // memory answers in the two cycles after core_rst_n falls, before the synchronized
          // reset takes effect; the reset must end the one that the block captures, which
          // otherwise reaches the tracker after the reset as a stray answer and a counted error
          for (int k = 1; k <= 2; k++) begin
            a.due = asserted + k;
            injections.push_back(a);
          end
          a.due = asserted + 8;
          injections.push_back(a);
          rogue_requests.push_back(asserted + 9);
          cycles(4);
          ahb_expect_error(1'b0, ADDR_STATUS, 3'd2, "core in reset");
          while (cyc < asserted + 40) cycles(1);
          #(period_ns * 0.1);
          core_rst_n = 1'b1;
          released = cyc;
          slice_injections.push_back(released + 20);
          sf_injections.push_back(released + 21);
          a.due = released + 30;
          injections.push_back(a);
          rogue_requests.push_back(released + 40);
          s = profile_stimulus();
          s.gap = 0;
          push(s);
          ahb_expect_error(1'b0, ADDR_CTRL, 3'd2, "core initializing");
          wait_ready(400);
          ahb_poll_status_after_ready(32'h0000_0001, 32'h0000_0001, "STATUS from the first cycle after ready");
          if (pmp_ref_model::request_total == 0 ||
              pmp_ref_model::requests[pmp_ref_model::request_total - 1].c0 != pmp_ref_model::ready_cycle + 1)
            fail("bench: the first request did not go out in the first cycle after ready");
          ahb_read_expect(ADDR_CTRL, 32'h0000_1001, 32'h0000_1f01, "CTRL after core reset");
          ahb_read_expect(ADDR_SLICE_MASK, 32'h0000_ffff, 32'h0000_ffff, "SLICE_MASK after core reset");
          for (int i = 0; i < 7; i++) read_count_now(i);
        end
      join
      traffic(600);
      drain(4000);
    end

    fork
      traffic(1500);
      begin
        cycles(300);
        core_reset_bursts();
      end
    join
    traffic(600);
    drain(4000);
    check_test_mode();
  endtask

  // test mode

  realtime scan_rise_at = 0.0;
  logic hresetn_at_rise = 1'b0;

  always @(posedge scan_clk) begin
    scan_rise_at = $realtime;
    hresetn_at_rise = hresetn;
  end

  // every flop takes the rising edge of scan_clk in test mode and the models have no delay, so an output moves at that edge or not at all
  always @(req_credit, mc_cmd_valid, mc_cmd, rsp_data_valid, rsp_data_last, rsp_data_txn, rsp_data_requester, rsp_data,
           rsp_nodata_valid, rsp_nodata_txn, rsp_nodata_requester, hrdata, hresp, scan_out)
    if (test_mode && $realtime > scan_rise_at + 0.1)
      fail($sformatf("test mode: an output moved %.3f ns after the last rising edge of scan_clk (req_credit %b, hreadyout %b)",
                     $realtime - scan_rise_at, req_credit, hreadyout));

  // hreadyout is held high while hresetn is asserted, so it may also move with hresetn
  always @(hreadyout)
    if (test_mode && $realtime > scan_rise_at + 0.1 && hresetn === hresetn_at_rise)
      fail($sformatf("test mode: hreadyout moved to %b %.3f ns after the last rising edge of scan_clk, with hresetn steady",
                     hreadyout, $realtime - scan_rise_at));

  task automatic check_test_mode();
    int edges;
    int credit_edges;
    logic [31:0] status;

    // the run's end checks come first, because the resets below clear the counts
    pmp_ref_model::final_checks(cyc);
    check_status_idle();
    check_counts();

    // test_mode changes only while both resets are asserted
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    repeat (10) @(negedge hclk);
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (8) @(negedge scan_clk);

    // initialization and the initial credits count scan_clk cycles
    core_rst_n = 1'b1;
    edges = 0;
    while (req_credit !== 1'b1 && edges < 160) begin
      @(negedge scan_clk);
      edges++;
    end
    if (edges < 128 || edges > 140)
      fail($sformatf("test mode: first request credit %0d scan_clk cycles after core reset release, expected 128 cycles of initialization and the synchronizer", edges));
    credit_edges = edges;
    for (int i = 0; i < 40; i++) begin
      if (req_credit !== (i < 32)) begin
        fail($sformatf("test mode: request credit %b in scan_clk cycle %0d after the first, expected 32 credits one a cycle", req_credit, i));
        break;
      end
      @(negedge scan_clk);
    end

    // AHB side on scan_clk
    if (hreadyout !== 1'b1) fail($sformatf("test mode: hreadyout %b while hresetn is asserted, expected 1", hreadyout));
    hresetn = 1'b1;
    edges = 0;
    do begin
      @(negedge scan_clk);
      edges++;
    end while (hreadyout !== 1'b1 && edges < 8);
    if (edges < 2 || edges > 3)
      fail($sformatf("test mode: hreadyout high %0d scan_clk cycles after hresetn release, expected 2 to 3", edges));
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_STATUS;
    @(negedge scan_clk);
    ahb_idle();
    edges = 0;
    do begin
      @(negedge scan_clk);
      edges++;
    end while (hreadyout !== 1'b1 && edges < 40);
    status = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || (status & 32'h3f3f_7f01) !== 32'h0000_0001)
      fail($sformatf("test mode: STATUS read %08h (hreadyout %b, hresp %b), expected ready with nothing in flight", status, hreadyout, hresp));
    $display("test mode: first request credit %0d scan_clk cycles after core reset release, STATUS %08h in %0d cycles", credit_edges, status, edges);

    // back to functional mode through a reset of both domains
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge scan_clk);
    test_mode = 1'b0;
    start_run();
    traffic(300);
  endtask

  // hresetn alone in mid-transfer

  task automatic ahb_reset_pulse(input int style);
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      begin
        if (style == 1) begin
          count_model_at_start[COUNT_ERRORS] = pmp_ref_model::count_errors;
          ahb_transfer(1'b1, ADDR_COUNT + 12'(4 * COUNT_ERRORS), 32'h55, 3'd2, 1'b0, data, error, aborted);
          count_model_at_end[COUNT_ERRORS] = pmp_ref_model::count_errors;
          count_written[COUNT_ERRORS] = 1'b1;
          count_written_value[COUNT_ERRORS] = 32'h55;
          count_write_may_be_lost[COUNT_ERRORS] = 1'b1;
        end else begin
          ahb_transfer(1'b0, (style == 0) ? ADDR_STATUS : ADDR_COUNT, 32'h0, 3'd2, 1'b0, data, error, aborted);
        end
        if (!aborted) fail("bench: the AHB transfer finished before hresetn");
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        if (style == 2) @(posedge hclk);
        #(1.3 + style);
        hresetn = 1'b0;
      end
    join
    repeat (9 + style) @(negedge hclk);
    #(0.7 * style);
    hresetn = 1'b1;
  endtask

  task automatic test_ahb_reset();
    write_ctrl(1'b1, 5'd14);
    write_masks(16'h0ff0, 16'hf00f);
    moderate_profile();
    fork
      traffic(2600);
      begin
        for (int style = 0; style < 3; style++) begin
          cycles(200 + 90 * style);
          ahb_reset_pulse(style);
          ahb_read_expect(ADDR_CTRL, {19'h0, 5'd14, 7'h0, 1'b1}, 32'h0000_1f01, "CTRL in the first cycle after hresetn");
          ahb_read_expect(ADDR_SLICE_MASK, 32'h0000_0ff0, 32'h0000_ffff, "SLICE_MASK after hresetn");
          ahb_read_expect(ADDR_SF_MASK, 32'h0000_f00f, 32'h0000_ffff, "SF_MASK after hresetn");
          check_status_busy();
        end
        cycles(150);
        ahb_reset_bursts();
      end
    join
  endtask

  // a full data buffer, and no-data responses falling due together

  task automatic test_buffer_full();
    int reads;
    int base;
    int slice_latency;
    int sf_latency;
    longint issued_before;
    longint start;
    longint beats_before;
    int order[$];
    write_ctrl(1'b1, 5'd0);
    for (int round = 0; round < 2; round++) begin
      reads = (round == 0) ? 40 : 36;
      mc_credit_stop = 1'b0;
      mc_credit_target = reads;
      while (mc_held < reads) cycles(1);
      mc_credit_stop = 1'b1;
      cycles(4);
      mc_hold = 1'b1;
      issued_before = pmp_ref_model::count_issued;
      for (int k = 0; k < reads; k++)
        begin
        slice_latency = rnd_range(STREAM_REQUESTS, 6, 12);
        sf_latency = rnd_range(STREAM_REQUESTS, 6, 12);
        push(any_stimulus(1'b1, slice_latency, sf_latency, 0));
      end
      wait_sent(1000);
      cycles(40);
      if (pmp_ref_model::count_issued - issued_before != reads)
        fail($sformatf("bench: %0d reads were issued, the case needs %0d", pmp_ref_model::count_issued - issued_before, reads));
      ahb_read_expect(ADDR_STATUS, {2'b0, 6'd0, 2'b0, 6'd0, 1'b0, 7'(reads), 7'b0, 1'b1}, 32'h3f3f_7f01,
                      "STATUS with every read waiting for memory");
      start = cyc + 10;
      order.delete();
      for (int i = 0; i < answers.size(); i++) if (!answers[i].beat) order.push_back(i);
      if (round == 1) order.shuffle();
      base = 0;
      foreach (order[k]) begin
        answers[order[k]].due = start + k;
        for (int i = 0; i < answers.size(); i++)
          if (answers[i].beat && answers[i].tag == answers[order[k]].tag)
            answers[i].due = start + reads + ((round == 0) ? 16 : 80) + k;
      end
      mc_hold = 1'b0;
      if (round == 0) begin
        while (cyc < start + 20) cycles(1);
        for (int k = 0; k < 24; k++)
          push(any_stimulus(1'b1, 10, 10, 0));
        wait_sent(1000);
      end else begin
        // every line is taken and each first beat that found no room is lost
        while (cyc < start + reads + 8) cycles(1);
        ahb_read_expect(ADDR_STATUS, {2'b0, 6'd32, 2'b0, 6'd0, 1'b0, 7'(reads), 7'b0, 1'b1}, 32'h3f3f_7f01,
                        "STATUS with the data buffer full");
      end
      drain(3000);
    end

    // every line holds a forwarded first beat while its second beat is held back
    reads = 32;
    mc_credit_stop = 1'b0;
    mc_credit_target = reads;
    while (mc_held < reads) cycles(1);
    mc_credit_stop = 1'b1;
    cycles(4);
    mc_hold = 1'b1;
    issued_before = pmp_ref_model::count_issued;
    for (int k = 0; k < reads; k++)
      begin
        slice_latency = rnd_range(STREAM_REQUESTS, 6, 12);
        sf_latency = rnd_range(STREAM_REQUESTS, 6, 12);
        push(any_stimulus(1'b1, slice_latency, sf_latency, 0));
      end
    wait_sent(1000);
    cycles(40);
    if (pmp_ref_model::count_issued - issued_before != reads)
      fail($sformatf("bench: %0d reads were issued, the case needs %0d", pmp_ref_model::count_issued - issued_before, reads));

    // first beats three cycles apart, so no other answer follows one directly
    start = cyc + 10;
    base = 0;
    for (int i = 0; i < answers.size(); i++) begin
      if (answers[i].beat) continue;
      answers[i].due = start + 3 * base;
      for (int j = 0; j < answers.size(); j++)
        if (answers[j].beat && answers[j].tag == answers[i].tag) answers[j].due = start + 3 * reads + 120 + base;
      base++;
    end
    beats_before = pmp_ref_model::beats_forwarded;
    mc_hold = 1'b0;
    while (cyc < start + 3 * reads + 8) cycles(1);
    ahb_read_expect(ADDR_STATUS, {2'b0, 6'd32, 2'b0, 6'd0, 1'b0, 7'(reads), 7'b0, 1'b1}, 32'h3f3f_7f01,
                    "STATUS with every line waiting for its second beat");
    if (pmp_ref_model::beats_forwarded - beats_before != reads)
      fail($sformatf("bench: %0d first beats were forwarded ahead of the second beats, the case needs %0d",
                     pmp_ref_model::beats_forwarded - beats_before, reads));
    drain(3000);
    mc_credit_stop = 1'b0;
    mc_credit_target = 32;
  endtask

  // cancels: before data, across data, from the controller, and without credits

  task automatic test_cancels();
    moderate_profile();
    write_ctrl(1'b1, 5'd0);
    profile_busy_pct = 60;
    profile_clean_pct = 30;
    set_memory(60, 150, 4, 0, 70, 1'b1);
    traffic(700);
    drain(4000);

    set_lookups(10, 10, 10, 10);
    profile_clean_pct = 40;
    set_memory(4, 12, 3, 0, 50, 1'b1);
    traffic(500);
    drain(3000);

    set_lookups(1, 24, 1, 24);
    profile_clean_pct = 60;
    set_memory(2, 40, 3, 40, 50, 1'b1);
    traffic(500);
    drain(3000);

    set_lookups(12, 12, 12, 12);
    profile_clean_pct = 70;
    mc_cancel_answer_at_result = 1'b1;
    mc_cancel_offset = 6;
    traffic(300);
    drain(3000);
    mc_cancel_answer_at_result = 1'b0;

    set_lookups(1, 24, 1, 24);
    profile_clean_pct = 40;
    set_memory(40, 100, 3, 10, 60, 1'b1);
    fork
      traffic(700);
      begin
        cycles(200);
        mc_credit_stop = 1'b1;
        pmp_ref_model::starve_from = cyc;
        cycles(150);
        mc_credit_stop = 1'b0;
        pmp_ref_model::starve_to = cyc + 40;
      end
    join
    drain(4000);

    test_entry_answers();
    test_full_queue();
  endtask

  // tracker entries one at a time

  function automatic int newest_read_tag();
    int tag;
    tag = -1;
    for (int t = 0; t < 64; t++)
      if (mc_busy[t] && mc_last_command[t] > last_sent && (tag < 0 || mc_last_command[t] > mc_last_command[tag])) tag = t;
    return tag;
  endfunction

  // beats of a read in flight go out at the given cycles, or one cancelled answer at the first
  function automatic void time_answer(int tag, longint beat0_due, longint beat1_due, bit cancelled);
    answer_t a;
    for (int i = answers.size() - 1; i >= 0; i--) begin
      if (answers[i].tag != 6'(tag)) continue;
      if (cancelled) answers.delete(i);
      else answers[i].due = answers[i].beat ? beat1_due : beat0_due;
    end
    if (cancelled) begin
      a.tag = 6'(tag);
      a.cancelled = 1'b1;
      a.injected = 1'b0;
      a.due = beat0_due;
      cancelled_fields(a);
      answers.push_back(a);
    end
  endfunction

  string entry_answer_kinds[5] = '{"a cancelled answer ahead of a clean result", "a lost line ahead of a clean result",
                                   "a line ahead of a clean result", "a cancelled answer after a clean result",
                                   "a cancel owed for an unclean result"};

  // A read takes the one entry left free while the reads of all entries below it wait for
  // memory. Each entry gets a cancelled answer, a lost line and a forwarded line, each ahead of
  // a clean result, a cancelled answer after one, and a cancel owed for an unclean result, and
  // in between holds a read of its own for the next entry's turn. The first pass leaves the
  // lower half holding the 32 buffer lines, the second hands them to the upper half.
  task automatic test_entry_answers();
    int first;
    int last;
    int tag;
    int kind;
    bit [63:0] reached[5];
    longint start;
    write_ctrl(1'b1, 5'd0);
    set_memory(4000, 4000, 1, 0, 0, 1'b0);
    mc_credit_target = 32;
    for (int k = 0; k < 5; k++) reached[k] = '0;
    for (int pass = 0; pass < 3; pass++) begin
      first = (pass == 2) ? 32 : 0;
      last = (pass == 1) ? 31 : 63;
      for (int entry = first; entry <= last; entry++) begin
        for (int step = 0; step < 3; step++) begin
          push(any_stimulus(step != 2 || pass == 0, 20, 20, 0));
          wait_sent(100);
          cycles(8);
          tag = newest_read_tag();
          if (tag < 0) begin
            fail("bench: no read to answer");
            return;
          end
          case (step)
            0: begin
              time_answer(tag, (pass == 0) ? cyc + 2 : cyc + 16, FAR, 1'b1);
              kind = (pass == 0) ? 0 : 3;
            end
            1: begin
              time_answer(tag, cyc + 2, cyc + 3, 1'b0);
              kind = (pass == 1 || (pass == 0 && entry >= 32)) ? 1 : 2;
            end
            default: begin
              time_answer(tag, (pass == 0 && entry < 32) ? cyc + 16 : FAR, FAR, 1'b0);
              kind = (pass == 0) ? -1 : 4;
            end
          endcase
          if (kind >= 0) reached[kind][tag] = 1'b1;
          cycles(24);
        end
      end

      // second beats free the lower half before the upper half's first beats take the buffer
      start = cyc + 4;
      for (int t = 0; t < 64; t++) begin
        case (pass)
          0: time_answer(t, (t < 32) ? FAR : start + 100 + t, (t < 32) ? start + t : FAR, 1'b0);
          1: time_answer(t, FAR, (t < 32) ? FAR : start + t, 1'b0);
          default: time_answer(t, start + 2 * t, start + 2 * t + 1, 1'b0);
        endcase
      end
      cycles(240);
    end
    drain(3000);
    for (int k = 0; k < 5; k++)
      if (reached[k] != '1) fail($sformatf("bench: %s reached only the entries %016h", entry_answer_kinds[k], reached[k]));
  endtask

  // The order queue fills to 32 requests when retirement waits on no-data responses for
  // resolved reads, one a cycle, while the mesh stop spends its credits. Each round moves the
  // queue's tail by one slot, so every slot is the tail of a full queue once.
  task automatic test_full_queue();
    longint start;
    for (int round = 0; round < 32; round++) begin
      // 64 reads resolved and waiting for memory, and one request that finds the tracker full
      set_memory(300, 300, 1, 0, 0, 1'b0);
      for (int k = 0; k < 65; k++) push(any_stimulus(1'b1, 4, 4, 0));
      wait_sent(400);
      cycles(20);
      for (int t = 0; t < 64; t++) time_answer(t, FAR, FAR, 1'b0);

      set_memory(20, 20, 1, 0, 0, 1'b0);
      start = cyc;
      for (int k = 0; k < 32; k++) push(any_stimulus(1'b1, 24, 24, 0));
      for (int t = 0; t < 64; t++) time_answer(t, start + 24 + t, FAR, 1'b1);
      wait_sent(400);
      if (mesh_credits != 0) fail($sformatf("bench: the mesh stop kept %0d credits, the case needs a full order queue", mesh_credits));
      drain(1000);
    end
  endtask

  // protocol errors, each counted, with the block still working afterwards

  task automatic test_errors();
    answer_t a;
    stimulus_t s;
    longint issued_before;
    ahb_expect_error(1'b0, 12'h02c, 3'd2, "no register there");
    ahb_expect_error(1'b1, 12'h7fc, 3'd2, "no register there");
    ahb_expect_error(1'b1, ADDR_CTRL, 3'd0, "byte write");
    ahb_expect_error(1'b1, ADDR_CTRL + 12'd2, 3'd2, "misaligned word");
    ahb_read_expect(ADDR_CTRL, 32'h0000_1001, 32'h0000_1f01, "CTRL after refused writes");
    moderate_profile();
    traffic(300);
    drain(3000);
    register_map_bursts();

    // command credits beyond 63
    mc_credit_target = 63;
    while (mc_held < 63) cycles(1);
    cycles(4);
    mc_extra_grants = 3;
    cycles(10);
    mc_credit_target = 32;
    traffic(200);
    drain(3000);

    // results with no request waiting
    slice_injections.push_back(cyc + 5);
    cycles(10);
    sf_injections.push_back(cyc + 5);
    cycles(10);
    s = profile_stimulus();
    s.gap = 0;
    s.slice_latency = 2;
    s.sf_latency = 20;
    push(s);
    wait_sent(100);
    slice_injections.push_back(last_sent + 7);
    drain(1000);

    // answers for idle tags
    a.data = rnd256(STREAM_PROGRAM);
    a.injected = 1'b1;
    a.tag = 6'd5;
    a.beat = 1'b0;
    a.cancelled = 1'b0;
    a.due = cyc + 5;
    injections.push_back(a);
    a.tag = 6'd9;
    a.cancelled = 1'b1;
    a.due = cyc + 7;
    injections.push_back(a);
    a.tag = 6'd3;
    a.beat = 1'b1;
    a.cancelled = 1'b0;
    a.due = cyc + 9;
    injections.push_back(a);
    cycles(20);

    // second beat ahead of the first
    write_ctrl(1'b1, 5'd0);
    mc_hold = 1'b1;
    issued_before = pmp_ref_model::count_issued;
    s = profile_stimulus();
    s.gap = 0;
    push(s);
    wait_sent(100);
    cycles(12);
    if (pmp_ref_model::count_issued != issued_before + 1 || answers.size() == 0) begin
      fail("bench: no read to answer out of order");
    end else begin
      a.tag = answers[0].tag;
      a.beat = 1'b1;
      a.cancelled = 1'b0;
      a.due = cyc + 3;
      injections.push_back(a);
    end
    cycles(10);
    mc_hold = 1'b0;
    drain(1000);

    // requests beyond the mesh stop's credits; the lookups of this burst are held past 24 cycles so no credit comes back
    while (mesh_credits < 32) cycles(1);
    pmp_ref_model::late_lookups_allowed = 1'b1;
    for (int k = 0; k < 33; k++) begin
      s = profile_stimulus();
      s.gap = 0;
      s.slice_latency = 40;
      s.sf_latency = 40;
      s.no_credit = (k == 32);
      push(s);
    end
    wait_sent(200);
    drain(2000);
    pmp_ref_model::late_lookups_allowed = 1'b0;

    write_ctrl(1'b1, 5'd16);
    traffic(500);
    drain(3000);
  endtask

  // pipelined single accesses

  // An AHB-Lite master puts the next NONSEQ address phase on the bus in the last cycle of the
  // previous data phase. The bridge must then wait for the previous acknowledge to fall before
  // it raises the next request, which an access after an idle bus never does.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    int idle_before;
  } single_t;

  localparam int SINGLES = 96;

  // the slowest core_clk at which the bridge is correct against hclk at 200 MHz (interface spec, AHB reset)
  localparam real BRIDGE_FLOOR_PERIOD_NS = 10.0;

  localparam logic [31:0] CTRL_MASK_FIELDS[3] = '{32'h0000_1f01, 32'h0000_ffff, 32'h0000_ffff};

  single_t single_plan[$];
  logic [31:0] single_rdata[SINGLES];
  bit single_error[SINGLES];
  int single_cycles[SINGLES];
  bit single_follows[SINGLES];
  longint single_lo[SINGLES][7];
  longint single_hi[SINGLES][7];
  int singles_done;
  bit singles_aborted;

  // accesses that follow at once, and lone ones, in the run so far
  int follow_count = 0;
  int follow_sum = 0;
  int follow_least = 1000;
  int lone_count = 0;
  int lone_sum = 0;
  int lone_least = 1000;

  // count bounds at this moment, for an access that starts or ends now
  function automatic void count_snapshot(output longint lo[7], output longint hi[7]);
    for (int i = 0; i < 7; i++) begin
      lo[i] = model_count(i);
      hi[i] = lo[i];
    end
    lo[COUNT_PREDICTED] = pmp_ref_model::count_predicted_lo;
    hi[COUNT_PREDICTED] = pmp_ref_model::count_predicted_hi;
    lo[COUNT_SUPPRESSED] = pmp_ref_model::count_predicted_lo - pmp_ref_model::count_issued;
    hi[COUNT_SUPPRESSED] = pmp_ref_model::count_predicted_hi - pmp_ref_model::count_issued;

    // a useful read is counted when its line can be sent, which may be well before its last beat leaves
    if (!block_idle()) begin
      lo[COUNT_SUPPRESSED] = 0;
      lo[COUNT_WASTED] = 0;
      hi[COUNT_PREDICTED] += 8;
      hi[COUNT_SUPPRESSED] += 8;
      hi[COUNT_WASTED] += 8;
      hi[COUNT_USEFUL] = pmp_ref_model::count_issued;
    end
  endfunction

  // a count read by a single access, between the bounds at its start and its end
  function automatic void check_count_single(int which, logic [11:0] address, logic [31:0] value, longint lo[7], longint hi[7]);
    longint low;
    longint high;
    low = lo[which];
    high = hi[which];
    if (count_written[which]) begin
      low = count_written_value[which] + (lo[which] - count_model_at_end[which]);
      high = count_written_value[which] + (hi[which] - count_model_at_start[which]);
    end
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("count register %03h reads %0d, the model had %0d to %0d during the access", address, value, 32'(low), 32'(high)));
  endfunction

  // a write to a count by a single access
  function automatic void count_single_written(int which, logic [31:0] value, longint lo[7], longint hi[7]);
    count_model_at_start[which] = lo[which];
    count_model_at_end[which] = hi[which];
    count_written[which] = 1'b1;
    count_written_value[which] = value;
  endfunction

  // the model's side of a single access, as its address phase is taken
  function automatic void single_taken(int k);
    single_t s;
    s = single_plan[k];
    count_snapshot(single_lo[k], single_hi[k]);
    if (s.write && register_mapped(s.address, 3'd2) && s.address == ADDR_CTRL)
      pmp_ref_model::ctrl_write_begin(cyc, s.wdata[0], s.wdata[12:8]);
  endfunction

  // the response of a single access, against the register map and the model
  function automatic void single_ended(int k);
    single_t s;
    int word;
    longint unused[7];
    logic [31:0] expected;
    s = single_plan[k];
    count_snapshot(unused, single_hi[k]);
    word = int'(s.address[11:2]);
    if (!register_mapped(s.address, 3'd2)) begin
      if (!single_error[k]) fail($sformatf("single access %0d at %03h got OKAY, expected ERROR", k, s.address));
      return;
    end
    if (single_error[k]) begin
      fail($sformatf("single access %0d at %03h got ERROR, expected OKAY", k, s.address));
      return;
    end
    if (s.write) begin
      case (word)
        0: pmp_ref_model::ctrl_write_end(cyc);
        1: if (s.wdata[15:0] != pmp_ref_model::slice_mask) pmp_ref_model::masks_write(cyc, s.wdata[15:0], pmp_ref_model::sf_mask);
        2: if (s.wdata[15:0] != pmp_ref_model::sf_mask) pmp_ref_model::masks_write(cyc, pmp_ref_model::slice_mask, s.wdata[15:0]);
        4, 5, 6, 7, 8, 9, 10: count_single_written(word - 4, s.wdata, single_lo[k], single_hi[k]);
        default: ;
      endcase
      return;
    end
    case (word)
      0: expected = {19'h0, pmp_ref_model::threshold_now, 7'h0, pmp_ref_model::enable_now};
      1: expected = {16'h0, pmp_ref_model::slice_mask};
      2: expected = {16'h0, pmp_ref_model::sf_mask};
      default: expected = 32'h0000_0001;
    endcase
    if (word <= 2 && (single_rdata[k] & CTRL_MASK_FIELDS[word]) !== (expected & CTRL_MASK_FIELDS[word]))
      fail($sformatf("single access %0d reads %08h at %03h, expected %08h", k, single_rdata[k], s.address, expected));
    if (word == 3 && !single_rdata[k][0]) fail($sformatf("single access %0d reads STATUS %08h, not ready", k, single_rdata[k]));
    if (word >= 4 && word <= 10) check_count_single(word - 4, s.address, single_rdata[k], single_lo[k], single_hi[k]);
  endfunction


  // Drives single_plan: each access puts its address phase on the bus after its idle cycles,
  // during the last cycle of the data phase before it when it has none.
  task automatic ahb_singles();
    int next;
    int in_data;
    int idle_left;
    int waits;
    bit on_bus;
    bit taken;
    bit error_first;
    bit ended_now;
    bit previous_okay;
    logic [31:0] data_value;
    next = 0;
    in_data = -1;
    singles_done = 0;
    singles_aborted = 1'b0;
    previous_okay = 1'b0;
    idle_left = (single_plan.size() > 0) ? single_plan[0].idle_before : 0;
    data_value = '0;
    waits = 0;
    error_first = 1'b0;
    if (single_plan.size() > SINGLES) fail("bench: too many single accesses in one plan");
    @(posedge hclk);
    forever begin
      #0.2;
      hwdata = data_value;
      on_bus = next < single_plan.size() && idle_left == 0;
      if (on_bus) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = single_plan[next].address;
        hwrite = single_plan[next].write;
        hsize = 3'd2;
      end else begin
        ahb_idle();
      end
      @(negedge hclk);
      if (!hresetn) begin
        ahb_idle();
        singles_aborted = 1'b1;
        return;
      end
      taken = hready === 1'b1;
      ended_now = 1'b0;
      if (in_data >= 0) begin
        single_cycles[in_data]++;
        if (!taken) begin
          if (hresp === 1'b1) error_first = 1'b1;
          else if (error_first) fail("AHB ERROR response dropped hresp before its second cycle");
          waits++;
          if (waits > 2000) begin
            fail($sformatf("single access at %03h never completed", single_plan[in_data].address));
            ahb_idle();
            singles_aborted = 1'b1;
            return;
          end
        end else begin
          single_rdata[in_data] = hrdata;
          single_error[in_data] = hresp === 1'b1;
          if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp unknown at the end of a single access");
          if (single_error[in_data] && !error_first)
            fail($sformatf("AHB ERROR response at %03h without its first cycle", single_plan[in_data].address));
          if (!single_error[in_data] && !single_plan[in_data].write && $isunknown(hrdata))
            fail($sformatf("single read of %03h returned unknown bits", single_plan[in_data].address));
          single_ended(in_data);
          previous_okay = !single_error[in_data];
          singles_done = in_data + 1;
          in_data = -1;
          ended_now = 1'b1;
        end
      end
      if (taken && on_bus) begin
        in_data = next;
        single_cycles[next] = 0;
        single_follows[next] = ended_now && previous_okay;
        single_taken(next);
        if (single_plan[next].write) begin
          data_value = single_plan[next].wdata;
        end else begin
          data_value = rnd64(STREAM_AHB)[31:0];
        end
        waits = 0;
        error_first = 1'b0;
        next++;
        idle_left = (next < single_plan.size()) ? single_plan[next].idle_before : 0;
      end else if (taken && in_data < 0 && idle_left > 0) begin
        idle_left--;
      end
      if (in_data < 0 && next >= single_plan.size()) break;
      @(posedge hclk);
    end
    @(posedge hclk);
    #0.2;
    ahb_idle();
  endtask

  // Data-phase lengths of OKAY accesses to the map: those that follow an OKAY access at once,
  // and lone ones, whose bus was idle long enough for the previous acknowledge to have fallen.
  task automatic tally_singles(input int lone_gap);
    for (int k = 0; k < singles_done; k++) begin
      if (single_error[k] || !register_mapped(single_plan[k].address, 3'd2)) continue;
      if (single_follows[k]) begin
        follow_count++;
        follow_sum += single_cycles[k];
        if (single_cycles[k] < follow_least) follow_least = single_cycles[k];
      end else if (k == 0 || single_plan[k].idle_before >= lone_gap) begin
        lone_count++;
        lone_sum += single_cycles[k];
        if (single_cycles[k] < lone_least) lone_least = single_cycles[k];
      end
    end
  endtask

  // every access that follows at once must wait at least extra cycles more than the quickest lone one
  function automatic void judge_waits(int extra, string what);
    real follow_mean;
    real lone_mean;
    if (follow_count < 8 || lone_count < 4) begin
      fail($sformatf("bench: %s counted %0d accesses that follow at once and %0d lone ones", what, follow_count, lone_count));
      return;
    end
    follow_mean = real'(follow_sum) / real'(follow_count);
    lone_mean = real'(lone_sum) / real'(lone_count);
    $display("%s: %0d accesses that follow at once, %.2f hclk cycles of data phase on average and %0d at least; %0d lone ones, %.2f on average and %0d at least",
             what, follow_count, follow_mean, follow_least, lone_count, lone_mean, lone_least);
    if (follow_least < lone_least + extra || follow_mean < lone_mean + real'(extra) - 0.25)
      fail($sformatf("%s: accesses that follow at once took %0d to %.2f hclk cycles against %0d to %.2f alone, at least %0d more expected",
                     what, follow_least, follow_mean, lone_least, lone_mean, extra));
  endfunction

  // hclk cycles of idle bus after which the previous acknowledge has surely fallen
  function automatic int lone_gap_cycles();
    return 3 + int'($ceil(3.0 * period_ns / (2.0 * hclk_half_ns)));
  endfunction

  // a plan over every register and alias, reads and writes mixed; values that writes leave
  // in the masks and counts are restored at the end, and CTRL keeps its enable
  function automatic void plan_register_singles(int rounds, bit writes, bit change_masks, int lone_every);
    logic [11:0] address;
    logic [31:0] ctrl_value;
    int slot;
    single_plan.delete();
    ctrl_value = {19'h0, pmp_ref_model::threshold_now, 7'h0, pmp_ref_model::enable_now};
    slot = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int word = 0; word < 19; word++) begin
        single_t s;
        address = 12'(4 * word);
        s.idle_before = (slot % lone_every == 0) ? lone_gap_cycles() : 0;
        s.address = address;
        s.write = writes && (word <= 4 || word == 10 || word >= 11) && ((word + round) % 2 == 0);
        s.wdata = rnd64(STREAM_PROGRAM)[31:0];
        if (word == 0) s.wdata = {ctrl_value[31:13], 5'(round * 7 + 3), ctrl_value[7:0]};
        if (word == 1) s.wdata = {16'h0, change_masks ? 16'h0ff0 ^ 16'(round) : pmp_ref_model::slice_mask};
        if (word == 2) s.wdata = {16'h0, change_masks ? 16'hf00f ^ 16'(round << 4) : pmp_ref_model::sf_mask};
        single_plan.push_back(s);
        slot++;
      end
    end
  endfunction

  task automatic run_register_singles(input int rounds, input bit writes, input int lone_every, input string what);
    bit change_masks;
    logic [15:0] slice_before;
    logic [15:0] sf_before;
    logic [31:0] ctrl_before;
    slice_before = pmp_ref_model::slice_mask;
    sf_before = pmp_ref_model::sf_mask;
    ctrl_before = {19'h0, pmp_ref_model::threshold_now, 7'h0, pmp_ref_model::enable_now};
    change_masks = block_idle() && !traffic_on;
    plan_register_singles(rounds, writes, change_masks, lone_every);
    ahb_singles();
    if (singles_aborted || singles_done != single_plan.size())
      fail($sformatf("%s: %0d of %0d single accesses completed", what, singles_done, single_plan.size()));
    tally_singles(lone_gap_cycles());
    if (writes) write_ctrl(ctrl_before[0], ctrl_before[12:8]);
    if (writes && change_masks) begin
      pmp_ref_model::masks_write(cyc, slice_before, sf_before);
      ahb_write(ADDR_SLICE_MASK, {16'h0, slice_before});
      ahb_write(ADDR_SF_MASK, {16'h0, sf_before});
    end
  endtask

  // bursts that read the count aliases
  task automatic alias_bursts();
    burst_t b;
    expect_registers(block_idle());
    burst_counts_checked = 1'b1;
    for (int round = 0; round < 3; round++) begin
      b = '{1'b0, 12'h030, 7, 1'b0, 3'd2, round % 2, 1'b0, 1'b0, 1'b0, 1'b0};
      ahb_burst(b);
      check_burst(b, $sformatf("alias burst %0d", round));
      b = '{1'b0, 12'h030 + 12'(4 * round), 16, 1'b1, 3'd2, 0, 1'b0, 1'b0, 1'b1, 1'b0};
      ahb_burst(b);
      check_burst(b, $sformatf("wrapping alias burst %0d", round));
      cycles(40);
    end
    burst_counts_checked = 1'b0;
  endtask

  task automatic test_ahb_pipelined();
    write_ctrl(1'b1, 5'd12);
    moderate_profile();
    expect_registers(1'b1);

    // the block idle, so that every read has one right value
    run_register_singles(3, 1'b1, 5, "singles with the block idle");

    // under traffic, with the counts moving between reads
    fork
      traffic(3000);
      begin
        cycles(100);
        run_register_singles(3, 1'b0, 4, "singles under traffic");
        alias_bursts();
        run_register_singles(2, 1'b1, 3, "singles with writes under traffic");
      end
    join
    drain(4000);
    expect_registers(1'b1);
    judge_waits(1, "ahb_pipelined");
  endtask

  // at the bridge's core_clk floor

  // the period of core_clk as the port sees it
  task automatic measure_core_period(output real measured);
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    repeat (4) @(posedge core_clk);
    measured = ($realtime - first) / 4.0;
  endtask

  // A write cut by hresetn after the core's request synchronizer has taken its request and before
  // the acknowledge, then the first access after the reset at once. At the floor the core side
  // ends the cut access within hresetn's shortest assertion, so the first access is served alone.
  task automatic slow_reset_cut(input int style);
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    bit aborted;
    realtime request_at;
    realtime reset_at;
    logic [15:0] slice_before;
    slice_before = pmp_ref_model::slice_mask;
    fork
      begin
        ahb_transfer(1'b1, ADDR_SLICE_MASK, {16'h0, ~slice_before}, 3'd2, 1'b0, data, error, aborted);
        if (!aborted) fail("bench: the cut access finished before hresetn");
      end
      begin
        // address phase, then the hclk edge that raises the request, then two core_clk edges;
        // in style 2 hresetn falls at once, so that the request falls three hclk edges later,
        // after the core's first synchronizer flop has taken it, and the acknowledge comes latest
        @(posedge hclk);
        while (hready !== 1'b1 || !(hsel && htrans[1])) @(posedge hclk);
        @(posedge hclk);
        request_at = $realtime;
        if (style < 2) begin
          repeat (2) @(posedge core_clk);
          #(period_ns * (0.3 + 0.3 * style));
        end else begin
          #0.3;
        end
        hresetn = 1'b0;
        reset_at = $realtime;
      end
    join
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;

    // the first access after the reset, its address phase taken in the first cycle with hreadyout high
    if (style == 0) begin
      ahb_transfer(1'b0, ADDR_SF_MASK, 32'h0, 3'd2, 1'b1, data, error, aborted);
      if (aborted || error) fail("slow: the first access after hresetn did not complete with OKAY");
      else if (data[15:0] !== pmp_ref_model::sf_mask)
        fail($sformatf("slow: the first read after hresetn returned %08h, SF_MASK holds %04h", data, pmp_ref_model::sf_mask));
    end else begin
      ahb_transfer(1'b1, ADDR_SF_MASK, {16'h0, pmp_ref_model::sf_mask ^ 16'h0101}, 3'd2, 1'b1, data, error, aborted);
      if (aborted || error) fail("slow: the first access after hresetn did not complete with OKAY");
      else pmp_ref_model::masks_write(cyc, pmp_ref_model::slice_mask, pmp_ref_model::sf_mask ^ 16'h0101);
      ahb_read_expect(ADDR_SF_MASK, {16'h0, pmp_ref_model::sf_mask}, 32'h0000_ffff, "slow: SF_MASK written first after hresetn");
    end

    // the cut write may or may not have taken effect
    ahb_read(ADDR_SLICE_MASK, kept, error);
    if (kept[15:0] !== slice_before && kept[15:0] !== ~slice_before)
      fail($sformatf("slow: SLICE_MASK reads %04h after a cut write of %04h over %04h", kept[15:0], ~slice_before, slice_before));
    pmp_ref_model::masks_write(cyc, kept[15:0], pmp_ref_model::sf_mask);
    $display("slow: hresetn asserted %.2f ns after the request rose, the cut write %s", reset_at - request_at,
             (kept[15:0] === slice_before) ? "was dropped" : "took effect");
  endtask

  task automatic test_ahb_slow();
    real measured;
    measure_core_period(measured);
    $display("ahb_slow: core_clk period %.3f ns, the bridge's floor %.3f ns", measured, BRIDGE_FLOOR_PERIOD_NS);
    if (measured < BRIDGE_FLOOR_PERIOD_NS * 0.99 || measured > BRIDGE_FLOOR_PERIOD_NS * 1.01)
      fail($sformatf("ahb_slow: core_clk runs at %.3f ns, the run needs the bridge's floor of %.3f ns", measured,
                     BRIDGE_FLOOR_PERIOD_NS));
    write_ctrl(1'b1, 5'd12);
    moderate_profile();
    expect_registers(1'b1);
    run_register_singles(2, 1'b1, 4, "slow singles with the block idle");
    fork
      traffic(600);
      begin
        cycles(40);
        run_register_singles(1, 1'b0, 3, "slow singles under traffic");
      end
    join
    drain(2000);
    for (int style = 0; style < 3; style++) slow_reset_cut(style);
    run_register_singles(1, 1'b1, 3, "slow singles after hresetn");
    judge_waits(2, "ahb_slow");
  endtask

  // a write that clears predict_enable lands while the tracker fills

  // Every request is predicted and takes an entry, memory holds every answer, and a request
  // arrives every cycle. Requests in the write's landing window may see either value of the
  // enable, so the suppressions there say nothing about the tracker's size.
  task automatic test_landing_write();
    longint issued_before;
    longint suppressed_before;
    logic [31:0] status;
    bit error;
    int in_use_at_write;
    write_ctrl(1'b1, 5'd0);
    set_memory(4, 8, 2, 0, 100, 1'b0);
    mc_credit_target = 63;
    while (mc_held < 63) cycles(1);
    cycles(4);
    mc_hold = 1'b1;
    issued_before = pmp_ref_model::count_issued;
    suppressed_before = pmp_ref_model::count_predicted_lo - pmp_ref_model::count_issued;
    for (int k = 0; k < 140; k++) push(any_stimulus(1'b1, 4, 4, 0));
    // the write lands about 20 ns after it starts, so it starts 20 ns of requests short of a full tracker
    while (pmp_ref_model::count_issued - issued_before < 64 - int'($ceil(25.0 / period_ns))) cycles(1);
    in_use_at_write = int'(pmp_ref_model::count_issued - issued_before);
    write_ctrl(1'b0, 5'd0);
    cycles(30);
    $display("landing_write: %0d reads in flight as the write started, %0d when its response ended",
             in_use_at_write, pmp_ref_model::count_issued - issued_before);
    if (pmp_ref_model::count_issued - issued_before >= 64)
      fail("bench: the tracker filled before the write landed");

    // enable again: the tracker takes reads up to its size, and the rest are suppressed
    write_ctrl(1'b1, 5'd0);
    wait_sent(1000);
    cycles(40);
    ahb_read(ADDR_STATUS, status, error);
    $display("landing_write: STATUS %08h with %0d reads in flight", status, pmp_ref_model::count_issued - issued_before);
    if (status[14:8] != 7'd64) fail($sformatf("STATUS shows %0d tracker entries in use, expected all 64", status[14:8]));
    if (pmp_ref_model::count_issued - issued_before != 64)
      fail($sformatf("%0d reads in flight with memory holding every answer, the tracker holds 64",
                     pmp_ref_model::count_issued - issued_before));
    mc_hold = 1'b0;
    drain(4000);
    write_ctrl(1'b1, 5'd16);
  endtask

  // hreadyout through hresetn

  // Every slave holds hreadyout high while hresetn is asserted (AMBA 3 AHB-Lite Protocol
  // Specification, section 7.1.2 Reset). After the release it is low only until the two-flop
  // synchronized reset ends.
  localparam int RESET_EDGES = 10;
  localparam int READY_LOW_AFTER_RESET = 2;
  localparam int READY_SAMPLES = 20;

  logic ready_at_edge[READY_SAMPLES];
  logic reset_at_edge[READY_SAMPLES];

  // hreadyout and hresetn 0.1 ns ahead of each rising edge of hclk, as that edge takes them
  task automatic sample_ready_edges();
    for (int k = 0; k < READY_SAMPLES; k++) begin
      @(negedge hclk);
      #(hclk_half_ns - 0.1);
      ready_at_edge[k] = hreadyout;
      reset_at_edge[k] = !hresetn;
    end
  endtask

  // hresetn asserted phase ns after a rising edge of hclk, over RESET_EDGES rising edges
  task automatic hresetn_pulse(input real phase);
    @(posedge hclk);
    #(phase);
    hresetn = 1'b0;
    repeat (RESET_EDGES) @(posedge hclk);
    #(phase);
    hresetn = 1'b1;
  endtask

  function automatic void judge_ready_edges(string what, bit idle_after);
    int first;
    int last;
    int low_after;
    string edges;
    first = -1;
    last = -1;
    for (int k = 0; k < READY_SAMPLES; k++) begin
      if (reset_at_edge[k] !== 1'b1) continue;
      if (first < 0) first = k;
      last = k;
    end
    if (first < 0 || last - first + 1 != RESET_EDGES) begin
      fail($sformatf("bench: %s: hresetn was sampled at %0d rising edges, the case needs %0d", what, last - first + 1, RESET_EDGES));
      return;
    end
    edges = "";
    for (int k = first; k < READY_SAMPLES; k++) edges = {edges, $sformatf(" %b", ready_at_edge[k])};
    $display("%s: hreadyout at each rising edge of hclk from the assertion:%s", what, edges);

    for (int k = first; k <= last; k++) begin
      if (ready_at_edge[k] !== 1'b1) begin
        fail($sformatf("%s: hreadyout %b at rising edge %0d of hresetn's assertion, expected 1 while the slave is in reset",
                       what, ready_at_edge[k], k - first + 1));
        break;
      end
    end

    low_after = 0;
    while (last + 1 + low_after < READY_SAMPLES && ready_at_edge[last + 1 + low_after] !== 1'b1) low_after++;
    if (low_after != READY_LOW_AFTER_RESET)
      fail($sformatf("%s: hreadyout low at %0d rising edges after hresetn's release, expected %0d", what, low_after,
                     READY_LOW_AFTER_RESET));
    if (!idle_after) return;
    for (int k = last + 1 + low_after; k < READY_SAMPLES; k++) begin
      if (ready_at_edge[k] !== 1'b1) begin
        fail($sformatf("%s: hreadyout %b at rising edge %0d after hresetn's release with the bus idle, expected 1",
                       what, ready_at_edge[k], k - last));
        break;
      end
    end
  endfunction

  // The bus is idle through each reset. In odd rounds the first access starts at the first
  // rising edge after the release and waits on the bus for hreadyout, in even ones it follows
  // the samples.
  task automatic test_ahb_reset_ready();
    real phases[4] = '{0.3, 1.6, 2.9, 4.2};
    logic [31:0] ctrl_value;
    logic [15:0] sf_value;
    string what;
    drain(2000);
    write_ctrl(1'b1, 5'd13);
    write_masks(16'h0ff0, 16'hf00f);
    ctrl_value = {19'h0, 5'd13, 7'h0, 1'b1};
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("hresetn %.1f ns after a rising edge of hclk", phases[round]);
      sf_value = pmp_ref_model::sf_mask ^ 16'(16'h0101 << round);
      cycles(20);
      fork
        sample_ready_edges();
        begin
          hresetn_pulse(phases[round]);
          if (round == 1) ahb_read_expect(ADDR_CTRL, ctrl_value, 32'h0000_1f01, $sformatf("%s: CTRL read at once after it", what));
          if (round == 3) begin
            pmp_ref_model::masks_write(cyc, pmp_ref_model::slice_mask, sf_value);
            ahb_write(ADDR_SF_MASK, {16'h0, sf_value});
          end
        end
      join
      judge_ready_edges(what, round % 2 == 0);
      if (round == 0) ahb_read_expect(ADDR_CTRL, ctrl_value, 32'h0000_1f01, $sformatf("%s: CTRL in the first access after it", what));
      if (round == 2) begin
        pmp_ref_model::masks_write(cyc, pmp_ref_model::slice_mask, sf_value);
        ahb_write(ADDR_SF_MASK, {16'h0, sf_value});
      end
      ahb_read_expect(ADDR_SF_MASK, {16'h0, pmp_ref_model::sf_mask}, 32'h0000_ffff, $sformatf("%s: SF_MASK after it", what));
      ahb_read_expect(ADDR_SLICE_MASK, 32'h0000_0ff0, 32'h0000_ffff, $sformatf("%s: SLICE_MASK after it", what));
    end
    check_status_idle();
  endtask

  // stray answers just before a read on their tag

  // A stray answer for the one free tag comes lead cycles before the read that takes the tag, in
  // the request's cycle 6. The entry is in use only from that cycle, so the answer must be dropped
  // and counted, and the read must forward the line that memory returns for it.
  task automatic stray_before_read(input int tag, input int lead, input bit beat, input bit cancelled);
    answer_t a;
    string what;
    longint sent_at;
    int id;
    int rid;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit error;
    string kind;
    string cycles_text;
    string tag_use;
    string seen;

    // the texts are set apart, because sign-off's simulator pads a ?: of string literals to its widest arm
    kind = "beat 0";
    if (beat) kind = "beat 1";
    if (cancelled) kind = "cancelled answer";
    cycles_text = "cycles";
    if (lead == 1) cycles_text = "cycle";
    what = $sformatf("stray %s %0d %s before the read on tag %0d", kind, lead, cycles_text, tag);
    tag_use = "a tag not used since reset";
    if (pmp_ref_model::tag_read[tag] >= 0) tag_use = "a freed tag reused";
    ahb_read(ADDR_COUNT + 12'(4 * COUNT_ERRORS), errors_before, error);

    push(any_stimulus(1'b1, rnd_range(STREAM_REQUESTS, 1, 3), rnd_range(STREAM_REQUESTS, 1, 3), 0));
    wait_sent(100);
    sent_at = last_sent;
    if (cyc != sent_at) fail($sformatf("bench: %s: the request went out in cycle %0d, seen in cycle %0d", what, sent_at, cyc));
    a.tag = 6'(tag);
    a.beat = beat;
    a.cancelled = cancelled;
    a.data = rnd256(STREAM_PROGRAM);
    if (cancelled) cancelled_fields(a);
    a.injected = 1'b1;
    a.due = sent_at + 6 - lead;
    injections.push_back(a);

    while (cyc < sent_at + 14) cycles(1);
    id = pmp_ref_model::request_total - 1;
    rid = pmp_ref_model::requests[id].read_id;
    if (pmp_ref_model::requests[id].c0 != sent_at || !pmp_ref_model::requests[id].sent ||
        pmp_ref_model::reads[rid].tag != 6'(tag) || pmp_ref_model::reads[rid].command_cycle != sent_at + 6) begin
      fail($sformatf("bench: %s: the request's read did not take the tag in its cycle 6", what));
      return;
    end
    seen = "a data beat";
    if (pmp_ref_model::requests[id].response == 1) seen = "a no-data response";
    if (pmp_ref_model::requests[id].response != 0)
      fail($sformatf("%s: txn %0h got %s by cycle %0d, expected nothing before memory answers its read", what,
                     pmp_ref_model::requests[id].txn, seen, cyc));

    time_answer(tag, cyc + 2, cyc + 4, 1'b0);
    cycles(30);
    seen = $sformatf("%0d beats", pmp_ref_model::requests[id].beats_out);
    if (pmp_ref_model::requests[id].response == 1) seen = "a no-data response";
    if (pmp_ref_model::requests[id].response != 2 || pmp_ref_model::requests[id].beats_out != 2)
      fail($sformatf("%s: txn %0h got %s, expected the line that memory returned for its read", what,
                     pmp_ref_model::requests[id].txn, seen));

    ahb_read(ADDR_COUNT + 12'(4 * COUNT_ERRORS), errors_after, error);
    if (errors_after - errors_before != 32'd1)
      fail($sformatf("%s: COUNT_ERRORS rose by %0d, expected 1", what, errors_after - errors_before));
    $display("stray_answer: %s (%s), read in cycle %0d, COUNT_ERRORS %0d to %0d, beats of txn %0h out in cycles %0d and %0d",
             what, tag_use, sent_at + 6, errors_before, errors_after,
             pmp_ref_model::requests[id].txn, pmp_ref_model::requests[id].beat0_out, pmp_ref_model::requests[id].beat1_out);
  endtask

  // Reads that memory holds keep 63 entries, so every read of the run takes the one tag left,
  // and each case after the first has it freed and reused.
  task automatic test_stray_answer();
    int leads[7] = '{1, 1, 2, 3, 4, 1, 1};
    bit beats[7] = '{0, 0, 0, 0, 0, 1, 0};
    bit cancels[7] = '{0, 1, 0, 0, 0, 0, 0};
    longint issued_before;
    longint start;
    int tag;
    write_ctrl(1'b1, 5'd0);
    set_memory(4000, 4000, 1, 0, 0, 1'b0);
    mc_credit_target = 63;
    while (mc_held < 63) cycles(1);

    // 63 entries held
    issued_before = pmp_ref_model::count_issued;
    for (int k = 0; k < 63; k++) push(any_stimulus(1'b1, rnd_range(STREAM_REQUESTS, 1, 3), rnd_range(STREAM_REQUESTS, 1, 3), 0));
    wait_sent(400);
    cycles(20);
    if (pmp_ref_model::count_issued - issued_before != 63)
      fail($sformatf("bench: %0d reads hold the tracker, the case needs 63", pmp_ref_model::count_issued - issued_before));
    tag = -1;
    for (int t = 0; t < 64; t++) if (!mc_busy[t]) tag = t;
    if (tag < 0) begin
      fail("bench: no tag was left free");
      return;
    end

    foreach (leads[k]) stray_before_read(tag, leads[k], beats[k], cancels[k]);

    start = cyc + 4;
    for (int t = 0; t < 64; t++) if (t != tag) time_answer(t, start + 2 * t, start + 2 * t + 1, 1'b0);
    drain(3000);
    mc_credit_target = 32;
  endtask

  task automatic drain_until_idle(input int timeout);
    int waited;
    waited = 0;
    while (!block_idle()) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail("block did not go idle");
        return;
      end
    end
  endtask

  task automatic run_named(input string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "idle_gaps": test_idle_gaps();
      "index_spacing": test_index_spacing();
      "data_first": test_data_first();
      "lookup_sweep": test_lookup_sweep();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "buffer_full": test_buffer_full();
      "cancels": test_cancels();
      "errors": test_errors();
      "ahb_pipelined": test_ahb_pipelined();
      "ahb_slow": test_ahb_slow();
      "landing_write": test_landing_write();
      "ahb_reset_ready": test_ahb_reset_ready();
      "stray_answer": test_stray_answer();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then names a second test that runs after the first, on the same reset
  task automatic run_test();
    string then_test;
    start_run();
    run_named(test);
    if ($value$plusargs("then=%s", then_test)) begin
      pmp_ref_model::test_name = then_test;
      run_named(then_test);
    end
    finish_run();
  endtask

  // watchdog, in core_clk cycles so that a slow clock is not cut short
  localparam real WATCHDOG_CYCLES = 160_000.0;

  initial begin
    real watch_period_ns;
    if (!$value$plusargs("period_ns=%f", watch_period_ns)) watch_period_ns = 1.25;
    #(WATCHDOG_CYCLES * watch_period_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    for (int i = 0; i < 7; i++) begin
      count_written[i] = 1'b0;
      count_write_may_be_lost[i] = 1'b0;
    end
    pmp_ref_model::init(test);
    core_side_reset();
    run_test();
  end

endmodule
