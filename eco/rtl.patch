diff -ru a/rtl/srp.sv b/rtl/srp.sv
--- a/rtl/srp.sv
+++ b/rtl/srp.sv
@@ -87,6 +87,7 @@
 
     // ring
     logic [15:0]  setup_threshold;
+    logic [1:0]   setup_pick_limit;
     logic         setup_valid;
     logic         setup_landed;
     logic         bist_request;
@@ -268,6 +269,7 @@
         .start              (search_start),
         .store_select       (search_select),
         .threshold          (setup_threshold),
+        .pick_limit         (setup_pick_limit),
         .busy               (search_busy),
         .done               (search_done),
         .store_read_en      (search_read_en),
@@ -309,11 +311,12 @@
         .ring_capture    (ring_capture),
         .ring_update     (ring_update),
         .ring_out        (ring_out),
-        .setup_threshold (setup_threshold),
-        .setup_valid     (setup_valid),
-        .setup_landed    (setup_landed),
-        .bist_request    (bist_request),
-        .status          (status)
+        .setup_threshold  (setup_threshold),
+        .setup_pick_limit (setup_pick_limit),
+        .setup_valid      (setup_valid),
+        .setup_landed     (setup_landed),
+        .bist_request     (bist_request),
+        .status           (status)
     );
 
     // ------------------------------------------------------------------
diff -ru a/rtl/srp_ring.sv b/rtl/srp_ring.sv
--- a/rtl/srp_ring.sv
+++ b/rtl/srp_ring.sv
@@ -17,6 +17,7 @@
     input  logic        ring_update,
     output logic        ring_out,
     output logic [15:0] setup_threshold,
+    output logic [1:0]  setup_pick_limit,
     output logic        setup_valid,
     output logic        setup_landed,
     output logic        bist_request,
@@ -63,6 +64,7 @@
     // ------------------------------------------------------------------
 
     logic [15:0] held_threshold;
+    logic [1:0]  held_pick_limit;
     logic        held_bist_run;
     logic        held_valid;
     logic        setup_request;
@@ -81,8 +83,9 @@
         .ring_capture   (ring_capture),
         .ring_update    (ring_update),
         .ring_out       (ring_out),
-        .held_threshold (held_threshold),
-        .held_bist_run  (held_bist_run),
+        .held_threshold  (held_threshold),
+        .held_pick_limit (held_pick_limit),
+        .held_bist_run   (held_bist_run),
         .held_valid     (held_valid),
         .setup_request  (setup_request),
         .setup_ack      (setup_ack),
@@ -101,19 +104,21 @@
         .clk_rst_n       (clk_rst_n),
         .link_rst_n      (clk_link_rst_n),
         .scan_en         (scan_en),
-        .held_threshold  (held_threshold),
-        .held_bist_run   (held_bist_run),
-        .held_valid      (held_valid),
-        .setup_request   (setup_request),
-        .setup_ack       (setup_ack),
+        .held_threshold   (held_threshold),
+        .held_pick_limit  (held_pick_limit),
+        .held_bist_run    (held_bist_run),
+        .held_valid       (held_valid),
+        .setup_request    (setup_request),
+        .setup_ack        (setup_ack),
         .status          (status),
         .status_bus      (status_bus),
         .status_request  (status_request),
         .status_ack      (status_ack),
-        .setup_threshold (setup_threshold),
-        .setup_valid     (setup_valid),
-        .setup_landed    (setup_landed),
-        .bist_request    (bist_request)
+        .setup_threshold  (setup_threshold),
+        .setup_pick_limit (setup_pick_limit),
+        .setup_valid      (setup_valid),
+        .setup_landed     (setup_landed),
+        .bist_request     (bist_request)
     );
 
 endmodule
diff -ru a/rtl/srp_ring_bridge.sv b/rtl/srp_ring_bridge.sv
--- a/rtl/srp_ring_bridge.sv
+++ b/rtl/srp_ring_bridge.sv
@@ -9,6 +9,7 @@
     input  logic        link_rst_n,
     input  logic        scan_en,
     input  logic [15:0] held_threshold,
