--- a/tb/pmp_ref_model.sv
+++ b/tb/pmp_ref_model.sv
@@ -116,6 +116,23 @@
   longint count_useful;
   longint count_errors;
 
+  // count registers, in address order from COUNT_REQUESTS
+  localparam int COUNTS = 7;
+  localparam longint COUNT_TOP = 64'hffff_ffff;
+
+  // A write, or a read at an alias, sets a count at some edge between the start and
+  // the end of its access, so the events counted by then are kept as two bounds.
+  typedef struct {
+    bit set;
+    longint value;
+    longint events_lo;
+    longint events_hi;
+  } count_base_t;
+
+  count_base_t count_base[COUNTS];
+  count_base_t count_base_before[COUNTS];
+  bit count_base_unsure[COUNTS];
+
   // observations for the figures
   longint beats_forwarded;
   longint nodata_sent;
@@ -180,6 +197,11 @@
     count_issued = 0;
     count_useful = 0;
     count_errors = 0;
+    for (int i = 0; i < COUNTS; i++) begin
+      count_base[i] = '{default: 0};
+      count_base_before[i] = '{default: 0};
+      count_base_unsure[i] = 1'b0;
+    end
   endfunction
 
   function automatic void init(string name);
@@ -357,6 +379,78 @@
     sf_mask = sf;
   endfunction
 
+  // count registers
+
+  function automatic longint count_held(longint value);
+    return (value > COUNT_TOP) ? COUNT_TOP : value;
+  endfunction
+
+  // events of each count since the last core reset, exact once the block is idle
+  function automatic void count_events(int which, output longint lo, output longint hi);
+    case (which)
+      0: begin
+        lo = count_requests;
+        hi = count_requests;
+      end
+      1: begin
+        lo = count_predicted_lo;
+        hi = count_predicted_hi;
+      end
+      2: begin
+        lo = count_issued;
+        hi = count_issued;
+      end
+      3: begin
+        lo = count_predicted_lo - count_issued;
+        hi = count_predicted_hi - count_issued;
+      end
+      4: begin
+        lo = count_useful;
+        hi = count_useful;
+      end
+      5: begin
+        lo = count_issued - count_useful;
+        hi = count_issued - count_useful;
+      end
+      default: begin
+        lo = count_errors;
+        hi = count_errors;
+      end
+    endcase
+  endfunction
+
+  // unsure: the access may not have landed (an AHB reset cut it off)
+  function automatic void count_set(int which, longint value, longint events_lo, longint events_hi, bit unsure);
+    count_base_before[which] = count_base[which];
+    count_base_unsure[which] = unsure;
+    count_base[which].set = 1'b1;
+    count_base[which].value = value;
+    count_base[which].events_lo = events_lo;
+    count_base[which].events_hi = events_hi;
+  endfunction
+
+  function automatic void count_range(count_base_t base, longint events_lo, longint events_hi, output longint lo, output longint hi);
+    lo = events_lo;
+    hi = events_hi;
+    if (base.set) begin
+      lo = base.value + later(events_lo - base.events_hi, 0);
+      hi = base.value + later(events_hi - base.events_lo, 0);
+    end
+    lo = count_held(lo);
+    hi = count_held(hi);
+  endfunction
+
+  // the register, given the events counted by now as two bounds
+  function automatic bit count_fits(int which, longint value, longint events_lo, longint events_hi);
+    longint lo;
+    longint hi;
+    count_range(count_base[which], events_lo, events_hi, lo, hi);
+    if (value >= lo && value <= hi) return 1'b1;
+    if (!count_base_unsure[which]) return 1'b0;
+    count_range(count_base_before[which], events_lo, events_hi, lo, hi);
+    return value >= lo && value <= hi;
+  endfunction
+
   // an older request on the line still in progress makes the home agent report it pending
   function automatic bit line_in_progress(logic [45:0] line, longint n);
     for (int id = request_total - 1; id >= epoch_first && id >= request_total - 512; id--) begin
--- a/tb/pacarana_mp_tb.sv
+++ b/tb/pacarana_mp_tb.sv
@@ -9,6 +9,7 @@
   localparam logic [11:0] ADDR_SF_MASK = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00c;
   localparam logic [11:0] ADDR_COUNT = 12'h010;
