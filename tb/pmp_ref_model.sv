package pmp_ref_model;

  localparam int REQUEST_SLOTS = 32768;
  localparam int READ_SLOTS = 16384;
  localparam int HISTORY = 256;
  localparam longint FAR = 64'sd1 << 50;

  // release of a tracker entry after the port events that end it
  localparam int RELEASE_SLACK = 6;

  typedef struct {
    longint c0;
    logic [45:0] line;
    logic [15:0] pc_hash;
    logic [13:0] txn;
    logic [13:0] requester;
    logic [5:0] opcode;
    logic [12:0] p_index;
    logic [12:0] c_index;
    logic [15:0] slice_result;
    logic [15:0] sf_result;
    longint slice_cycle;
    longint sf_cycle;
    bit clean;
    bit [31:0] sums;
    bit [4:0] threshold_a;
    bit [4:0] threshold_b;
    bit enable_a;
    bit enable_b;
    bit snapped;
    bit decided;
    bit sent;
    int read_id;
    bit retired;
    longint retire_lo;
    longint retire_hi;
    int response;
    int beats_out;
    longint beat0_out;
    longint beat1_out;
    bit predicted_lo;
    bit predicted_hi;
  } request_t;

  typedef struct {
    int request_id;
    logic [5:0] tag;
    longint command_cycle;
    longint beat0_cycle;
    longint beat1_cycle;
    longint cancelled_cycle;
    longint done_cycle;
    logic [255:0] data0;
    logic [255:0] data1;
    bit cancel_sent;
    longint cancel_cycle;
  } read_t;

  string test_name = "";
  int fail_count;

  request_t requests[REQUEST_SLOTS];
  read_t reads[READ_SLOTS];
  bit [3:0] table_p[8192];
  bit [3:0] table_c[8192];

  // configuration as the bench wrote it
  bit enable_now;
  bit enable_before;
  bit [4:0] threshold_now;
  bit [4:0] threshold_before;
  longint ctrl_change_from;
  longint ctrl_change_to;
  logic [15:0] slice_mask;
  logic [15:0] sf_mask;

  // reset and link state
  int epoch;
  int epoch_first;
  int request_total;
  int read_total;
  bit in_reset;
  longint reset_cycle;
  longint release_cycle;
  bit ready;
  longint ready_cycle;
  longint initial_done_cycle;
  int credit_total;
  longint last_credit_cycle;
  int retired_count;
  int mesh_credits;
  int slice_next;
  int sf_next;
  int command_credits;
  int tag_read[64];
  int request_at[64];

  // cumulative histories, indexed by cycle modulo HISTORY
  longint grant_history[HISTORY];
  longint command_history[HISTORY];
  longint nodata_history[HISTORY];
  longint grant_cumulative;
  longint command_cumulative;
  longint nodata_cumulative;
  longint history_cycle;

  // tracker size, known to lie in the range the plan accepts
  int entries_lo;
  int entries_hi;

  // expected counts
  longint count_requests;
  longint count_predicted_lo;
  longint count_predicted_hi;
  longint count_issued;
  longint count_useful;
  longint count_errors;

  // observations for the figures
  longint beats_forwarded;
  longint nodata_sent;
  int max_req_to_cmd;
  int max_ret_to_rsp;
  longint last_data_cycle;
  int txn_map[16384];
  int live_reads[$];
  int pending_responses[$];
  bit cancel_rule_on;
  int retirements_held;
  int nodata_resolved;
  int nodata_unread;
  bit late_lookups_allowed;
  longint starve_from;
  longint starve_to;

  function automatic void fail(longint n, string message);
    fail_count++;
    if (fail_count <= 20) $display("BENCH FAIL cycle %0d test %s: %s", n, test_name, message);
    $error("pacarana_mp_tb mismatch");
  endfunction

  function automatic logic [12:0] p_index_of(logic [45:0] line);
    logic [39:0] page;
    page = line[45:6];
    return page[12:0] ^ page[25:13] ^ page[38:26] ^ {12'b0, page[39]};
  endfunction

  function automatic logic [12:0] c_index_of(logic [15:0] pc_hash);
    return pc_hash[12:0] ^ {10'b0, pc_hash[15:13]};
  endfunction

  function automatic logic [3:0] trained(logic [3:0] value, bit clean);
    if (clean) return (value == 4'd15) ? value : value + 4'd1;
    return (value == 4'd0) ? value : value - 4'd1;
  endfunction

  function automatic bit clean_of(logic [15:0] slice_result, logic [15:0] sf_result);
    return ((slice_result & slice_mask) == 16'h0) && ((sf_result & sf_mask) == 16'h0);
  endfunction

  function automatic void reset_tables();
    for (int i = 0; i < 8192; i++) begin
      table_p[i] = 4'd8;
      table_c[i] = 4'd8;
    end
  endfunction

  function automatic void reset_registers();
    enable_now = 1'b1;
    enable_before = 1'b1;
    threshold_now = 5'd16;
    threshold_before = 5'd16;
    ctrl_change_from = -FAR;
    ctrl_change_to = -FAR;
    slice_mask = 16'hffff;
    sf_mask = 16'hffff;
    count_requests = 0;
    count_predicted_lo = 0;
    count_predicted_hi = 0;
    count_issued = 0;
    count_useful = 0;
    count_errors = 0;
  endfunction

  function automatic void init(string name);
    test_name = name;
    fail_count = 0;
    epoch = 0;
    epoch_first = 0;
    request_total = 0;
    read_total = 0;
    in_reset = 1'b0;
    reset_cycle = -FAR;
    release_cycle = -FAR;
    ready = 1'b0;
    ready_cycle = FAR;
    initial_done_cycle = FAR;
    credit_total = 0;
    last_credit_cycle = -FAR;
    retired_count = 0;
    mesh_credits = 0;
    slice_next = 0;
    sf_next = 0;
    command_credits = 0;
    for (int i = 0; i < 64; i++) begin
      tag_read[i] = -1;
      request_at[i] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      grant_history[i] = 0;
      command_history[i] = 0;
      nodata_history[i] = 0;
    end
    for (int i = 0; i < 16384; i++) txn_map[i] = -1;
    grant_cumulative = 0;
    command_cumulative = 0;
    nodata_cumulative = 0;
    history_cycle = 0;
    entries_lo = 48;
    entries_hi = 64;
    beats_forwarded = 0;
    nodata_sent = 0;
    max_req_to_cmd = 0;
    max_ret_to_rsp = 0;
    last_data_cycle = -FAR;
    live_reads.delete();
    pending_responses.delete();
    cancel_rule_on = 1'b1;
    retirements_held = 0;
    nodata_resolved = 0;
    nodata_unread = 0;
    late_lookups_allowed = 1'b0;
    starve_from = FAR;
    starve_to = -FAR;
    reset_tables();
    reset_registers();
  endfunction

  // core reset seen at the port in cycle n; everything accepted so far is gone
  function automatic void core_reset(longint n);
    in_reset = 1'b1;
    reset_cycle = n;
    release_cycle = FAR;
    ready = 1'b0;
    ready_cycle = FAR;
    initial_done_cycle = FAR;
    epoch++;
    epoch_first = request_total;
    slice_next = request_total;
    sf_next = request_total;
    credit_total = 0;
    retired_count = 0;
    mesh_credits = 0;
    command_credits = 0;
    for (int i = 0; i < 64; i++) begin
      tag_read[i] = -1;
      request_at[i] = -1;
    end
    for (int i = 0; i < 16384; i++) txn_map[i] = -1;
    live_reads.delete();
    pending_responses.delete();
    reset_tables();
    reset_registers();
  endfunction

  function automatic void core_release(longint n);
    in_reset = 1'b0;
    release_cycle = n;
  endfunction

  // outputs are judged once the synchronized reset has acted
  function automatic bit outputs_judged(longint n);
    return n >= reset_cycle + 4;
  endfunction

  function automatic bit exact_credits(longint n);
    return n > initial_done_cycle + 40;
  endfunction

  function automatic void history_step(longint n);
    history_cycle = n;
    grant_history[n % HISTORY] = grant_cumulative;
    command_history[n % HISTORY] = command_cumulative;
    nodata_history[n % HISTORY] = nodata_cumulative;
  endfunction

  function automatic longint grants_by(longint t);
    if (t > history_cycle) return grant_cumulative;
    if (t < 0 || history_cycle - t >= HISTORY) return 0;
    return grant_history[t % HISTORY];
  endfunction

  function automatic longint commands_by(longint t);
    if (t > history_cycle) return command_cumulative;
    if (t < 0 || history_cycle - t >= HISTORY) return 0;
    return command_history[t % HISTORY];
  endfunction

  function automatic longint nodata_by(longint t);
    if (t > history_cycle) return nodata_cumulative;
    if (t < 0 || history_cycle - t >= HISTORY) return 0;
    return nodata_history[t % HISTORY];
  endfunction

  function automatic longint last_result(int id);
    return (requests[id].slice_cycle > requests[id].sf_cycle) ? requests[id].slice_cycle : requests[id].sf_cycle;
  endfunction

  function automatic bit results_in(int id, longint by);
    return requests[id].slice_cycle >= 0 && requests[id].sf_cycle >= 0 &&
           requests[id].slice_cycle <= by && requests[id].sf_cycle <= by;
  endfunction

  // retired at or before cycle n - 1; while the initial credits go out a retirement's credit can lag, so eligibility stands in for it
  function automatic bit retired_by(int id, longint n);
    if (requests[id].retired) return 1'b1;
    if (exact_credits(n)) return 1'b0;
    for (int j = epoch_first + retired_count; j <= id; j++)
      if (!results_in(j, n - 2) || requests[j].c0 > n - 7) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit clean_known(int id);
    if (requests[id].retired) return requests[id].clean;
    return clean_of(requests[id].slice_result, requests[id].sf_result);
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // configuration writes: the change lands somewhere between the access and a few cycles after its response
  function automatic void ctrl_write_begin(longint n, bit enable, bit [4:0] threshold);
    enable_before = enable_now;
    threshold_before = threshold_now;
    enable_now = enable;
    threshold_now = threshold;
    ctrl_change_from = n;
    ctrl_change_to = FAR;
  endfunction

  function automatic void ctrl_write_end(longint n);
    ctrl_change_to = n + 16;
  endfunction

  function automatic bit idle(longint n);
    if (slice_next < request_total || sf_next < request_total) return 1'b0;
    if (epoch_first + retired_count < request_total) return 1'b0;
    if (pending_responses.size() != 0) return 1'b0;
    foreach (live_reads[i]) if (reads[live_reads[i]].done_cycle < 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void masks_write(longint n, logic [15:0] slice, logic [15:0] sf);
    if (!idle(n)) fail(n, "bench wrote the masks with requests in flight");
    slice_mask = slice;
    sf_mask = sf;
  endfunction

  // an older request on the line still in progress makes the home agent report it pending
  function automatic bit line_in_progress(logic [45:0] line, longint n);
    for (int id = request_total - 1; id >= epoch_first && id >= request_total - 512; id--) begin
      if (requests[id].line != line) continue;
      if (!requests[id].retired) return 1'b1;
      if (requests[id].sent && reads[requests[id].read_id].done_cycle < 0) return 1'b1;
      if (requests[id].clean && requests[id].response == 0) return 1'b1;
      if (requests[id].response == 2 && requests[id].beats_out < 2) return 1'b1;
      if (requests[id].retire_hi + 8 >= n) return 1'b1;
    end
    return 1'b0;
  endfunction

  // request link

  function automatic void credit_out(longint n);
    int id;
    if (!ready) begin
      ready = 1'b1;
      ready_cycle = n;
      if (n < release_cycle + 128 || n > release_cycle + 140)
        fail(n, $sformatf("first request credit %0d cycles after core reset release, expected 128 cycles of initialization and the synchronizer",
                          n - release_cycle));
    end
    credit_total++;
    mesh_credits++;
    if (mesh_credits > 32) fail(n, "more than 32 request credits outstanding");
    if (credit_total == 32) initial_done_cycle = n;
    if (credit_total > 32) begin
      id = epoch_first + retired_count;
      if (id >= request_total) begin
        fail(n, "request credit with no accepted request left to retire");
      end else begin
        retire(id, n);
      end
    end
    last_credit_cycle = n;
  endfunction

  function automatic int request_in(longint n, logic [95:0] data);
    int id;
    if (!ready) return -2;
    if (mesh_credits == 0) begin
      count_errors++;
      return -1;
    end
    mesh_credits--;
    id = request_total;
    if (id >= REQUEST_SLOTS) begin
      fail(n, "bench ran out of request records");
      return -1;
    end
    request_total++;
    requests[id] = '{default: 0};
    requests[id].c0 = n;
    requests[id].pc_hash = data[95:80];
    requests[id].txn = data[79:66];
    requests[id].requester = data[65:52];
    requests[id].opcode = data[51:46];
    requests[id].line = data[45:0];
    requests[id].p_index = p_index_of(data[45:0]);
    requests[id].c_index = c_index_of(data[95:80]);
    requests[id].slice_cycle = -1;
    requests[id].sf_cycle = -1;
    requests[id].read_id = -1;
    requests[id].retire_lo = FAR;
    requests[id].retire_hi = FAR;
    requests[id].beat0_out = -1;
    requests[id].beat1_out = -1;
    txn_map[data[79:66]] = id;
    request_at[n % 64] = id;
    count_requests++;
    return id;
  endfunction

  // lookup results; a result with no accepted request waiting is an error
  function automatic int slice_in(longint n, logic [15:0] value);
    int id;
    if (!ready) return -2;
    id = slice_next;
    if (id >= request_total || requests[id].c0 >= n) begin
      count_errors++;
      return -1;
    end
    if (!late_lookups_allowed && n > requests[id].c0 + 24) fail(n, "bench sent a slice result later than 24 cycles");
    requests[id].slice_result = value;
    requests[id].slice_cycle = n;
    slice_next++;
    return id;
  endfunction

  function automatic int sf_in(longint n, logic [15:0] value);
    int id;
    if (!ready) return -2;
    id = sf_next;
    if (id >= request_total || requests[id].c0 >= n) begin
      count_errors++;
      return -1;
    end
    if (!late_lookups_allowed && n > requests[id].c0 + 24) fail(n, "bench sent a snoop filter result later than 24 cycles");
    requests[id].sf_result = value;
    requests[id].sf_cycle = n;
    sf_next++;
    return id;
  endfunction

  // retirement in request order, seen through its credit one cycle later
  function automatic void retire(int id, longint n);
    bit clean;
    if (!results_in(id, n - 2))
      fail(n, $sformatf("request %0d (txn %0h) retired before both lookup results were in", id, requests[id].txn));
    if (requests[id].c0 > n - 7)
      fail(n, $sformatf("request %0d (txn %0h) retired %0d cycles after its cycle 0", id, requests[id].txn, n - 1 - requests[id].c0));
    clean = clean_of(requests[id].slice_result, requests[id].sf_result);
    requests[id].clean = clean;
    table_p[requests[id].p_index] = trained(table_p[requests[id].p_index], clean);
    table_c[requests[id].c_index] = trained(table_c[requests[id].c_index], clean);
    if (exact_credits(n) && n > later(later(requests[id].c0 + 7, last_result(id) + 3), last_credit_cycle + 1))
      retirements_held++;
    requests[id].retired = 1'b1;
    requests[id].retire_hi = n - 1;
    if (exact_credits(n)) requests[id].retire_lo = n - 1;
    else requests[id].retire_lo = later(requests[id].c0 + 6, last_result(id) + 1);
    retired_count++;
    if (clean) pending_responses.push_back(id);
  endfunction

  // the head of the order queue must retire on time once it can
  function automatic void retirement_deadline(longint n, bit credit_now);
    int id;
    longint base;
    longint holds;
    if (!ready || !exact_credits(n) || credit_now) return;
    id = epoch_first + retired_count;
    if (id >= request_total || !results_in(id, n)) return;
    base = later(later(requests[id].c0 + 7, last_result(id) + 3), last_credit_cycle + 1);
    holds = nodata_by(n) - nodata_by(base - 6);
    if (n > base + holds)
      fail(n, $sformatf("request %0d (txn %0h) not retired: cycle 0 %0d, last result %0d, expected its credit by %0d",
                        id, requests[id].txn, requests[id].c0, last_result(id), base + holds));
  endfunction

  // prediction seen by the request whose cycle 0 was three cycles ago
  function automatic void snapshot(longint n);
    int id;
    int committed;
    int limit;
    int stop;
    bit [3:0] p;
    bit [3:0] c;
    bit [31:0] sums;
    if (n < 8) return;
    id = request_at[(n - 3) % 64];
    if (id < 0 || id < epoch_first || id >= request_total || requests[id].c0 != n - 3) return;
    committed = (credit_total > 32) ? credit_total - 32 : 0;
    limit = committed;
    if (!exact_credits(n)) begin
      stop = 0;
      for (int j = epoch_first + committed; j < id && !stop; j++) begin
        if (results_in(j, n - 2) && requests[j].c0 <= n - 7) limit++;
        else stop = 1;
      end
    end
    p = table_p[requests[id].p_index];
    c = table_c[requests[id].c_index];
    sums = 32'h0;
    sums[int'(p) + int'(c)] = 1'b1;
    for (int j = epoch_first + committed; j < epoch_first + limit; j++) begin
      bit clean;
      clean = clean_of(requests[j].slice_result, requests[j].sf_result);
      if (requests[j].p_index == requests[id].p_index) p = trained(p, clean);
      if (requests[j].c_index == requests[id].c_index) c = trained(c, clean);
      sums[int'(p) + int'(c)] = 1'b1;
    end
    requests[id].sums = sums;
    requests[id].enable_a = enable_now;
    requests[id].threshold_a = threshold_now;
    if (n + 3 >= ctrl_change_from && n - 5 <= ctrl_change_to) begin
      requests[id].enable_b = enable_before;
      requests[id].threshold_b = threshold_before;
    end else begin
      requests[id].enable_b = enable_now;
      requests[id].threshold_b = threshold_now;
    end
    requests[id].snapped = 1'b1;
  endfunction

  function automatic void release_bounds(int rid, longint n, output longint lo, output longint hi);
    int id;
    longint done_lo;
    longint done_hi;
    longint retire_low;
    id = reads[rid].request_id;
    done_lo = (reads[rid].done_cycle >= 0) ? reads[rid].done_cycle : n + 1;
    done_hi = (reads[rid].done_cycle >= 0) ? reads[rid].done_cycle : FAR;
    if (requests[id].retired) retire_low = requests[id].retire_lo;
    else if (exact_credits(n)) retire_low = n;
    else if (results_in(id, n)) retire_low = later(requests[id].c0 + 6, last_result(id) + 1);
    else retire_low = n;
    lo = later(done_lo, retire_low);
    hi = later(done_hi, requests[id].retire_hi);
  endfunction

  // the decision of the request whose cycle 0 was six cycles ago; sent tells whether its read is at mc_cmd now
  function automatic void decide(longint n, bit sent, int confidence);
    int id;
    bit pred_true;
    bit pred_false;
    bit enable_on;
    bit enable_off;
    bit line_required;
    bit line_allowed;
    bit tracker_required;
    bit tracker_allowed;
    bit credit_required;
    bit credit_allowed;
    bit confidence_ok;
    int definitely;
    int possibly;
    longint lo;
    longint hi;
    longint available_hi;
    longint available_lo;
    bit suppress_required;
    bit suppress_allowed;
    if (n < 8) return;
    id = request_at[(n - 6) % 64];
    if (id < 0 || id < epoch_first || id >= request_total || requests[id].c0 != n - 6) begin
      if (sent) fail(n, "read command with no accepted request six cycles earlier");
      return;
    end
    if (!requests[id].snapped) begin
      fail(n, "internal: request reached its decision without a prediction");
      return;
    end
    requests[id].decided = 1'b1;
    pred_true = 1'b0;
    pred_false = 1'b0;
    confidence_ok = 1'b0;
    for (int s = 0; s <= 30; s++) begin
      if (!requests[id].sums[s]) continue;
      if (s >= requests[id].threshold_a || s >= requests[id].threshold_b) begin
        pred_true = 1'b1;
        if (s[4:1] == confidence[3:0]) confidence_ok = 1'b1;
      end
      if (s < requests[id].threshold_a || s < requests[id].threshold_b) pred_false = 1'b1;
    end
    enable_on = requests[id].enable_a || requests[id].enable_b;
    enable_off = !requests[id].enable_a || !requests[id].enable_b;

    line_required = 1'b0;
    line_allowed = 1'b0;
    definitely = 0;
    possibly = 0;
    foreach (live_reads[i]) begin
      int rid;
      int older;
      rid = live_reads[i];
      older = reads[rid].request_id;
      if (older >= id) continue;
      release_bounds(rid, n, lo, hi);
      if (requests[older].line == requests[id].line) begin
        if (reads[rid].command_cycle > requests[id].c0 + 2 || lo >= requests[id].c0 + 2) line_required = 1'b1;
        if (hi + RELEASE_SLACK >= requests[id].c0 + 2) line_allowed = 1'b1;
      end
      if (lo >= n) definitely++;
      if (hi + RELEASE_SLACK >= requests[id].c0 + 2) possibly++;
    end
    tracker_required = definitely >= entries_hi;
    tracker_allowed = possibly >= entries_lo;

    available_hi = grants_by(n - 1) - commands_by(n - 1);
    available_lo = grants_by(requests[id].c0) - commands_by(n - 1);
    credit_required = available_hi < 1;
    credit_allowed = available_lo < 1;

    suppress_required = !enable_on || line_required || tracker_required || credit_required;
    suppress_allowed = enable_off || line_allowed || tracker_allowed || credit_allowed;

    if (sent) begin
      if (!pred_true)
        fail(n, $sformatf("read sent for txn %0h but P + C in {%s} is below the threshold %0d", requests[id].txn,
                          sums_text(requests[id].sums), requests[id].threshold_a));
      else if (suppress_required)
        fail(n, $sformatf("read sent for txn %0h that must be suppressed (enable %0d, line %0d, tracker %0d of %0d, credits %0d)",
                          requests[id].txn, enable_on, line_required, definitely, entries_hi, available_hi));
      else if (!confidence_ok)
        fail(n, $sformatf("read for txn %0h has confidence %0d, P + C in {%s}", requests[id].txn, confidence,
                          sums_text(requests[id].sums)));
      if (definitely + 1 > entries_lo) entries_lo = definitely + 1;
      requests[id].predicted_lo = 1'b1;
      requests[id].predicted_hi = 1'b1;
    end else begin
      if (!pred_false && !suppress_allowed)
        fail(n, $sformatf("no read for txn %0h: P + C in {%s}, threshold %0d, enable %0d, no suppression applies (tracker %0d in use, credits %0d)",
                          requests[id].txn, sums_text(requests[id].sums), requests[id].threshold_a, enable_on, possibly, available_lo));
      // a suppression bounds the tracker's size only where nothing else can explain it: a
      // request in the landing window of a write that clears the enable may see either value
      if (!pred_false && enable_on && !enable_off && !line_allowed && !credit_allowed && tracker_allowed &&
          possibly < entries_hi)
        entries_hi = possibly;
      if (!pred_false) begin
        requests[id].predicted_lo = 1'b1;
        requests[id].predicted_hi = 1'b1;
      end else if (!pred_true || !suppress_allowed) begin
        requests[id].predicted_lo = 1'b0;
        requests[id].predicted_hi = 1'b0;
      end else begin
        requests[id].predicted_lo = 1'b0;
        requests[id].predicted_hi = 1'b1;
      end
    end
    if (entries_lo > entries_hi)
      fail(n, $sformatf("tracker behaves as if it held at least %0d and at most %0d entries", entries_lo, entries_hi));
    count_predicted_lo += requests[id].predicted_lo;
    count_predicted_hi += requests[id].predicted_hi;
  endfunction

  function automatic string sums_text(bit [31:0] sums);
    string text;
    text = "";
    for (int s = 0; s <= 30; s++) if (sums[s]) text = {text, (text == "") ? "" : ",", $sformatf("%0d", s)};
    return text;
  endfunction

  // memory command link

  function automatic void command_out(longint n, logic [63:0] command);
    int id;
    int rid;
    int older;
    longint retire_low;
    logic [5:0] tag;
    tag = command[61:56];
    if (command_credits < 1) fail(n, "command sent without a command credit");
    else command_credits--;
    command_cumulative++;
    if (command[63] == command[62]) begin
      fail(n, $sformatf("command %016h is neither a read nor a cancel", command));
      return;
    end
    if (command[62]) begin
      if (n < 8) return;
      id = request_at[(n - 6) % 64];
      if (id < 0 || id < epoch_first || id >= request_total || requests[id].c0 != n - 6) return;
      if (command[45:0] != requests[id].line)
        fail(n, $sformatf("read line %012h, expected %012h (txn %0h)", command[45:0], requests[id].line, requests[id].txn));
      if (command[55:50] != requests[id].opcode)
        fail(n, $sformatf("read opcode %0h, expected %0h", command[55:50], requests[id].opcode));
      if (tag + 1 > entries_lo) entries_lo = tag + 1;
      older = tag_read[tag];
      if (older >= 0) begin
        if (reads[older].done_cycle < 0 || reads[older].done_cycle >= n)
          fail(n, $sformatf("tag %0d reused before its read was answered", tag));
        else if (!results_in(reads[older].request_id, n - 1))
          fail(n, $sformatf("tag %0d reused before its request's results were in", tag));
        else if (clean_known(reads[older].request_id) && requests[reads[older].request_id].response == 0 &&
                 reads[older].cancelled_cycle >= 0)
          fail(n, $sformatf("tag %0d reused before the no-data response owed for its last read (txn %0h)", tag,
                            requests[reads[older].request_id].txn));
      end
      rid = read_total;
      if (rid >= READ_SLOTS) begin
        fail(n, "bench ran out of read records");
        return;
      end
      read_total++;
      reads[rid] = '{default: 0};
      reads[rid].request_id = id;
      reads[rid].tag = tag;
      reads[rid].command_cycle = n;
      reads[rid].beat0_cycle = -1;
      reads[rid].beat1_cycle = -1;
      reads[rid].cancelled_cycle = -1;
      reads[rid].done_cycle = -1;
      reads[rid].cancel_cycle = -1;
      tag_read[tag] = rid;
      requests[id].sent = 1'b1;
      requests[id].read_id = rid;
      live_reads.push_back(rid);
      count_issued++;
      if (n - requests[id].c0 > max_req_to_cmd) max_req_to_cmd = int'(n - requests[id].c0);
    end else begin
      if (command[55:46] != 10'h0) fail(n, "cancel with a nonzero opcode or confidence");
      rid = tag_read[tag];
      if (rid < 0) begin
        fail(n, $sformatf("cancel for tag %0d, which never carried a read", tag));
        return;
      end
      id = reads[rid].request_id;
      if (command[45:0] != requests[id].line)
        fail(n, $sformatf("cancel for tag %0d names line %012h, the read's line is %012h", tag, command[45:0], requests[id].line));
      if (reads[rid].cancel_sent) fail(n, $sformatf("second cancel for the read on tag %0d", tag));
      if (!retired_by(id, n))
        fail(n, $sformatf("cancel for tag %0d before its request (txn %0h) retired", tag, requests[id].txn));
      else if (clean_known(id))
        fail(n, $sformatf("cancel for tag %0d whose request (txn %0h) is a clean miss", tag, requests[id].txn));
      retire_low = requests[id].retired ? requests[id].retire_lo : later(requests[id].c0 + 6, last_result(id) + 1);
      if (reads[rid].beat0_cycle >= 0 && reads[rid].beat0_cycle + 4 <= retire_low)
        fail(n, $sformatf("cancel for tag %0d although its first beat came at cycle %0d, before retirement", tag, reads[rid].beat0_cycle));
      if (reads[rid].cancelled_cycle >= 0 && reads[rid].cancelled_cycle + 4 <= retire_low)
        fail(n, $sformatf("cancel for tag %0d whose read had already been cancelled", tag));
      reads[rid].cancel_sent = 1'b1;
      reads[rid].cancel_cycle = n;
    end
  endfunction

  function automatic void grant_in(longint n);
    if (in_reset) return;
    if (command_credits >= 63) begin
      count_errors++;
      return;
    end
    command_credits++;
    grant_cumulative++;
  endfunction

  // memory answers; returns 0 when the answer is taken, 1 when it is a protocol error
  function automatic int answer_in(longint n, logic [5:0] tag, bit beat, bit cancelled, logic [255:0] data);
    int rid;
    int id;
    if (!ready) return 2;
    rid = tag_read[tag];
    if (rid < 0 || reads[rid].command_cycle >= n || reads[rid].done_cycle >= 0) begin
      count_errors++;
      return 1;
    end
    id = reads[rid].request_id;
    if (cancelled) begin
      if (reads[rid].beat0_cycle >= 0) begin
        count_errors++;
        return 1;
      end
      reads[rid].cancelled_cycle = n;
      reads[rid].done_cycle = n;
      return 0;
    end
    if (!beat) begin
      if (reads[rid].beat0_cycle >= 0) begin
        count_errors++;
        return 1;
      end
      reads[rid].beat0_cycle = n;
      reads[rid].data0 = data;
      return 0;
    end
    if (reads[rid].beat0_cycle < 0) begin
      count_errors++;
      return 1;
    end
    reads[rid].beat1_cycle = n;
    reads[rid].data1 = data;
    reads[rid].done_cycle = n;
    return 0;
  endfunction

  // responses

  function automatic void nodata_out(longint n, logic [13:0] txn, logic [13:0] requester);
    int id;
    int rid;
    nodata_cumulative++;
    nodata_sent++;
    id = txn_map[txn];
    if (id < 0) begin
      fail(n, $sformatf("no-data response for txn %0h, which has no request since the last core reset", txn));
      return;
    end
    if (!retired_by(id, n)) begin
      fail(n, $sformatf("no-data response for txn %0h before its request retired", txn));
      return;
    end
    if (!clean_known(id)) begin
      fail(n, $sformatf("no-data response for txn %0h, which is not a clean miss", txn));
      return;
    end
    if (requests[id].response != 0) begin
      fail(n, $sformatf("second response for txn %0h", txn));
      return;
    end
    if (requester != requests[id].requester)
      fail(n, $sformatf("no-data for txn %0h carries requester %0h, expected %0h", txn, requester, requests[id].requester));
    if (!requests[id].sent) nodata_unread++;
    else if (requests[id].retired && requests[id].retire_hi + 3 < n) nodata_resolved++;
    if (!requests[id].sent && requests[id].retired) begin
      if (n < requests[id].retire_lo + 1 || n > requests[id].retire_hi + 3)
        fail(n, $sformatf("no-data for txn %0h (no read) %0d cycles after its retirement", txn, n - requests[id].retire_hi));
    end else begin
      rid = requests[id].read_id;
      if (reads[rid].cancelled_cycle >= 0 && reads[rid].cancelled_cycle < n) begin
      end else if (reads[rid].beat0_cycle >= 0 && reads[rid].beat0_cycle < n) begin
      end else begin
        fail(n, $sformatf("no-data for txn %0h whose read has not been answered", txn));
      end
    end
    requests[id].response = 1;
  endfunction

  function automatic void data_out(longint n, bit last, logic [13:0] txn, logic [13:0] requester, logic [255:0] data);
    int id;
    int rid;
    longint arrived;
    logic [255:0] expected;
    id = txn_map[txn];
    if (id < 0) begin
      fail(n, $sformatf("data beat for txn %0h, which has no request since the last core reset", txn));
      last_data_cycle = n;
      return;
    end
    if (!retired_by(id, n) || !clean_known(id) || !requests[id].sent) begin
      fail(n, $sformatf("data beat for txn %0h, which is not a retired clean miss with a read (retired %0d, clean %0d, read %0d)",
                        txn, retired_by(id, n), clean_known(id), requests[id].sent));
      last_data_cycle = n;
      return;
    end
    if (requests[id].response == 1 || requests[id].beats_out >= 2) begin
      fail(n, $sformatf("data beat for txn %0h after its response was complete", txn));
      last_data_cycle = n;
      return;
    end
    if (requester != requests[id].requester)
      fail(n, $sformatf("data beat for txn %0h carries requester %0h, expected %0h", txn, requester, requests[id].requester));
    rid = requests[id].read_id;
    if (last != requests[id].beats_out[0])
      fail(n, $sformatf("beat %0d of txn %0h has rsp_data_last %0d", requests[id].beats_out, txn, last));
    arrived = (requests[id].beats_out == 0) ? reads[rid].beat0_cycle : reads[rid].beat1_cycle;
    expected = (requests[id].beats_out == 0) ? reads[rid].data0 : reads[rid].data1;
    if (arrived < 0 || arrived >= n) begin
      fail(n, $sformatf("beat %0d of txn %0h forwarded before it arrived from memory", requests[id].beats_out, txn));
    end else begin
      if (data !== expected) fail(n, $sformatf("beat %0d of txn %0h has the wrong data", requests[id].beats_out, txn));
      if (results_in(id, arrived - 1) && n - arrived > max_ret_to_rsp) max_ret_to_rsp = int'(n - arrived);
      if (requests[id].retire_hi < arrived && n - arrived > 6 && last_data_cycle <= arrived)
        fail(n, $sformatf("beat %0d of txn %0h took %0d cycles from mc_ret with the data port idle", requests[id].beats_out, txn, n - arrived));
    end
    if (requests[id].beats_out == 0) begin
      requests[id].response = 2;
      requests[id].beat0_out = n;
    end else begin
      requests[id].beat1_out = n;
      count_useful++;
    end
    requests[id].beats_out++;
    beats_forwarded++;
    last_data_cycle = n;
  endfunction

  // overdue responses
  function automatic void response_deadlines(longint n);
    int keep[$];
    foreach (pending_responses[i]) begin
      int id;
      int rid;
      longint due;
      id = pending_responses[i];
      if (requests[id].response == 1 || (requests[id].response == 2 && requests[id].beats_out == 2)) continue;
      keep.push_back(id);
      due = FAR;
      if (!requests[id].sent) begin
        due = requests[id].retire_hi + 3;
      end else begin
        rid = requests[id].read_id;
        if (reads[rid].cancelled_cycle >= 0) due = later(requests[id].retire_hi, reads[rid].cancelled_cycle) + 40;
        else if (requests[id].response == 0 && reads[rid].beat0_cycle >= 0) due = later(requests[id].retire_hi, reads[rid].beat0_cycle) + 120;
        else if (requests[id].response == 2 && reads[rid].beat1_cycle >= 0) due = later(requests[id].beat0_out, reads[rid].beat1_cycle) + 120;
      end
      if (n > due) begin
        fail(n, $sformatf("no response for clean miss txn %0h (retired at %0d, read %0d)", requests[id].txn,
                          requests[id].retire_hi, requests[id].sent));
        void'(keep.pop_back());
      end
    end
    pending_responses = keep;
  endfunction

  function automatic void prune_reads(longint n);
    int keep[$];
    longint lo;
    longint hi;
    foreach (live_reads[i]) begin
      release_bounds(live_reads[i], n, lo, hi);
      if (hi + RELEASE_SLACK + 16 >= n) keep.push_back(live_reads[i]);
    end
    live_reads = keep;
  endfunction

  function automatic void end_cycle(longint n, bit credit_now);
    if (ready && n > ready_cycle && n <= ready_cycle + 31 && !credit_now)
      fail(n, "the 32 initial request credits are not returned one a cycle");
    retirement_deadline(n, credit_now);
    response_deadlines(n);
    if (n % 16 == 0) prune_reads(n);
    history_step(n);
  endfunction

  // occupancy of the data buffer when a first beat arrived, from what was seen at the ports
  function automatic void buffer_bounds(int rid_x, output int upper, output int lower);
    longint a;
    a = reads[rid_x].beat0_cycle;
    upper = 0;
    lower = 0;
    for (int rid = 0; rid < read_total; rid++) begin
      int id;
      longint end_hi;
      bit definite;
      longint end_lo;
      if (rid == rid_x) continue;
      id = reads[rid].request_id;
      if (id < epoch_first) continue;
      if (reads[rid].beat0_cycle < 0 || reads[rid].beat0_cycle >= a) continue;
      if (requests[id].clean && requests[id].response == 1) continue;
      if (requests[id].clean && requests[id].response == 2) begin
        end_hi = (requests[id].beat1_out >= 0) ? requests[id].beat1_out : FAR;
        definite = 1'b1;
        end_lo = end_hi - 4;
      end else if (requests[id].retired && !requests[id].clean) begin
        end_hi = later(requests[id].retire_hi, reads[rid].beat1_cycle) + RELEASE_SLACK;
        definite = 1'b0;
        end_lo = -FAR;
      end else begin
        end_hi = FAR;
        definite = 1'b0;
        end_lo = -FAR;
      end
      if (end_hi + 1 >= a) upper++;
      if (definite && end_lo >= a + 1) lower++;
    end
  endfunction

  // after the bench has drained the block
  function automatic void final_checks(longint n);
    int upper;
    int lower;
    if (slice_next < request_total || sf_next < request_total) fail(n, "bench left lookup results unsent");
    if (epoch_first + retired_count != request_total)
      fail(n, $sformatf("%0d accepted requests never retired", request_total - epoch_first - retired_count));
    for (int id = epoch_first; id < request_total; id++) begin
      if (!requests[id].decided) fail(n, $sformatf("request %0d never reached its decision", id));
      if (requests[id].clean && requests[id].response == 0)
        fail(n, $sformatf("clean miss txn %0h never got a response", requests[id].txn));
      if (requests[id].response == 2 && requests[id].beats_out != 2)
        fail(n, $sformatf("line for txn %0h has %0d beats", requests[id].txn, requests[id].beats_out));
    end
    for (int rid = 0; rid < read_total; rid++) begin
      int id;
      id = reads[rid].request_id;
      if (id < epoch_first) continue;
      if (reads[rid].done_cycle < 0) fail(n, $sformatf("read on tag %0d never answered", reads[rid].tag));
      if (requests[id].clean && requests[id].sent && reads[rid].beat0_cycle >= 0) begin
        buffer_bounds(rid, upper, lower);
        if (requests[id].response == 1 && upper < 32)
          fail(n, $sformatf("txn %0h got no-data although its data came and at most %0d buffer lines were in use", requests[id].txn, upper));
        if (requests[id].response == 2 && lower >= 32)
          fail(n, $sformatf("txn %0h got its line although %0d buffer lines were in use at its first beat", requests[id].txn, lower));
      end
      if (cancel_rule_on && requests[id].retired && !requests[id].clean && !reads[rid].cancel_sent) begin
        longint first;
        first = (reads[rid].beat0_cycle >= 0) ? reads[rid].beat0_cycle : reads[rid].cancelled_cycle;
        if (first > requests[id].retire_hi + 40 &&
            !(starve_from <= first && starve_to >= requests[id].retire_hi))
          fail(n, $sformatf("read on tag %0d for txn %0h was not cancelled although its request missed cleanly at %0d and memory answered at %0d",
                            reads[rid].tag, requests[id].txn, requests[id].retire_hi, first));
      end
    end
  endfunction

endpackage