+    input  logic [1:0]  held_pick_limit,
     input  logic        held_bist_run,
     input  logic        held_valid,
     input  logic        setup_request,
@@ -18,6 +19,7 @@
     output logic        status_request,
     input  logic        status_ack,
     output logic [15:0] setup_threshold,
+    output logic [1:0]  setup_pick_limit,
     output logic        setup_valid,
     output logic        setup_landed,
     output logic        bist_request
@@ -36,6 +38,7 @@
     logic        landed_q;
     logic        setup_clk;
     logic [15:0] threshold_q;
+    logic [1:0]  pick_limit_q;
     logic        valid_q;
     logic        bist_run_q;
     logic        bist_run_last_q;
@@ -80,12 +83,14 @@
     // active setup
     always_ff @(posedge setup_clk or negedge clk_rst_n) begin
         if (!clk_rst_n) begin
-            threshold_q <= THRESHOLD_DEFAULT;
-            valid_q     <= 1'b0;
+            threshold_q  <= THRESHOLD_DEFAULT;
+            pick_limit_q <= 2'd0;
+            valid_q      <= 1'b0;
             bist_run_q  <= 1'b0;
         end else begin
-            threshold_q <= held_valid ? held_threshold : THRESHOLD_DEFAULT;
-            valid_q     <= held_valid;
+            threshold_q  <= held_valid ? held_threshold : THRESHOLD_DEFAULT;
+            pick_limit_q <= held_valid ? held_pick_limit : 2'd0;
+            valid_q      <= held_valid;
             bist_run_q  <= held_valid & held_bist_run;
         end
     end
@@ -99,7 +104,8 @@
     end
 
     assign setup_ack       = ack_q;
-    assign setup_threshold = threshold_q;
+    assign setup_threshold  = threshold_q;
+    assign setup_pick_limit = pick_limit_q;
     assign setup_valid     = valid_q;
     assign setup_landed    = landed_q;
     assign bist_request    = bist_run_q & ~bist_run_last_q;
diff -ru a/rtl/srp_ring_node.sv b/rtl/srp_ring_node.sv
--- a/rtl/srp_ring_node.sv
+++ b/rtl/srp_ring_node.sv
@@ -14,6 +14,7 @@
     input  logic        ring_update,
     output logic        ring_out,
     output logic [15:0] held_threshold,
+    output logic [1:0]  held_pick_limit,
     output logic        held_bist_run,
     output logic        held_valid,
     output logic        setup_request,
@@ -53,10 +54,11 @@
     logic        ready_q;
     logic        send_q;
     logic        pending_q;
-    logic [16:0] pending_data_q;
+    logic [18:0] pending_data_q;
     logic        launch_q;
     logic        request_q;
     logic [15:0] threshold_q;
+    logic [1:0]  pick_limit_q;
     logic        bist_run_q;
     logic        valid_q;
 
@@ -114,8 +116,9 @@
     // since ready_q is low from the reset until the first edge after it.
     always_ff @(posedge ring_clk) begin
         if (write) begin
-            threshold_q <= ring_data[15:0];
-            bist_run_q  <= ring_data[16] & ready_q;
+            threshold_q  <= ring_data[15:0];
+            pick_limit_q <= ring_data[18:17];
+            bist_run_q   <= ring_data[16] & ready_q;
             valid_q     <= 1'b1;
         end else if (clear_q) begin
             bist_run_q  <= 1'b0;
@@ -123,8 +126,9 @@
         end else if (!ready_q) begin
             bist_run_q  <= 1'b0;
         end else if (start && pending_q) begin
-            threshold_q <= pending_data_q[15:0];
-            bist_run_q  <= pending_data_q[16];
+            threshold_q  <= pending_data_q[15:0];
+            pick_limit_q <= pending_data_q[18:17];
+            bist_run_q   <= pending_data_q[16];
             valid_q     <= 1'b1;
         end else if (start && bist_acked) begin
             bist_run_q  <= 1'b0;
