--- a/model/srp_model_pkg.sv
+++ b/model/srp_model_pkg.sv
@@ -126,9 +126,15 @@
     // Picks of one valley
     // ------------------------------------------------------------------
 
+    // accepted picks a valley may take, four for a field of 0
+    function automatic int valley_picks(input int pick_limit);
+        return pick_limit == 0 ? PICKS : pick_limit;
+    endfunction
+
     function automatic void valley_words(input prefix_t below, input int valley, input int unsigned threshold,
-                                         ref word_queue_t words);
+                                         input int pick_limit, ref word_queue_t words);
         bit     chosen [BINS + 1];
+        int     picks;
         int     accepted;
         int     best_boundary;
         longint best_gain;
@@ -143,11 +149,12 @@
         end
         chosen[0]    = 1;
         chosen[BINS] = 1;
+        picks        = valley_picks(pick_limit);
         accepted     = 0;
         last         = (valley == VALLEYS - 1);
         limit        = 256 * longint'(threshold);
 
-        for (int pick = 0; pick < PICKS; pick++) begin
+        for (int pick = 0; pick < picks; pick++) begin
             best_boundary = 0;
             best_gain     = 0;
 
@@ -177,7 +184,7 @@
 
             chosen[best_boundary] = 1;
             accepted++;
-            words.push_back(result_word(valley, pick, best_boundary, accepted == PICKS, last && accepted == PICKS,
+            words.push_back(result_word(valley, pick, best_boundary, accepted == picks, last && accepted == picks,
                                         best_gain));
         end
     endfunction
@@ -202,7 +209,7 @@
     endfunction
 
     function automatic void histogram_words(input histogram_t histogram, input int unsigned threshold,
-                                            ref word_queue_t words);
+                                            input int pick_limit, ref word_queue_t words);
         prefix_t below;
 
         for (int v = 0; v < VALLEYS; v++) begin
@@ -212,19 +219,19 @@
                 below[0][i + 1] = below[0][i] + histogram[v][i][0];
                 below[1][i + 1] = below[1][i] + histogram[v][i][1];
             end
-            valley_words(below, v, threshold, words);
+            valley_words(below, v, threshold, pick_limit, words);
         end
     endfunction
 
     function automatic void slice_words(ref record_queue_t records, input int unsigned threshold,
-                                        ref word_queue_t words);
+                                        input int pick_limit, ref word_queue_t words);
         histogram_t histogram;
 
         clear_histogram(histogram);
         foreach (records[r]) begin
             add_record(histogram, records[r]);
         end
-        histogram_words(histogram, threshold, words);
+        histogram_words(histogram, threshold, pick_limit, words);
     endfunction
 
     // ------------------------------------------------------------------
