--- a/rtl/srp.sv
+++ b/rtl/srp.sv
@@ -45,6 +45,7 @@
     logic [79:0]  beat_data;
     logic         slice_open;
     logic         slice_last;
+    logic         align_lost;
 
     // lanes
     logic         lanes_enable;
@@ -132,7 +133,8 @@
         .beat_valid (beat_valid),
         .beat_data  (beat_data),
         .slice_open (slice_open),
-        .slice_last (slice_last)
+        .slice_last (slice_last),
+        .align_lost (align_lost)
     );
 
     // ------------------------------------------------------------------
@@ -230,6 +232,7 @@
         .beat_valid       (beat_valid),
         .slice_open       (slice_open),
         .slice_last       (slice_last),
+        .align_lost       (align_lost),
         .lanes_enable     (lanes_enable),
         .lanes_hold       (lanes_hold),
         .merge_start      (merge_start),
--- a/rtl/srp_control.sv
+++ b/rtl/srp_control.sv
@@ -16,6 +16,7 @@
     input  logic        beat_valid,
     input  logic        slice_open,
     input  logic        slice_last,
+    input  logic        align_lost,
 
     // lanes
     output logic        lanes_enable,
@@ -275,7 +276,7 @@
     assign running = cleared & setup_landed;
 
     assign status = {slice_count,
-                     1'b0,
+                     align_lost,
                      fail_map,
                      |fail_map,
                      bist_done,
--- a/rtl/srp_ingest.sv
+++ b/rtl/srp_ingest.sv
@@ -19,7 +19,10 @@
 
     // slice position
     output logic         slice_open,
-    output logic         slice_last
+    output logic         slice_last,
+
+    // first bit seen inside an open slice, until reset
+    output logic         align_lost
 );
 
     logic        unit_enable;
@@ -72,6 +75,20 @@
         end
     end
 
+    // ------------------------------------------------------------------
+    // Alignment loss
+    // ------------------------------------------------------------------
+
+    // The marked beat itself is still counted into the open slice, as
+    // before. Only rst_n clears the flag.
+    always_ff @(posedge unit_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            align_lost <= 1'b0;
+        end else if (accept && in_data[15] && slice_open) begin
+            align_lost <= 1'b1;
+        end
+    end
+
     // ------------------------------------------------------------------
     // Input register
     // ------------------------------------------------------------------