+  localparam logic [11:0] ADDR_ALIAS = 12'h030;
 
   localparam int COUNT_REQUESTS = 0;
   localparam int COUNT_PREDICTED = 1;
@@ -329,12 +330,25 @@
   bit workload_on = 1'b0;
   int workload_hit_pct = 25;
 
-  // count registers written by the bench
-  bit count_written[7];
-  bit count_write_may_be_lost[7];
-  logic [31:0] count_written_value[7];
-  longint count_model_at_start[7];
-  longint count_model_at_end[7];
+  // events counted at the ports since the last core reset, apart from the model
+  typedef struct {
+    longint requests;
+    longint decisions;
+    longint reads;
+    longint lines;
+    longint errors;
+  } port_count_t;
+
+  port_count_t port_count;
+  bit port_ready = 1'b0;
+  bit port_request_credit = 1'b0;
+  int port_errors_driven = 0;
+  bit port_accepted[64];
+  int mc_disorder_pct = 0;
+
+  // samples read at the aliases
+  longint alias_sum[7];
+  int alias_samples[7];
 
   // address helpers
 
@@ -482,6 +496,9 @@
     mc_held = 0;
     mc_grant_from = FAR;
     mc_hold = 1'b0;
+    port_count = '{default: 0};
+    port_ready = 1'b0;
+    for (int i = 0; i < 64; i++) port_accepted[i] = 1'b0;
   endfunction
 
   // memory controller: a read gets two beats or one cancelled answer
@@ -573,6 +590,7 @@
     if (pick >= 0) begin
       a = injections[pick];
       injections.delete(pick);
+      if (!mc_busy[a.tag] || (a.beat && !a.cancelled && !mc_beat0_sent[a.tag])) port_errors_driven++;
       mc_ret_valid <= 1'b1;
       mc_ret_tag <= a.tag;
       mc_ret_beat <= a.beat;
@@ -580,6 +598,20 @@
       mc_ret_data <= a.data;
       return;
     end
+    // a beat out of order for a read in flight, which the block must drop
+    if (mc_disorder_pct > 0 && !in_core_reset && chance(STREAM_MEMORY, mc_disorder_pct)) begin
+      a.tag = rnd64(STREAM_MEMORY)[5:0];
+      for (int i = 0; i < 64 && !mc_busy[a.tag]; i++) a.tag = a.tag + 6'd1;
+      if (mc_busy[a.tag]) begin
+        port_errors_driven++;
+        mc_ret_valid <= 1'b1;
+        mc_ret_tag <= a.tag;
+        mc_ret_beat <= !mc_beat0_sent[a.tag];
+        mc_ret_cancelled <= 1'b0;
+        mc_ret_data <= rnd256(STREAM_MEMORY);
+        return;
+      end
+    end
     best = FAR;
     if (!mc_hold && !in_core_reset) begin
       for (int i = 0; i < answers.size(); i++) begin
@@ -622,6 +654,8 @@
     // mesh stop
     send = 1'b0;
     rogue = 1'b0;
+    port_request_credit = mesh_credits > 0;
+    port_errors_driven = 0;
     foreach (rogue_requests[i]) if (rogue_requests[i] == m) rogue = 1'b1;
     if (!in_core_reset && stimuli.size() > 0 && m >= last_sent + 1 + stimuli[0].gap &&
         (mesh_credits > 0 || stimuli[0].no_credit)) begin
@@ -648,6 +682,7 @@
       void'(slice_queue.pop_front());
     end else if (slice_injections.size() > 0 && slice_injections[0] == m) begin
       void'(slice_injections.pop_front());
+      if (slice_queue.size() == 0) port_errors_driven++;
       lkp_slice_valid <= 1'b1;
       lkp_slice_result <= rnd64(STREAM_LOOKUPS)[15:0];
     end else begin
@@ -661,6 +696,7 @@
       void'(sf_queue.pop_front());
     end else if (sf_injections.size() > 0 && sf_injections[0] == m) begin
       void'(sf_injections.pop_front());
+      if (sf_queue.size() == 0) port_errors_driven++;
       lkp_sf_valid <= 1'b1;
       lkp_sf_result <= rnd64(STREAM_LOOKUPS)[15:0];
     end else begin