@@ -134,7 +138,7 @@
     // update during a transfer
     always_ff @(posedge ring_clk) begin
         if (ring_update && !idle) begin
-            pending_data_q <= ring_data[16:0];
+            pending_data_q <= ring_data[18:0];
         end else if (!ready_q) begin
             pending_data_q[16] <= 1'b0;
         end
@@ -172,7 +176,8 @@
         end
     end
 
-    assign held_threshold = threshold_q;
+    assign held_threshold  = threshold_q;
+    assign held_pick_limit = pick_limit_q;
     assign held_bist_run  = bist_run_q;
     assign held_valid     = valid_q;
     assign setup_request  = request_q;
diff -ru a/rtl/srp_search.sv b/rtl/srp_search.sv
--- a/rtl/srp_search.sv
+++ b/rtl/srp_search.sv
@@ -18,6 +18,7 @@
     input  logic        store_select,
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic [15:0] threshold,
+    input  logic [1:0]  pick_limit,
     output logic        busy,
     output logic        done,
 
@@ -37,7 +38,6 @@
     // ------------------------------------------------------------------
 
     localparam logic [3:0] LAST_VALLEY = 4'd14;
-    localparam logic [1:0] LAST_PICK   = 2'd3;
     localparam logic [2:0] LAST_PHASE  = 3'd5;
     localparam int         REGIONS     = 4;
 
@@ -120,6 +120,8 @@
     logic [3:0]         valley_q;
     logic [1:0]         pick_q;
     logic [15:0]        threshold_q;
+    logic [1:0]         pick_limit_q;
+    logic               last_pick;
     logic [3:0]         tail_q;
     logic               begin_slice;
     logic               word_free;
@@ -144,7 +146,9 @@
     assign begin_slice = (state_q == IDLE) && start && !busy_q;
     assign word_free   = !word_valid_q || word_ready;
     assign decide      = (state_q == DECIDE) && word_free;
-    assign split       = decide && best_accept && (pick_q != LAST_PICK);
+    // A limit field of 0 wraps to a last pick of 3, four picks a valley.
+    assign last_pick   = (pick_q == pick_limit_q - 2'd1);
+    assign split       = decide && best_accept && !last_pick;
     assign next_valley = decide && !split && (valley_q != LAST_VALLEY);
 
     // ------------------------------------------------------------------
@@ -521,20 +525,22 @@
             valley_q     <= 4'd0;
             pick_q       <= 2'd0;
             threshold_q  <= 16'd0;
+            pick_limit_q <= 2'd0;
             tail_q       <= 4'd0;
             best_clear_q <= 1'b0;
         end else begin
             state_q      <= state_next;
             best_clear_q <= decide;
             if (begin_slice) begin
-                valley_q    <= 4'd0;
-                pick_q      <= 2'd0;
-                threshold_q <= threshold;
+                valley_q     <= 4'd0;
+                pick_q       <= 2'd0;
+                threshold_q  <= threshold;
+                pick_limit_q <= pick_limit;
             end else if (split) begin
-                pick_q      <= pick_q + 2'd1;
+                pick_q       <= pick_q + 2'd1;
             end else if (next_valley) begin
-                valley_q    <= valley_q + 4'd1;
-                pick_q      <= 2'd0;
+                valley_q     <= valley_q + 4'd1;
+                pick_q       <= 2'd0;
             end
             if (last_issue) begin
                 tail_q <= TAIL_CYCLES;
@@ -551,7 +557,7 @@
     logic        last_of_valley;
     logic [31:0] word_next;
 
-    assign last_of_valley = !best_accept || (pick_q == LAST_PICK);
+    assign last_of_valley = !best_accept || last_pick;
 
     always_comb begin
         word_next        = 32'd0;
