diff --git a/rtl/pmp_ahb_bridge.sv b/rtl/pmp_ahb_bridge.sv
index d8add9f..3bb77cc 100644
--- a/rtl/pmp_ahb_bridge.sv
+++ b/rtl/pmp_ahb_bridge.sv
@@ -23,6 +23,8 @@ module pmp_ahb_bridge (
 );
 
   localparam logic [11:2] LAST_WORD = 10'd10;
+  localparam logic [11:2] FIRST_ALIAS = 10'd12;
+  localparam logic [11:2] LAST_ALIAS = 10'd18;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
 
@@ -66,7 +68,7 @@ module pmp_ahb_bridge (
   assign host_ready = ((host_state == HOST_IDLE) | (host_state == HOST_OKAY) | (host_state == HOST_ERROR_SECOND)) & ~hreset;
   assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ)) & host_ready;
   assign core_usable = host_view & core_active_sync;
-  assign transfer_mapped = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11:2] <= LAST_WORD);
+  assign transfer_mapped = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & ((haddr[11:2] <= LAST_WORD) | ((haddr[11:2] >= FIRST_ALIAS) & (haddr[11:2] <= LAST_ALIAS)));
 
   always_ff @(posedge hclk) begin
     if (hreset) begin
diff --git a/rtl/pmp_regs.sv b/rtl/pmp_regs.sv
index 17ee01e..5320366 100644
--- a/rtl/pmp_regs.sv
+++ b/rtl/pmp_regs.sv
@@ -36,6 +36,7 @@ module pmp_regs (
 
   localparam int COUNTS = 7;
   localparam int FIRST_COUNT = 4;
+  localparam int FIRST_ALIAS = 12;
 
   localparam logic [11:2] ADDRESS_CTRL = 10'd0;
   localparam logic [11:2] ADDRESS_SLICE_MASK = 10'd1;
@@ -45,6 +46,8 @@ module pmp_regs (
   logic [2:0]  increment [COUNTS];
   logic [31:0] count [COUNTS];
   logic        count_write [COUNTS];
+  logic        count_restart [COUNTS];
+  logic [32:0] count_sum [COUNTS];
   logic        register_write;
   logic        increment_any;
   logic [2:0]  wasted_sum;
@@ -104,21 +107,29 @@ module pmp_regs (
     end
   end
 
-  // a write wins over an increment of the same edge
+  // a write wins over an increment of the same edge, and a write to an alias is ignored
   always_comb begin
     for (int index = 0; index < COUNTS; index++) begin
       count_write[index] = register_write & (access_address == 10'(FIRST_COUNT + index));
+      count_restart[index] = access_valid & ~access_write & (access_address == 10'(FIRST_ALIAS + index));
+      count_sum[index] = {1'b0, count[index]} + {30'd0, increment[index]};
     end
   end
 
+  // a read at an alias restarts the count from the increment of its own edge, so that
+  // the samples add up to every event; a sum past 2^32 - 1 stays there
   always_ff @(posedge clk_cfg) begin
     for (int index = 0; index < COUNTS; index++) begin
       if (rst) begin
         count[index] <= 32'd0;
       end else if (count_write[index]) begin
         count[index] <= access_wdata;
+      end else if (count_restart[index]) begin
+        count[index] <= {29'd0, increment[index]};
+      end else if (count_sum[index][32]) begin
+        count[index] <= 32'hffff_ffff;
       end else begin
-        count[index] <= count[index] + {29'd0, increment[index]};
+        count[index] <= count_sum[index][31:0];
       end
     end
   end
@@ -139,6 +150,13 @@ module pmp_regs (
       10'd8: read_word = count[4];
       10'd9: read_word = count[5];
       10'd10: read_word = count[6];
+      10'd12: read_word = count[0];
+      10'd13: read_word = count[1];
+      10'd14: read_word = count[2];
+      10'd15: read_word = count[3];
+      10'd16: read_word = count[4];
+      10'd17: read_word = count[5];
+      10'd18: read_word = count[6];
       default: read_word = 32'd0;
     endcase
   end
