diff -ruN a/rtl/xs_coder.sv b/rtl/xs_coder.sv
--- a/rtl/xs_coder.sv	2026-12-26 15:36:49.280121777 +0000
+++ b/rtl/xs_coder.sv	2026-12-26 15:36:49.638236961 +0000
@@ -432,6 +432,7 @@
   logic [47:0]            pk_ldat;
   logic [15:0]            pk_lprc;
   logic                   packer_done;
+  logic                   all_fit;
   logic                   search_active;
   logic                   search_clk;
 
@@ -491,7 +492,8 @@
     .pk_ldat(pk_ldat),
     .pk_lprc(pk_lprc),
     .pk_done(packer_done),
-    .status(status)
+    .status(status),
+    .all_fit(all_fit)
   );
 
   // packer
@@ -576,7 +578,8 @@
     .cfg_data(cfg_data),
     .sts_req(sts_req),
     .sts_ack(sts_ack),
-    .sts_data(sts_data)
+    .sts_data(sts_data),
+    .all_fit(all_fit)
   );
 
 endmodule
diff -ruN a/rtl/xs_pkg.sv b/rtl/xs_pkg.sv
--- a/rtl/xs_pkg.sv	2026-12-26 15:36:49.280824736 +0000
+++ b/rtl/xs_pkg.sv	2026-12-26 15:36:49.638501237 +0000
@@ -25,6 +25,7 @@
   localparam int RATE_MIN = 16;
   localparam int RATE_MAX = 128;
   localparam int RATE_RESET = 64;
+  localparam int RESERVE = 16;
 
   // packed widths
   localparam int CFG_BITS = 224;
diff -ruN a/rtl/xs_regs.sv b/rtl/xs_regs.sv
--- a/rtl/xs_regs.sv	2026-12-26 15:36:49.280882014 +0000
+++ b/rtl/xs_regs.sv	2026-12-26 15:36:49.638670274 +0000
@@ -24,7 +24,9 @@
 
   input  logic                sts_req,
   output logic                sts_ack,
-  input  logic [STS_BITS-1:0] sts_data
+  input  logic [STS_BITS-1:0] sts_data,
+
+  input  logic                all_fit
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5853_0100;
@@ -41,6 +43,7 @@
   logic ack_sync;
   logic need_sync;
   logic status_request_sync;
+  logic all_fit_sync;
 
   xs_sync u_ack_sync (
     .clk(clk),
@@ -63,6 +66,13 @@
     .q(status_request_sync)
   );
 
+  xs_sync u_all_fit_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(all_fit),
+    .q(all_fit_sync)
+  );
+
   // ready
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -94,10 +104,12 @@
 
   logic write_access;
   logic commit_write;
+  logic no_fit_clear;
 
   always_comb begin
     write_access = apb_sel && apb_enable && apb_write && apb_ready;
     commit_write = write_access && aligned && word == WORD_CONTROL && apb_strb[0] && apb_wdata[0];
+    no_fit_clear = write_access && aligned && word == WORD_CONTROL && apb_strb[1] && apb_wdata[10];
   end
 
   // the written byte is clamped, never the stored value
@@ -207,6 +219,27 @@
     end
   end
 
+  // no-fit status
+  // only a fall of the synchronized level counts, and the synchronizer resets
+  // low, so a level that is already low when either reset ends sets nothing.
+  // A set in the cycle of a clear wins.
+  logic all_fit_seen;
+  logic no_fit;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      all_fit_seen <= 1'b0;
+      no_fit <= 1'b0;
+    end else begin
+      all_fit_seen <= all_fit_sync;
+      if (all_fit_seen && !all_fit_sync) begin
+        no_fit <= 1'b1;
+      end else if (no_fit_clear) begin
+        no_fit <= 1'b0;
+      end
+    end
+  end
+
   // read data, taken in the setup phase
   logic [31:0] read_value;
   logic        read_error;
@@ -225,6 +258,7 @@
         WORD_CONTROL: begin
           read_value[8] = commit_held || cfg_req || ack_sync;
           read_value[9] = committed;
+          read_value[10] = no_fit;
         end
         WORD_RATE: read_value[7:0] = rate;
         WORD_COUNT: read_value[15:0] = status_capture[STS_COUNT +: 16];
diff -ruN a/rtl/xs_search.sv b/rtl/xs_search.sv
--- a/rtl/xs_search.sv	2026-12-26 15:36:49.280996137 +0000
+++ b/rtl/xs_search.sv	2026-12-26 15:36:49.638927386 +0000
@@ -54,11 +54,12 @@
   output logic [15:0]         pk_lprc,
   input  logic                pk_done,
 
-  output logic [STS_BITS-1:0] status
+  output logic [STS_BITS-1:0] status,
+  output logic                all_fit
 );
 
   localparam logic [12:0] CREDIT_RESET = 13'(CREDIT_PER_RATE * RATE_RESET);
-  localparam logic [15:0] BUDGET_FLOOR = 16'(CREDIT_PER_RATE * RATE_MIN);
+  localparam logic [15:0] BUDGET_FLOOR = 16'(CREDIT_PER_RATE * RATE_MIN - RESERVE);
 
   // pass strides
   // pass 1 ends on the last setting, so the run below lane 0 can be one
@@ -195,15 +196,17 @@
   end
 
   // rate credit
-  // the credit keeps its own register, fed from the active rate alone, so
-  // that a later change can take a reservation off at its input.
+  // the packet alignment reserve is taken off at the register's input, so
+  // the buffer model carries it as well as the budget. The credit is loaded
+  // at every search, so its reset value, which lacks the reserve, is never
+  // used.
   logic [12:0] credit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       credit <= CREDIT_RESET;
-    end else if (set_loaded) begin
-      credit <= 13'(act_rate) * 13'(CREDIT_PER_RATE);
+    end else if (state == CREDIT) begin
+      credit <= 13'(act_rate) * 13'(CREDIT_PER_RATE) - 13'(RESERVE);
     end
   end
 
@@ -501,4 +504,18 @@
 
   assign status = {loads, overruns, order_errors, packed_setting, packed_lprc, packed_count};
 
+  // no-fit level for the register file
+  // low from the end of a search without a fit until the next search starts,
+  // long enough for pclk to sample. The register file counts only a fall,
+  // and a reset raises the level, so neither reset makes a false event.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      all_fit <= 1'b1;
+    end else if (state == FINISH && h_none) begin
+      all_fit <= 1'b0;
+    end else if (state == CREDIT) begin
+      all_fit <= 1'b1;
+    end
+  end
+
 endmodule