@@ -675,7 +711,10 @@
         (mc_extra_grants > 0 || (!mc_credit_stop && mc_held < mc_credit_target))) begin
       mc_cmd_credit <= 1'b1;
       if (mc_held < 63) mc_held++;
-      else mc_extra_grants--;
+      else begin
+        mc_extra_grants--;
+        port_errors_driven++;
+      end
     end else begin
       mc_cmd_credit <= 1'b0;
     end
@@ -785,6 +824,18 @@
         fail($sformatf("bench: a request sent with a credit was not accepted by the model (code %0d, model credits %0d, ready %0d)", id, pmp_ref_model::mesh_credits, pmp_ref_model::ready));
       end
     end
+    // events at the ports, by the bench's own agents
+    if (!in_core_reset && port_ready) begin
+      if (req_valid && port_request_credit) port_count.requests++;
+      if (req_valid && !port_request_credit) port_count.errors++;
+      port_accepted[cyc % 64] = req_valid && port_request_credit;
+      if (cyc >= 6 && port_accepted[(cyc - 6) % 64]) port_count.decisions++;
+      if (mc_cmd_valid && mc_cmd[62] && !mc_cmd[63]) port_count.reads++;
+      if (rsp_data_valid && rsp_data_last) port_count.lines++;
+      port_count.errors += port_errors_driven;
+    end
+    if (judged && !in_core_reset && req_credit) port_ready = 1'b1;
+
     if (lkp_slice_valid) void'(pmp_ref_model::slice_in(cyc, lkp_slice_result));
     if (lkp_sf_valid) void'(pmp_ref_model::sf_in(cyc, lkp_sf_result));
     if (mc_ret_valid) void'(pmp_ref_model::answer_in(cyc, mc_ret_tag, mc_ret_beat, mc_ret_cancelled, mc_ret_data));
@@ -1091,7 +1142,8 @@
   realtime core_up_at = NEVER;
 
   function automatic bit register_mapped(logic [11:0] address, logic [2:0] size);
-    return size == 3'd2 && address[1:0] == 2'd0 && address <= ADDR_COUNT + 12'h018;
+    return size == 3'd2 && address[1:0] == 2'd0 &&
+           (address <= ADDR_COUNT + 12'h018 || (address >= ADDR_ALIAS && address <= ADDR_ALIAS + 12'h018));
   endfunction
 
   function automatic void expect_registers(bit idle);
@@ -1452,73 +1504,78 @@
     cycles(24);
   endtask
 
-  function automatic longint model_count(int which);
+  function automatic string count_name(int which);
     case (which)
-      COUNT_REQUESTS: return pmp_ref_model::count_requests;
-      COUNT_ISSUED: return pmp_ref_model::count_issued;
-      COUNT_USEFUL: return pmp_ref_model::count_useful;
-      COUNT_WASTED: return pmp_ref_model::count_issued - pmp_ref_model::count_useful;
-      COUNT_ERRORS: return pmp_ref_model::count_errors;
-      default: return 0;
+      COUNT_REQUESTS: return "COUNT_REQUESTS";
+      COUNT_PREDICTED: return "COUNT_PREDICTED";
+      COUNT_ISSUED: return "COUNT_ISSUED";
+      COUNT_SUPPRESSED: return "COUNT_SUPPRESSED";
+      COUNT_USEFUL: return "COUNT_USEFUL";
+      COUNT_WASTED: return "COUNT_WASTED";
+      default: return "COUNT_ERRORS";
     endcase
   endfunction
 
-  // a count written during traffic keeps the written value plus what came after the write landed
+  // Predictions and wasted reads can reach a count a few cycles before they show at the
+  // ports, and a useful read is counted when its line can be sent, which may be well
+  // before its last beat leaves, so the bounds widen while requests are in flight.
+  function automatic void count_bounds(int which, output longint lo, output longint hi);
+    pmp_ref_model::count_events(which, lo, hi);
+    if (block_idle()) return;
+    if (which == COUNT_SUPPRESSED || which == COUNT_WASTED) lo = 0;
+    if (which == COUNT_PREDICTED || which == COUNT_SUPPRESSED || which == COUNT_WASTED) hi = hi + 8;
+    if (which == COUNT_USEFUL) hi = pmp_ref_model::count_issued;
+  endfunction
+
+  // a count set during traffic keeps the value plus what came after the access landed
   task automatic write_count(input int which, input logic [31:0] value);
