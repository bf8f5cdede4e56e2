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

  // random numbers, own generator so every simulator gives the same stream
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd64() % 64'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return rnd_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] rnd256();
    return {rnd64(), rnd64(), rnd64(), rnd64()};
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
    a.data = {noise64(), noise64(), noise64(), noise64()};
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
    page = {rnd64()[39:0]};
    page[12:0] = p_index ^ page[25:13] ^ page[38:26] ^ {12'b0, page[39]};
    return {page, rnd64()[5:0]};
  endfunction

  function automatic logic [15:0] pc_for(logic [12:0] c_index);
    logic [15:0] pc;
    pc = rnd64()[15:0];
    pc[12:0] = c_index ^ {10'b0, pc[15:13]};
    return pc;
  endfunction

  function automatic logic [15:0] one_bit_in(logic [15:0] mask);
    logic [15:0] bit_value;
    if (mask == 16'h0) return 16'h0;
    do bit_value = 16'h1 << rnd_range(0, 15); while ((bit_value & mask) == 16'h0);
    return bit_value;
  endfunction

  function automatic void set_results(ref stimulus_t s, input bit clean);
    logic [15:0] slice_mask;
    logic [15:0] sf_mask;
    slice_mask = pmp_ref_model::slice_mask;
    sf_mask = pmp_ref_model::sf_mask;
    s.slice_result = rnd64()[15:0] & ~slice_mask;
    s.sf_result = rnd64()[15:0] & ~sf_mask;
    if (!clean) begin
      case (rnd_range(0, 2))
        0: s.slice_result |= one_bit_in(slice_mask);
        1: s.sf_result |= one_bit_in(sf_mask);
        default: begin
          s.slice_result |= one_bit_in(slice_mask);
          s.sf_result |= one_bit_in(sf_mask);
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
    s.requester = rnd64()[13:0];
    s.opcode = rnd64()[5:0];
    s.slice_latency = slice_latency;
    s.sf_latency = sf_latency;
    s.gap = gap;
    s.no_credit = 1'b0;
    set_results(s, clean);
    return s;
  endfunction

  function automatic stimulus_t profile_stimulus();
    logic [45:0] line;
    logic [15:0] pc;
    int gap;
    if (profile_line_pool > 0) begin
      line = line_pool[rnd_range(0, profile_line_pool - 1)];
    end else if (profile_p_pool > 0) begin
      line = line_for(13'(profile_p_base + rnd_range(0, profile_p_pool - 1)));
    end else begin
      line = rnd64()[45:0];
    end
    if (profile_c_pool > 0) pc = pc_for(13'(profile_c_base + rnd_range(0, profile_c_pool - 1)));
    else pc = rnd64()[15:0];
    gap = chance(profile_busy_pct) ? 0 : rnd_range(1, profile_gap_max);
    return make_stimulus(line, pc, chance(profile_clean_pct), rnd_range(profile_slice_min, profile_slice_max),
                         rnd_range(profile_sf_min, profile_sf_max), gap);
  endfunction

  function automatic void fill_line_pool(int size, int p_pool, int p_base);
    for (int i = 0; i < size && i < 256; i++) begin
      if (p_pool > 0) line_pool[i] = line_for(13'(p_base + rnd_range(0, p_pool - 1)));
      else line_pool[i] = rnd64()[45:0];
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
      a.data = rnd256();
      answers.push_back(a);
      a.beat = 1'b1;
      a.due = n + mc_fixed_latency;
      a.data = rnd256();
      answers.push_back(a);
      return;
    end
    if (mc_cancel_answer_at_result) begin
      mc_cancelled_alone++;
      a.cancelled = 1'b1;
      cancelled_fields(a);
      a.due = n + mc_cancel_offset + rnd_range(-2, 2);
      if (a.due <= n) a.due = n + 1;
      answers.push_back(a);
      return;
    end
    if (chance(mc_spontaneous_pct)) begin
      mc_cancelled_alone++;
      a.cancelled = 1'b1;
      cancelled_fields(a);
      a.due = n + rnd_range(mc_latency_min, mc_latency_max);
      answers.push_back(a);
      return;
    end
    due0 = n + rnd_range(mc_latency_min, mc_latency_max);
    a.cancelled = 1'b0;
    a.beat = 1'b0;
    a.due = due0;
    a.data = rnd256();
    answers.push_back(a);
    a.beat = 1'b1;
    a.due = due0 + rnd_range(1, mc_gap_max);
    a.data = rnd256();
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
    if (!chance(mc_cancel_effect_pct)) return;
    mc_cancels_taken++;
    for (int i = answers.size() - 1; i >= 0; i--) if (answers[i].tag == tag && !answers[i].injected) answers.delete(i);
    a.tag = tag;
    a.cancelled = 1'b1;
    cancelled_fields(a);
    a.injected = 1'b0;
    a.due = n + rnd_range(1, 4);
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
        if (answers[i].due < best || (mc_shuffle && chance(40))) begin
          best = answers[i].due;
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      mc_ret_valid <= 1'b0;
      mc_ret_tag <= rnd64()[5:0];
      mc_ret_beat <= rnd64()[0];
      mc_ret_cancelled <= rnd64()[0];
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
    end else if (rogue) begin
      req_valid <= 1'b1;
      req_data <= {rnd64()[31:0], rnd64()};
    end else begin
      req_valid <= 1'b0;
      req_data <= {rnd64()[31:0], rnd64()};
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
      lkp_slice_result <= rnd64()[15:0];
    end else begin
      lkp_slice_valid <= 1'b0;
      lkp_slice_result <= rnd64()[15:0];
    end
    if (sf_queue.size() > 0 && sf_queue[0].due < m) fail("bench: snoop filter result missed its cycle");
    if (sf_queue.size() > 0 && sf_queue[0].due == m) begin
      lkp_sf_valid <= 1'b1;
      lkp_sf_result <= sf_queue[0].value;
      void'(sf_queue.pop_front());
    end else if (sf_injections.size() > 0 && sf_injections[0] == m) begin
      void'(sf_injections.pop_front());
      lkp_sf_valid <= 1'b1;
      lkp_sf_result <= rnd64()[15:0];
    end else begin
      lkp_sf_valid <= 1'b0;
      lkp_sf_result <= rnd64()[15:0];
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
    if (pending) r.value |= one_bit_in(pmp_ref_model::slice_mask);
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

  // every core_clk edge: inputs and outputs of the cycle that ends here, then the next inputs
  always @(posedge core_clk) begin
    int id;
    int code;
    bit credit_now;
    bit read_now;
    bit pending;
    if (!core_rst_n) begin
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
    judged = pmp_ref_model::outputs_judged(cyc);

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
    hwdata = write ? wdata : rnd64()[31:0];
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

  function automatic bit block_idle();
    if (stimuli.size() != 0 || slice_queue.size() != 0 || sf_queue.size() != 0) return 1'b0;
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
    $display("memory: %0d reads, %0d cancel commands (%0d after data had left, %0d taken), %0d cancelled by the controller alone",
             mc_reads, mc_cancels, mc_cancels_crossed, mc_cancels_taken, mc_cancelled_alone);
    $display("responses: %0d beats, %0d no-data (%0d without a read, %0d for reads already resolved), %0d retirements held back, tracker of %0d to %0d entries",
             pmp_ref_model::beats_forwarded, pmp_ref_model::nodata_sent, pmp_ref_model::nodata_unread,
             pmp_ref_model::nodata_resolved, pmp_ref_model::retirements_held, pmp_ref_model::entries_lo, pmp_ref_model::entries_hi);
    cycles(8);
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
    return base + 13'(rnd_range(0, 15)) * 13'h0200;
  endfunction

  task automatic workload_generator();
    stimulus_t s;
    while (workload_on) begin
      while (stimuli.size() < 4) begin
        if (chance(workload_hit_pct))
          s = make_stimulus(line_for(workload_index(13'h0180)), pc_for(workload_index(13'h00c0)), 1'b0,
                            rnd_range(12, 20), rnd_range(8, 16), 0);
        else
          s = make_stimulus(line_for(workload_index(13'h0100)), pc_for(workload_index(13'h0040)), 1'b1,
                            rnd_range(12, 20), rnd_range(8, 16), 0);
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
    while (alternate_on) begin
      while (stimuli.size() < 4) begin
        read_class = make_stimulus(line_for(13'(13'h0600 + rnd_range(0, 7))), pc_for(13'(13'h0700 + rnd_range(0, 7))),
                                   !chance(5), rnd_range(18, 24), rnd_range(18, 24), 0);
        hit_class = make_stimulus(line_for(13'(13'h0680 + rnd_range(0, 7))), pc_for(13'(13'h0780 + rnd_range(0, 7))),
                                  1'b0, rnd_range(18, 24), rnd_range(18, 24), 0);
        if (chance(5)) begin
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

    mc_fixed_latency = 128;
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
    $display("workload: command to last beat 128 cycles, mean tag reuse %.1f cycles",
             (mc_reuse_count > 0) ? real'(mc_reuse_sum) / real'(mc_reuse_count) : 0.0);
    $display("FIGURE read_gbps_at_128 %.2f", gbps);
    workload_on = 1'b0;
    drain(4000);
    $display("FIGURE req_to_cmd_cycles %0d", pmp_ref_model::max_req_to_cmd);
    $display("FIGURE ret_to_rsp_cycles %0d", pmp_ref_model::max_ret_to_rsp);
  endtask

  // random traffic with random lookups, answers, cancels and configuration

  task automatic test_random();
    logic [31:0] data;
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
      profile_busy_pct = rnd_range(20, 100);
      profile_gap_max = rnd_range(1, 12);
      profile_p_pool = rnd_range(1, 40);
      profile_p_base = rnd_range(0, 8000);
      profile_c_pool = rnd_range(1, 40);
      profile_c_base = rnd_range(0, 8000);
      profile_line_pool = chance(50) ? rnd_range(4, 64) : 0;
      fill_line_pool(256, profile_p_pool, profile_p_base);
      profile_clean_pct = rnd_range(20, 80);
      set_lookups(1, rnd_range(1, 24), 1, rnd_range(1, 24));
      set_memory(rnd_range(1, 20), rnd_range(20, 150), rnd_range(1, 6), rnd_range(0, 25), rnd_range(0, 100), 1'b1);
      mc_credit_target = rnd_range(2, 48);
      $display("random phase %0d: busy %0d%%, pools %0d/%0d/%0d, clean %0d%%, memory %0d..%0d, credits %0d", phase,
               profile_busy_pct, profile_line_pool, profile_p_pool, profile_c_pool, profile_clean_pct,
               mc_latency_min, mc_latency_max, mc_credit_target);
      case (phase)
        1: fork
             traffic(600);
             begin
               cycles(200);
               write_ctrl(1'b1, 5'(rnd_range(8, 24)));
               check_status_busy();
             end
           join
        2: begin
             write_masks(16'h00f0 | rnd64()[15:0], 16'h0f00 | rnd64()[15:0]);
             traffic(600);
           end
        3: fork
             traffic(600);
             begin
               cycles(150);
               write_ctrl(1'b0, 5'(rnd_range(8, 20)));
               cycles(150);
               write_ctrl(1'b1, 5'(rnd_range(8, 20)));
             end
           join
        4: fork
             traffic(600);
             begin
               cycles(250);
               write_count(COUNT_REQUESTS, 32'h1000_0000 + rnd64()[15:0]);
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
          push(make_stimulus(line_for(p), pc_for(c), chance(50), latency,
                             (k % 2 == 0) ? latency : ((latency > 1) ? latency - 1 : 2), (k == 0) ? 4 : spacing));
        end
        wait_sent(2000);
        check_spacing(spacing);
      end
      drain(3000);
    end

    // read every tested counter back through two requests that both see it before either trains it
    write_ctrl(1'b1, 5'd0);
    for (int k = 0; k < 62; k++) begin
      push(make_stimulus(line_for(13'(13'h1f00 + k)), pc_for(13'(13'h1100 + k)), 1'b1, 4, 4, 1));
      push(make_stimulus(line_for(13'(13'h1200 + k)), pc_for(13'(13'h1e00 + k)), 1'b1, 4, 4, 1));
    end
    wait_sent(3000);
    drain(3000);
    for (int k = 0; k < 62; k++) begin
      p = 13'(13'h0100 + 64 * (k / 31) + (k % 31));
      c = 13'(13'h0300 + 64 * (k / 31) + (k % 31));
      push(make_stimulus(line_for(p), pc_for(13'(13'h1000 + k)), chance(50), 24, 24, 6));
      push(make_stimulus(line_for(p), pc_for(13'(13'h1100 + k)), chance(50), 24, 24, 0));
      push(make_stimulus(line_for(13'(13'h1300 + k)), pc_for(c), chance(50), 24, 24, 6));
      push(make_stimulus(line_for(13'(13'h1200 + k)), pc_for(c), chance(50), 24, 24, 0));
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
          a.data = rnd256();
          a.injected = 1'b1;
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
      end
    join
  endtask

  // a full data buffer, and no-data responses falling due together

  task automatic test_buffer_full();
    int reads;
    int base;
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
        push(make_stimulus(rnd64()[45:0], rnd64()[15:0], 1'b1, rnd_range(6, 12), rnd_range(6, 12), 0));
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
          push(make_stimulus(rnd64()[45:0], rnd64()[15:0], 1'b1, 10, 10, 0));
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
      push(make_stimulus(rnd64()[45:0], rnd64()[15:0], 1'b1, rnd_range(6, 12), rnd_range(6, 12), 0));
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
    a.data = rnd256();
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

  task automatic run_test();
    start_run();
    case (test)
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
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  endtask

  // watchdog
  initial begin
    #(200_000.0);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 7; i++) begin
      count_written[i] = 1'b0;
      count_write_may_be_lost[i] = 1'b0;
    end
    pmp_ref_model::init(test);
    core_side_reset();
    run_test();
  end

endmodule