-    count_model_at_start[which] = model_count(which);
+    longint lo;
+    longint hi;
+    longint unused;
+    count_bounds(which, lo, unused);
     ahb_write(ADDR_COUNT + 12'(4 * which), value);
-    count_model_at_end[which] = model_count(which);
-    count_written[which] = 1'b1;
-    count_written_value[which] = value;
+    count_bounds(which, unused, hi);
+    pmp_ref_model::count_set(which, value, lo, hi, 1'b0);
   endtask
 
-  function automatic bit count_matches(int which, logic [31:0] value);
-    longint model;
+  // a read at the count's address or at its alias, which restarts the count
+  task automatic read_count(input int which, input bit at_alias, output logic [31:0] value);
+    logic [11:0] address;
     longint lo;
     longint hi;
-    model = model_count(which);
-    if (count_write_may_be_lost[which] && value == 32'(model)) return 1'b1;
-    if (!count_written[which]) return value == 32'(model);
-    lo = count_written_value[which] + (model - count_model_at_end[which]);
-    hi = count_written_value[which] + (model - count_model_at_start[which]);
-    for (longint v = lo; v <= hi; v++) if (value == 32'(v)) return 1'b1;
-    return 1'b0;
-  endfunction
+    longint unused;
+    longint expected_lo;
+    longint expected_hi;
+    bit error;
+    address = (at_alias ? ADDR_ALIAS : ADDR_COUNT) + 12'(4 * which);
+    count_bounds(which, lo, unused);
+    ahb_read(address, value, error);
+    count_bounds(which, unused, hi);
+    if (error) return;
+    if (!pmp_ref_model::count_fits(which, value, lo, hi)) begin
+      pmp_ref_model::count_range(pmp_ref_model::count_base[which], lo, hi, expected_lo, expected_hi);
+      fail($sformatf("%s reads %08h at %03h, the model expects %08h to %08h", count_name(which), value, address,
+                     expected_lo, expected_hi));
+    end
+    if (at_alias) pmp_ref_model::count_set(which, 0, lo, hi, 1'b0);
+  endtask
 
   task automatic check_counts();
     logic [31:0] value[7];
-    longint predicted;
-    bit error;
-    for (int i = 0; i < 7; i++) ahb_read(ADDR_COUNT + 12'(4 * i), value[i], error);
-    foreach (value[i]) begin
-      if (i == COUNT_PREDICTED || i == COUNT_SUPPRESSED) continue;
-      if (!count_matches(i, value[i]))
-        fail($sformatf("count register %03h reads %0d, the model expects %0d", ADDR_COUNT + 4 * i, value[i], model_count(i)));
-    end
-    predicted = value[COUNT_PREDICTED];
-    if (predicted < pmp_ref_model::count_predicted_lo || predicted > pmp_ref_model::count_predicted_hi)
-      fail($sformatf("COUNT_PREDICTED reads %0d, the model expects %0d to %0d", predicted,
-                     pmp_ref_model::count_predicted_lo, pmp_ref_model::count_predicted_hi));
-    if (value[COUNT_SUPPRESSED] != 32'(predicted - pmp_ref_model::count_issued))
-      fail($sformatf("COUNT_SUPPRESSED reads %0d with %0d predicted and %0d issued", value[COUNT_SUPPRESSED], predicted,
-                     pmp_ref_model::count_issued));
+    for (int i = 0; i < 7; i++) read_count(i, 1'b0, value[i]);
+
+    // the two counts of one decision agree while neither has been set or stopped
+    if (!pmp_ref_model::count_base[COUNT_PREDICTED].set && !pmp_ref_model::count_base[COUNT_SUPPRESSED].set &&
+        value[COUNT_PREDICTED] != 32'hffff_ffff && value[COUNT_SUPPRESSED] != 32'(value[COUNT_PREDICTED] - pmp_ref_model::count_issued))
+      fail($sformatf("COUNT_SUPPRESSED reads %0d with %0d predicted and %0d issued", value[COUNT_SUPPRESSED],
+                     value[COUNT_PREDICTED], pmp_ref_model::count_issued));
     $display("counts: requests %0d predicted %0d issued %0d suppressed %0d useful %0d wasted %0d errors %0d",
              value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
   endtask
 
-  // a count read during traffic lies between the model's values at the start and the end of the access
   task automatic read_count_now(input int which);
     logic [31:0] value;
-    bit error;
-    longint lo;
-    longint hi;
-    lo = (which == COUNT_PREDICTED) ? pmp_ref_model::count_predicted_lo : model_count(which);
-    ahb_read(ADDR_COUNT + 12'(4 * which), value, error);
-    hi = (which == COUNT_PREDICTED) ? pmp_ref_model::count_predicted_hi : model_count(which);
-    if (which == COUNT_PREDICTED || which == COUNT_SUPPRESSED || which == COUNT_WASTED) hi = hi + 8;
-    if (which == COUNT_SUPPRESSED || which == COUNT_WASTED) lo = 0;
-    if (!error && (value < lo || value > hi))
-      fail($sformatf("count register %03h reads %0d, the model had %0d to %0d during the access", ADDR_COUNT + 4 * which, value, lo, hi));
+    read_count(which, 1'b0, value);
   endtask
 
   task automatic check_reset_values();
@@ -2401,15 +2458,16 @@
     logic [31:0] data;
     bit error;
     bit aborted;
+    longint lo;
+    longint hi;
+    longint unused;
     fork
       begin
         if (style == 1) begin
-          count_model_at_start[COUNT_ERRORS] = pmp_ref_model::count_errors;
+          count_bounds(COUNT_ERRORS, lo, unused);
           ahb_transfer(1'b1, ADDR_COUNT + 12'(4 * COUNT_ERRORS), 32'h55, 3'd2, 1'b0, data, error, aborted);
-          count_model_at_end[COUNT_ERRORS] = pmp_ref_model::count_errors;
-          count_written[COUNT_ERRORS] = 1'b1;
-          count_written_value[COUNT_ERRORS] = 32'h55;
-          count_write_may_be_lost[COUNT_ERRORS] = 1'b1;
+          count_bounds(COUNT_ERRORS, unused, hi);
+          pmp_ref_model::count_set(COUNT_ERRORS, 32'h55, lo, hi, 1'b1);
         end else begin
           ahb_transfer(1'b0, (style == 0) ? ADDR_STATUS : ADDR_COUNT, 32'h0, 3'd2, 1'b0, data, error, aborted);
         end
@@ -2822,6 +2880,264 @@
     drain(3000);
   endtask
 
+  // counts stop at 2^32 - 1
+
+  task automatic fill_command_credits();
+    mc_credit_target = 63;
+    while (mc_held < 63) cycles(1);
+    cycles(4);
+  endtask
+
+  // four protocol errors in the next cycle: a result on each lookup stream with no request
+  // waiting, an answer for an idle tag and a command credit beyond 63
+  task automatic inject_errors();
+    answer_t a;
+    if (!block_idle() || mc_held < 63) fail("bench: errors injected with requests in flight or credits to spare");
+    slice_injections.push_back(cyc + 1);
+    sf_injections.push_back(cyc + 1);
+    a.tag = rnd64(STREAM_PROGRAM)[5:0];
+    a.beat = 1'b0;
+    a.cancelled = 1'b0;
+    a.data = rnd256(STREAM_PROGRAM);
+    a.injected = 1'b1;
+    a.due = cyc + 1;
+    injections.push_back(a);
+    mc_extra_grants = 1;
+  endtask
+
+  task automatic error_burst();
+    fill_command_credits();
+    inject_errors();
+    cycles(12);
+  endtask
+
+  // the case needs more events after the write than the margin below the top
+  function automatic void check_crossed(int which, int margin);
+    longint lo;
+    longint hi;
+    pmp_ref_model::count_events(which, lo, hi);
+    if (lo - pmp_ref_model::count_base[which].events_hi < margin)
+      fail($sformatf("bench: %s counted %0d events after its write, the case needs %0d", count_name(which),
+                     lo - pmp_ref_model::count_base[which].events_hi, margin));
+  endfunction
+
+  task automatic test_count_saturation();
+    int margin[7];
+    logic [31:0] again[7];
+    logic [31:0] value;
+    margin = '{40, 40, 20, 10, 10, 1, 5};
+    again = '{32'h7fff_fff0, 32'h0000_0100, 32'hffff_0000, 32'h8000_0000, 32'hffff_ffff, 32'h0000_0000, 32'hffff_ff00};
+    write_ctrl(1'b1, 5'd0);
+    for (int i = 0; i < 7; i++) write_count(i, 32'hffff_ffff - 32'(margin[i]));
+    check_counts();
+
+    // COUNT_ERRORS goes to the top by four errors on one edge, the second time past it
+    error_burst();
+    read_count(COUNT_ERRORS, 1'b0, value);
+    error_burst();
+    read_count(COUNT_ERRORS, 1'b0, value);
+
+    // Traffic takes the others across, with a spell without command credits for suppressed
+    // predictions. COUNT_WASTED takes one event an edge, because retirement waits in any
+    // cycle in which the tracker counts a wasted read of its own.
+    moderate_profile();
+    fork
+      traffic(1500);
+      begin
+        cycles(400);
+        mc_credit_stop = 1'b1;
+        pmp_ref_model::starve_from = cyc;
+        cycles(150);
+        mc_credit_stop = 1'b0;
+        pmp_ref_model::starve_to = cyc + 40;
+      end
+    join
+    drain(4000);
+    for (int i = 0; i < 7; i++) check_crossed(i, margin[i]);
+    check_counts();
+
+    // a count at the top stays there
+    error_burst();
+    moderate_profile();
+    traffic(300);
+    drain(3000);
+    check_counts();
+
+    // written again, each count counts on from the value written, and a written top holds
+    for (int i = 0; i < 7; i++) write_count(i, again[i]);
+    check_counts();
+    moderate_profile();
+    traffic(600);
+    drain(3000);
+    error_burst();
+    check_counts();
+  endtask
+
+  // counts read at their aliases
+
+  // a count's events as the ports show them, exact once the block is idle; every accepted
+  // request is predicted while the threshold is 0
+  function automatic longint port_events(int which);
+    case (which)
+      COUNT_REQUESTS: return port_count.requests;
+      COUNT_PREDICTED: return port_count.decisions;
+      COUNT_ISSUED: return port_count.reads;
+      COUNT_SUPPRESSED: return port_count.decisions - port_count.reads;
+      COUNT_USEFUL: return port_count.lines;
+      COUNT_WASTED: return port_count.reads - port_count.lines;
+      default: return port_count.errors;
+    endcase
+  endfunction
+
+  // bounds on a count's events at an edge inside an access, from the ports at its start and end
+  function automatic void port_bounds(int which, port_count_t start, port_count_t finish, output longint lo, output longint hi);
+    case (which)
+      COUNT_REQUESTS: begin
+        lo = start.requests;
+        hi = finish.requests;
+      end
+      COUNT_PREDICTED: begin
+        lo = start.decisions;
+        hi = finish.requests;
+      end
+      COUNT_ISSUED: begin
+        lo = start.reads;
+        hi = finish.reads;
+      end
+      COUNT_SUPPRESSED: begin
+        lo = start.decisions - start.reads;
+        hi = finish.requests - start.reads;
+      end
+      COUNT_USEFUL: begin
+        lo = start.lines;
+        hi = finish.reads;
+      end
+      COUNT_WASTED: begin
+        lo = 0;
+        hi = finish.reads - start.lines;
+      end
+      default: begin
+        lo = start.errors;
+        hi = finish.errors;
+      end
+    endcase
+  endfunction
+
+  task automatic sample_alias(input int which);
+    port_count_t start;
+    port_count_t finish;
+    logic [31:0] value;
+    longint lo;
+    longint hi;
+    start = port_count;
+    read_count(which, 1'b1, value);
+    finish = port_count;
+    alias_sum[which] += longint'(value);
+    alias_samples[which]++;
+    port_bounds(which, start, finish, lo, hi);
+    if (alias_sum[which] < lo || alias_sum[which] > hi)
+      fail($sformatf("%s: %0d samples at its alias add up to %0d, the ports showed %0d to %0d events during the last one",
+                     count_name(which), alias_samples[which], alias_sum[which], lo, hi));
+  endtask
+
+  task automatic check_alias_sums();
+    longint counted;
+    longint lo;
+    longint hi;
+    for (int i = 0; i < 7; i++) begin
+      counted = port_events(i);
+      pmp_ref_model::count_events(i, lo, hi);
+      $display("aliases: %s %0d samples add up to %0d, %0d events at the ports", count_name(i), alias_samples[i],
+               alias_sum[i], counted);
+      if (alias_sum[i] != counted)
+        fail($sformatf("%s: %0d samples at its alias add up to %0d, the ports showed %0d events", count_name(i),
+                       alias_samples[i], alias_sum[i], counted));
+      if (counted < lo || counted > hi)
+        fail($sformatf("%s: the ports showed %0d events, the model %0d to %0d", count_name(i), counted, lo, hi));
+      if (counted == 0) fail($sformatf("bench: no event for %s while its alias was read", count_name(i)));
+    end
+  endtask
+
+  task automatic test_count_aliases();
+    logic [31:0] value;
+    int round;
+    longint start_cycle;
+    longint requests_start;
+    real rate;
+    write_ctrl(1'b1, 5'd0);
+    for (int i = 0; i < 7; i++) sample_alias(i);
+
+    // addresses beside the aliases
+    ahb_expect_error(1'b0, 12'h02c, 3'd2, "no register between the counts and their aliases");
+    ahb_expect_error(1'b0, 12'h04c, 3'd2, "no alias above COUNT_ERRORS");
+    ahb_expect_error(1'b1, 12'h04c, 3'd2, "no alias above COUNT_ERRORS");
+    ahb_expect_error(1'b0, ADDR_ALIAS + 12'd2, 3'd2, "misaligned word");
+    ahb_expect_error(1'b0, ADDR_ALIAS + 12'd4, 3'd0, "byte read");
+    ahb_expect_error(1'b0, ADDR_ALIAS + 12'h800, 3'd2, "no register there");
+
+    // Full traffic with beats out of order among it. Every round also reads a count at its
+    // own address and writes an alias, neither of which may restart the count. A read goes out
+    // in almost every cycle, which leaves cancels no room, so their deadline is not checked.
+    moderate_profile();
+    profile_busy_pct = 100;
+    set_lookups(8, 16, 8, 16);
+    mc_disorder_pct = 2;
+    pmp_ref_model::cancel_rule_on = 1'b0;
+    start_cycle = cyc;
+    requests_start = port_count.requests;
+    fork
+      traffic(4000);
+      begin
+        cycles(20);
+        round = 0;
+        while (traffic_on) begin
+          for (int i = 0; i < 7; i++) sample_alias(i);
+          read_count(round % 7, 1'b0, value);
+          ahb_write(ADDR_ALIAS + 12'(4 * (round % 7)), 32'hffff_fff0);
+          round++;
+        end
+      end
+    join
+    rate = real'(port_count.requests - requests_start) / real'(cyc - start_cycle);
+    $display("aliases: %0d rounds at %.3f requests a cycle", round, rate);
+    if (rate < 0.9) fail($sformatf("bench: traffic reached only %.3f requests a cycle", rate));
+    mc_disorder_pct = 0;
+    drain(4000);
+
+    // bursts of four errors every few cycles while COUNT_ERRORS is sampled, so that some
+    // restarts take an increment of four
+    fill_command_credits();
+    fork
+      begin
+        for (int burst = 0; burst < 120; burst++) begin
+          inject_errors();
+          cycles(5 + burst % 3);
+        end
+      end
+      begin
+        cycles(2);
+        for (int k = 0; k < 24; k++) sample_alias(COUNT_ERRORS);
+      end
+    join
+    cycles(12);
+    for (int i = 0; i < 7; i++) sample_alias(i);
+    check_alias_sums();
+
+    // a count at the top, read at its alias while it increments
+    write_count(COUNT_REQUESTS, 32'hffff_fff0);
+    fork
+      traffic(600);
+      begin
+        cycles(200);
+        read_count(COUNT_REQUESTS, 1'b1, value);
+        if (value != 32'hffff_ffff) fail("bench: COUNT_REQUESTS had not reached the top");
+        cycles(100);
+        read_count(COUNT_REQUESTS, 1'b1, value);
+      end
+    join
+    drain(3000);
+  endtask
+
   // pipelined single accesses
 
   // An AHB-Lite master puts the next NONSEQ address phase on the bus in the last cycle of the
@@ -2861,46 +3177,25 @@
 
   // count bounds at this moment, for an access that starts or ends now
   function automatic void count_snapshot(output longint lo[7], output longint hi[7]);
-    for (int i = 0; i < 7; i++) begin
-      lo[i] = model_count(i);
-      hi[i] = lo[i];
-    end
-    lo[COUNT_PREDICTED] = pmp_ref_model::count_predicted_lo;
-    hi[COUNT_PREDICTED] = pmp_ref_model::count_predicted_hi;
-    lo[COUNT_SUPPRESSED] = pmp_ref_model::count_predicted_lo - pmp_ref_model::count_issued;
-    hi[COUNT_SUPPRESSED] = pmp_ref_model::count_predicted_hi - pmp_ref_model::count_issued;
-
-    // a useful read is counted when its line can be sent, which may be well before its last beat leaves
-    if (!block_idle()) begin
-      lo[COUNT_SUPPRESSED] = 0;
-      lo[COUNT_WASTED] = 0;
-      hi[COUNT_PREDICTED] += 8;
-      hi[COUNT_SUPPRESSED] += 8;
-      hi[COUNT_WASTED] += 8;
-      hi[COUNT_USEFUL] = pmp_ref_model::count_issued;
-    end
+    for (int i = 0; i < 7; i++) count_bounds(i, lo[i], hi[i]);
   endfunction
 
-  // a count read by a single access, between the bounds at its start and its end
+  // a count read by a single access or a burst beat, between the bounds at its start and
+  // its end; a read at the alias restarts the count
   function automatic void check_count_single(int which, logic [11:0] address, logic [31:0] value, longint lo[7], longint hi[7]);
-    longint low;
-    longint high;
-    low = lo[which];
-    high = hi[which];
-    if (count_written[which]) begin
-      low = count_written_value[which] + (lo[which] - count_model_at_end[which]);
-      high = count_written_value[which] + (hi[which] - count_model_at_start[which]);
+    longint expected_lo;
+    longint expected_hi;
+    if (!pmp_ref_model::count_fits(which, value, lo[which], hi[which])) begin
+      pmp_ref_model::count_range(pmp_ref_model::count_base[which], lo[which], hi[which], expected_lo, expected_hi);
+      fail($sformatf("%s reads %08h at %03h, the model expects %08h to %08h", count_name(which), value, address,
+                     expected_lo, expected_hi));
     end
-    if (value < 32'(low) || value > 32'(high))
-      fail($sformatf("count register %03h reads %0d, the model had %0d to %0d during the access", address, value, 32'(low), 32'(high)));
+    if (address >= ADDR_ALIAS) pmp_ref_model::count_set(which, 0, lo[which], hi[which], 1'b0);
   endfunction
 
   // a write to a count by a single access
   function automatic void count_single_written(int which, logic [31:0] value, longint lo[7], longint hi[7]);
-    count_model_at_start[which] = lo[which];
-    count_model_at_end[which] = hi[which];
-    count_written[which] = 1'b1;
-    count_written_value[which] = value;
+    pmp_ref_model::count_set(which, value, lo[which], hi[which], 1'b0);
   endfunction
 
   // the model's side of a single access, as its address phase is taken
@@ -2949,6 +3244,7 @@
       fail($sformatf("single access %0d reads %08h at %03h, expected %08h", k, single_rdata[k], s.address, expected));
     if (word == 3 && !single_rdata[k][0]) fail($sformatf("single access %0d reads STATUS %08h, not ready", k, single_rdata[k]));
     if (word >= 4 && word <= 10) check_count_single(word - 4, s.address, single_rdata[k], single_lo[k], single_hi[k]);
+    if (word >= 12 && word <= 18) check_count_single(word - 12, s.address, single_rdata[k], single_lo[k], single_hi[k]);
   endfunction
 
 
@@ -3342,6 +3638,8 @@
       "buffer_full": test_buffer_full();
       "cancels": test_cancels();
       "errors": test_errors();
+      "count_saturation": test_count_saturation();
+      "count_aliases": test_count_aliases();
       "ahb_pipelined": test_ahb_pipelined();
       "ahb_slow": test_ahb_slow();
       "landing_write": test_landing_write();
@@ -3376,10 +3674,6 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     seed_streams(seed);
-    for (int i = 0; i < 7; i++) begin
-      count_written[i] = 1'b0;
-      count_write_may_be_lost[i] = 1'b0;
-    end
     pmp_ref_model::init(test);
     core_side_reset();
     run_test();
