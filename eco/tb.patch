--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -149,6 +149,16 @@
         bit          stalled;
         bit          previous_done;
         int unsigned threshold;
+        int          pick_limit;
+        int          valley;
+        int          taken;
+        bit          order_failed;
+        bit          swept;
+        bit          either;
+        bit          took_other;
+        word_queue_t other_words;
+        int unsigned other_threshold;
+        int          other_pick_limit;
     endclass
 
     typedef enum int {
@@ -187,9 +197,15 @@
 
     int            picks_accepted   [int];
     int            picks_scored     [int];
+    int            limited_valleys  [int];
     int            latency_of       [int];
 
     int unsigned   model_threshold  = DEFAULT_THRESHOLD;
+    int            model_pick_limit = 0;
+    bit            sweep_armed      = 1'b0;
+    int unsigned   sweep_threshold  = 0;
+    int            sweep_pick_limit = 0;
+    bit            setup_side       [int];
     int            max_latency      = 0;
     int            gain_field_max   = 0;
 
@@ -241,15 +257,28 @@
         check.stalled       = 1'b0;
         check.previous_done = (expected.size() == 0);
         check.threshold     = model_threshold;
-        slice_words(open_records, model_threshold, check.words);
+        check.pick_limit    = model_pick_limit;
+        slice_words(open_records, model_threshold, model_pick_limit, check.words);
+        check.swept = sweep_armed;
+        check.either = sweep_armed;
+        if (sweep_armed) begin
+            check.other_threshold  = sweep_threshold;
+            check.other_pick_limit = sweep_pick_limit;
+            slice_words(open_records, sweep_threshold, sweep_pick_limit, check.other_words);
+            sweep_armed = 1'b0;
+        end
         expected.push_back(check);
 
         // every word is an accepted pick or the terminator of a rejected one
-        picks_scored[open_serial]   = check.words.size();
-        picks_accepted[open_serial] = 0;
+        picks_scored[open_serial]    = check.words.size();
+        picks_accepted[open_serial]  = 0;
+        limited_valleys[open_serial] = 0;
         foreach (check.words[i]) begin
             if (check.words[i][10:6] != 0) begin
                 picks_accepted[open_serial]++;
+                if (check.words[i][11]) begin
+                    limited_valleys[open_serial]++;
+                end
             end
         end
 
@@ -324,8 +353,81 @@
         end else begin
             section = "4.4";
         end
-        fail(section, $sformatf("slice %0d word %0d (threshold 0x%04h): got %s, expected %s", check.serial,
-                                check.sent, check.threshold, word_text(word), word_text(want)));
+        fail(section, $sformatf("slice %0d word %0d (threshold 0x%04h, pick_limit %0d): got %s, expected %s",
+                                check.serial, check.sent, check.threshold, check.pick_limit, word_text(word),
+                                word_text(want)));
+    endfunction
+
+    // Word order of section 5.2 for the slice's own pick limit, apart from
+    // the model. Only the first break of a slice is reported, since the
+    // valley count is lost after it.
+    function automatic void check_order(input slice_check check, input logic [31:0] word);
+        int    picks;
+        bit    pick;
+        string kind;
+        string problem;
+
+        picks   = valley_picks(check.pick_limit);
+        pick    = (word[10:6] != 0);
+        kind    = "terminator";
+        if (pick) begin
+            kind = "pick";
+        end
+        problem = "";
+        if (word[3:0] != check.valley) begin
+            problem = $sformatf("valley %0d while valley %0d is open", word[3:0], check.valley);
+        end else if (word[5:4] != check.taken) begin
+            problem = $sformatf("pick field %0d after %0d accepted picks", word[5:4], check.taken);
+        end else if (check.taken >= picks) begin
+            problem = $sformatf("%s after %0d accepted picks", kind, check.taken);
+        end else if (word[11] != (!pick || check.taken + 1 == picks)) begin
+            problem = $sformatf("last_valley %0d on the %s after %0d accepted picks", word[11], kind, check.taken);
+        end else if (word[12] != (word[11] && check.valley == VALLEYS - 1)) begin
+            problem = $sformatf("last_slice %0d in valley %0d", word[12], check.valley);
+        end
+
+        if (problem != "" && !check.order_failed) begin
+            check.order_failed = 1'b1;
+            fail("5.2", $sformatf("slice %0d valley %0d, pick_limit %0d: %s", check.serial, check.valley,
+                                  check.pick_limit, problem));
+        end
+
+        if (word[11]) begin
+            check.valley++;
+            check.taken = 0;
+        end else begin
+            check.taken++;
+        end
+    endfunction
+
+    // A slice whose search start meets a setup write may take the old or the
+    // new pair, and keeps the one that still fits at the first word that
+    // tells them apart.
+    function automatic bit follow_setup(input slice_check check, input logic [31:0] word);
+        bit first_fits;
+        bit other_fits;
+
+        first_fits = (check.sent < check.words.size()) && (word === check.words[check.sent]);
+        other_fits = (check.sent < check.other_words.size()) && (word === check.other_words[check.sent]);
+        if (first_fits && other_fits) begin
+            return 1'b1;
+        end
+
+        check.either = 1'b0;
+        if (other_fits) begin
+            check.words      = check.other_words;
+            check.threshold  = check.other_threshold;
+            check.pick_limit = check.other_pick_limit;
+            check.took_other = 1'b1;
+            return 1'b1;
+        end
+        if (!first_fits) begin
+            fail("4.4", $sformatf("slice %0d word %0d fits neither threshold 0x%04h with pick_limit %0d nor threshold 0x%04h with pick_limit %0d: got %s",
+                                  check.serial, check.sent, check.threshold, check.pick_limit, check.other_threshold,
+                                  check.other_pick_limit, word_text(word)));
+            return 1'b0;
+        end
+        return 1'b1;
     endfunction
 
     function automatic void accept_word(input logic [31:0] word);
@@ -346,7 +448,10 @@
         if (check.sent == 0) begin
             first_word_cycle[check.serial] = cycle;
         end
-        compare_word(check, word);
+        if (!check.either || follow_setup(check, word)) begin
+            compare_word(check, word);
+        end
+        check_order(check, word);
         if (check.words[check.sent][31:16] > gain_field_max) begin
             gain_field_max = check.words[check.sent][31:16];
         end
@@ -364,6 +469,9 @@
         slices_done++;
         slices_passed++;
         void'(expected.pop_front());
+        if (check.swept) begin
+            setup_side[check.serial] = check.took_other;
+        end
 
         if (!check.stalled && check.previous_done) begin
             latency = int'(cycle - check.last_beat);
@@ -618,6 +726,7 @@
     valley_kind_t plan_kind  [VALLEYS];
     int           plan_count [VALLEYS];
     int           plan_cut   [VALLEYS];
+    int           plan_flips [VALLEYS];
     bit           plan_outside = 1'b1;
 
     function automatic void plan_reset();
@@ -625,6 +734,7 @@
             plan_kind[v]  = VALLEY_RANDOM;
             plan_count[v] = 0;
             plan_cut[v]   = 16;
+            plan_flips[v] = 4;
         end
         plan_outside = 1'b1;
     endfunction
@@ -693,11 +803,11 @@
                     remaining -= plan_count[v];
                 end
                 VALLEY_FOUR: begin
-                    // class flips at four bins six apart, from plan_cut
+                    // class flips at plan_flips bins six apart, from plan_cut
                     for (int n = 0; n < plan_count[v]; n++) begin
                         bin    = $urandom_range(31, 0);
                         parity = 0;
-                        for (int c = 0; c < 4; c++) begin
+                        for (int c = 0; c < plan_flips[v]; c++) begin
                             if (bin >= plan_cut[v] + 6 * c) begin
                                 parity ^= 1;
                             end
@@ -775,6 +885,25 @@
         queue_slice();
     endfunction
 
+    // every third valley takes four picks at thresholds up to 0x0800, the rest are random
+    function automatic void queue_mixed_slice();
+        plan_reset();
+        for (int v = 0; v < VALLEYS; v += 3) begin
+            plan_kind[v]  = VALLEY_FOUR;
+            plan_count[v] = 2000;
+            plan_cut[v]   = $urandom_range(8, 3);
+        end
+        queue_slice();
+    endfunction
+
+    function automatic void expect_limited(input int serial, input int valleys);
+        note($sformatf("slice %0d: %0d valleys end on the pick limit", serial, limited_valleys[serial]));
+        if (limited_valleys[serial] < valleys) begin
+            fail("bench", $sformatf("slice %0d has %0d valleys that end on the pick limit, the case needs %0d",
+                                    serial, limited_valleys[serial], valleys));
+        end
+    endfunction
+
     function automatic void queue_junk(input int beats);
         logic [127:0] beat;
 
@@ -1016,35 +1145,44 @@
         ring_rest();
     endtask
 
-    function automatic logic [31:0] setup_word(input int unsigned threshold, input bit bist_run);
+    function automatic logic [31:0] setup_word(input int unsigned threshold, input bit bist_run,
+                                               input int pick_limit = 0);
         logic [31:0] word;
 
         word        = $urandom;
         word[15:0]  = 16'(threshold);
         word[16]    = bist_run;
+        word[18:17] = 2'(pick_limit);
         return word;
     endfunction
 
-    // The bench takes the threshold of a slice at its last beat, so a change
+    // The bench takes the setup of a slice at its last beat, so a change
     // must never fall between a last beat and the first word of that slice.
-    function automatic void note_threshold(input int unsigned threshold);
-        if (threshold == model_threshold) begin
+    // The sweep of the ring run is the one exception, and arms both pairs.
+    function automatic void note_setup(input int unsigned threshold, input int pick_limit);
+        if (threshold == model_threshold && pick_limit == model_pick_limit) begin
             return;
         end
         foreach (expected[i]) begin
             if (expected[i].sent == 0) begin
-                fail("bench", $sformatf("threshold change while the search start of slice %0d is unknown",
+                fail("bench", $sformatf("setup change while the search start of slice %0d is unknown",
                                         expected[i].serial));
             end
         end
-        model_threshold = threshold;
+        model_threshold  = threshold;
+        model_pick_limit = pick_limit;
+    endfunction
+
+    // a transfer with the valid bit clear
+    function automatic void note_defaults();
+        note_setup(DEFAULT_THRESHOLD, 0);
     endfunction
 
-    task automatic setup_write(input int unsigned threshold, input bit bist_run = 1'b0);
+    task automatic setup_write(input int unsigned threshold, input bit bist_run = 1'b0, input int pick_limit = 0);
         logic [31:0] status;
 
-        ring_exchange(setup_word(threshold, bist_run), 1'b1, status);
-        note_threshold(threshold);
+        ring_exchange(setup_word(threshold, bist_run, pick_limit), 1'b1, status);
+        note_setup(threshold, pick_limit);
     endtask
 
     task automatic read_status(output logic [31:0] status);
@@ -1181,12 +1319,12 @@
 
         start_up();
         threshold = $urandom_range('h0500, 'h0200);
-        setup_write(threshold);
+        setup_write(threshold, 1'b0, 1);
         ring_wait(16);
 
-        // request while idle, and a second one while it runs
+        // request while idle, with a new pick limit, and a second one while it runs
         bist_hold = 1'b1;
-        setup_write(threshold, 1'b1);
+        setup_write(threshold, 1'b1, 3);
         request_cycle = cycle;
         ring_wait(16);
         read_status(status);
@@ -1194,7 +1332,7 @@
 
         // late enough that a restarted March C- (10 x 512 operations) would break the bound
         wait_cycles(3800);
-        setup_write(threshold, 1'b1);
+        setup_write(threshold, 1'b1, 3);
         ring_wait(12);
         read_status(status);
         check_status(status, 1, -1, 1, 0, -1, -1, 1'b1, "second BIST request sent during the BIST");
@@ -1212,13 +1350,15 @@
         // in_ready must stay up: the second request was ignored
         wait_cycles(2000);
 
-        // request in mid-slice: the slice completes, then BIST, then a checked slice
-        queue_random_slice();
-        queue_random_slice();
+        // Request in mid-slice with pick limit 2: the slice completes on it, then
+        // BIST, then a slice that must still take limit 2 from the transfer that
+        // clears bist_run.
+        queue_mixed_slice();
+        queue_mixed_slice();
         source_on = 1'b1;
         wait_beat(0, $urandom_range(2600, 1200));
         bist_hold = 1'b1;
-        setup_write(threshold, 1'b1);
+        setup_write(threshold, 1'b1, 2);
         ring_wait(16);
         read_status(status);
         check_status(status, 1, -1, 1, 1, 0, 0, 1'b1, "BIST requested in mid-slice");
@@ -1235,6 +1375,19 @@
         source_on = 1'b0;
         ring_wait(16);
         expect_status(1, 1, 0, 1, 0, 0, "after the mid-slice BIST");
+        expect_limited(0, 5);
+        expect_limited(1, 5);
+
+        // limit 1 written after the BIST
+        setup_write(threshold, 1'b0, 1);
+        ring_wait(16);
+        queue_mixed_slice();
+        source_on = 1'b1;
+        wait_done(2);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_status(1, 1, 0, 1, 0, 0, "pick limit 1 after the BIST");
+        expect_limited(2, 5);
     endtask
 
     // ------------------------------------------------------------------
@@ -1280,13 +1433,14 @@
         ring_reset_assert();
         #(RESET_NS);
         ring_rst_n = 1'b1;
-        note_threshold(DEFAULT_THRESHOLD);
+        note_defaults();
         ring_wait(16);
-        setup_write(threshold);
+        setup_write(threshold, 1'b0, step % 4);
         ring_wait(16);
 
+        // the request also changes the pick limit, which the held word must keep
         bist_hold = 1'b1;
-        setup_write(threshold, 1'b1);
+        setup_write(threshold, 1'b1, step % 3 + 1);
         delay = 3.0 + real'(step) * RING_PERIOD_NS / 4.0;
         #(delay);
 
@@ -1311,17 +1465,19 @@
 
     task automatic run_reset_clk();
         int unsigned threshold;
+        int          pick_limit;
         int          words;
         logic [31:0] status;
 
         start_up();
-        threshold = $urandom_range('h0300, 'h0100);
-        setup_write(threshold);
+        threshold  = $urandom_range('h0300, 'h0100);
+        pick_limit = seed % 3 + 1;
+        setup_write(threshold, 1'b0, pick_limit);
         ring_wait(16);
 
-        // rst_n in mid-ingest: the source carries on with the tail, then the next slice
-        queue_random_slice();
+        // rst_n in mid-ingest: the source carries on with the tail, then the next slice on the held setup
         queue_random_slice();
+        queue_mixed_slice();
         source_on = 1'b1;
         wait_beat(0, $urandom_range(4000, 64));
         fork
@@ -1334,6 +1490,7 @@
         ring_wait(16);
         expect_status(1, 1, 0, 0, 0, 0, "setup kept after rst_n");
         wait_done(1);
+        expect_limited(1, 5);
 
         // rst_n during search or output of slice 2
         queue_random_slice();
@@ -1356,8 +1513,9 @@
         queue_junk(8 * 700);
         source_on = 1'b1;
         for (int j = 0; j < 8; j++) begin
-            threshold = $urandom_range('h0400, 'h0080);
-            setup_write(threshold);
+            threshold  = $urandom_range('h0400, 'h0080);
+            pick_limit = j % 4;
+            setup_write(threshold, 1'b0, pick_limit);
             #(real'(j) * RING_PERIOD_NS + real'($urandom_range(3000, 0)) / 100.0);
             pulse_clk_reset();
             wait_ready();
@@ -1371,7 +1529,7 @@
 
         // rst_n abandons a BIST
         bist_hold = 1'b1;
-        setup_write(threshold, 1'b1);
+        setup_write(threshold, 1'b1, pick_limit);
         wait_cycles(1200);
         read_status(status);
         check_status(status, 1, -1, 1, 0, -1, -1, 1'b1, "BIST running");
@@ -1385,12 +1543,13 @@
             reset_in_bist_transfer(threshold, step);
         end
 
-        // a full slice after the abandoned BIST
-        queue_random_slice();
+        // a full slice after the abandoned BIST, on the limit of the last request
+        queue_mixed_slice();
         source_on = 1'b1;
         wait_done(5);
         source_on = 1'b0;
         wait_cycles(100);
+        expect_limited(5, 5);
     endtask
 
     // ------------------------------------------------------------------
@@ -1421,11 +1580,12 @@
         ring_rest();
     endtask
 
-    task automatic ring_reset_in_transfer(input int j, input int unsigned threshold, input bit write_after);
+    task automatic ring_reset_in_transfer(input int j, input int unsigned threshold, input int pick_limit,
+                                          input bit write_after);
         logic [31:0] status;
         logic [31:0] word;
 
-        setup_write(threshold);
+        setup_write(threshold, 1'b0, pick_limit);
         repeat (j) @(negedge ring_clk);
         #(2.0 + real'($urandom_range(1600, 0)) / 100.0);
         ring_rst_n = 1'b0;
@@ -1446,13 +1606,14 @@
             @(negedge ring_clk);
             word = setup_word(DEFAULT_THRESHOLD, 1'b0);
             preamble_write(word);
+            note_setup(DEFAULT_THRESHOLD, 0);
         end else begin
             ring_capture = 1'b1;
             ring_shift   = 1'b0;
             ring_update  = 1'b0;
             @(negedge ring_clk);
             preamble_read();
-            note_threshold(DEFAULT_THRESHOLD);
+            note_defaults();
         end
 
         ring_wait(16);
@@ -1466,28 +1627,28 @@
 
         start_up();
         threshold = $urandom_range('h0300, 'h0080);
-        setup_write(threshold);
+        setup_write(threshold, 1'b0, 3);
         ring_wait(16);
         expect_status(1, 1, 0, 0, 0, 0, "before ring resets");
 
         for (int s = 0; s < 6; s++) begin
-            queue_random_slice();
+            queue_mixed_slice();
         end
         source_on = 1'b1;
 
         // ring_rst_n alone at each ring_clk cycle of a setup transfer; slices keep flowing
         wait_first_word(0);
         for (int j = 0; j < 8; j++) begin
-            ring_reset_in_transfer(j, DEFAULT_THRESHOLD, j[0]);
+            ring_reset_in_transfer(j, DEFAULT_THRESHOLD, 0, j[0]);
         end
 
-        // a written threshold is replaced by the defaults
+        // a written threshold and pick limit are replaced by the defaults
         wait_first_word(2);
-        ring_reset_in_transfer(8, $urandom_range('h00C0, 'h0040), 1'b0);
+        ring_reset_in_transfer(8, $urandom_range('h00C0, 'h0040), 2, 1'b0);
 
         // both resets together in mid-ingest of slice 4, then defaults
         wait_first_word(3);
-        setup_write('h0080);
+        setup_write('h0080, 1'b0, 1);
         wait_done(3);
         wait_cycles($urandom_range(300, 10));
         fork
@@ -1509,7 +1670,7 @@
                 pulse_clk_reset();
             end
         join
-        note_threshold(DEFAULT_THRESHOLD);
+        note_defaults();
         note("rst_n and ring_rst_n pulsed together");
         check_startup_status(-1, "clear pass after both resets");
         wait_ready();
@@ -1522,15 +1683,14 @@
 
         // ring_rst_n during the setup request that follows rst_n
         for (int k = 0; k < 4; k++) begin
-            setup_write('h0100 + k);
+            setup_write('h0100 + k, 1'b0, k % 3 + 1);
             ring_wait(16);
-            note_threshold('h0100 + k);
             pulse_clk_reset();
             ring_wait(k);
             ring_reset_assert();
             #(RESET_NS);
             ring_rst_n = 1'b1;
-            note_threshold(DEFAULT_THRESHOLD);
+            note_defaults();
             note($sformatf("ring_rst_n %0d ring cycles after rst_n release", k));
             wait_ready();
             ring_wait(16);
@@ -1538,29 +1698,175 @@
         end
 
         // rst_n released while ring_rst_n is still low
-        setup_write('h0120);
+        setup_write('h0120, 1'b0, 3);
         ring_wait(16);
-        note_threshold('h0120);
         ring_reset_assert();
         pulse_clk_reset();
         wait_cycles(2 * READY_CYCLES);
         ring_rst_n = 1'b1;
-        note_threshold(DEFAULT_THRESHOLD);
+        note_defaults();
         note("rst_n released while ring_rst_n was low");
         wait_ready();
         ring_wait(16);
         expect_status(0, 1, 0, 0, 0, 0, "defaults after rst_n released under ring_rst_n");
 
         // a checked slice on the defaults
-        queue_random_slice();
+        queue_mixed_slice();
         source_on = 1'b1;
         wait_done(6);
         source_on = 1'b0;
         ring_wait(16);
         expect_status(0, 1, 0, 0, 0, 0, "end of run");
+        for (int s = 0; s < 7; s++) begin
+            if (s != 4) begin
+                expect_limited(s, 5);
+            end
+        end
+
+        // a write after the ring resets applies again
+        setup_write(DEFAULT_THRESHOLD, 1'b0, 2);
+        ring_wait(16);
+        queue_mixed_slice();
+        source_on = 1'b1;
+        wait_done(7);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_status(1, 1, 0, 0, 0, 0, "pick limit 2 after the ring resets");
+        expect_limited(7, 5);
     endtask
 
     // ------------------------------------------------------------------
+    // Setup sweep across the search start
+    // ------------------------------------------------------------------
+
+    localparam int SWEEP_STEPS = 18;
+    localparam int SWEEP_DELAY = 6;
+    localparam int SWEEP_RING  = 955;
+
+    int unsigned sweep_thresholds [3] = '{'h0400, 'h0200, 'h0700};
+    int          sweep_limits     [3] = '{1, 0, 2};
+    int          sweep_serials    [$];
+
+    function automatic bit same_words(input word_queue_t first, input word_queue_t second);
+        if (first.size() != second.size()) begin
+            return 1'b0;
+        end
+        foreach (first[i]) begin
+            if (first[i] !== second[i]) begin
+                return 1'b0;
+            end
+        end
+        return 1'b1;
+    endfunction
+
+    // The slice must give different words for the old pair, the new pair and
+    // both mixes of them, or a search that copies half a write would pass.
+    function automatic void queue_telling_slice(input int unsigned old_threshold, input int old_limit,
+                                                input int unsigned new_threshold, input int new_limit);
+        record_queue_t records;
+        word_queue_t   words [4];
+        logic [127:0]  beat;
+
+        for (int tries = 0; tries < 20; tries++) begin
+            queue_mixed_slice();
+            records.delete();
+            for (int b = source_queue.size() - SLICE_BEATS; b < source_queue.size(); b++) begin
+                beat = source_queue[b];
+                for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
+                    records.push_back(beat[16 * k +: 16]);
+                end
+            end
+            for (int i = 0; i < 4; i++) begin
+                words[i].delete();
+            end
+            slice_words(records, old_threshold, old_limit, words[0]);
+            slice_words(records, new_threshold, new_limit, words[1]);
+            slice_words(records, old_threshold, new_limit, words[2]);
+            slice_words(records, new_threshold, old_limit, words[3]);
+            if (!same_words(words[0], words[1]) && !same_words(words[2], words[0]) &&
+                !same_words(words[2], words[1]) && !same_words(words[3], words[0]) &&
+                !same_words(words[3], words[1])) begin
+                return;
+            end
+            repeat (SLICE_BEATS) begin
+                void'(source_queue.pop_back());
+            end
+        end
+        fail("bench", $sformatf("no slice tells threshold 0x%04h with pick_limit %0d from 0x%04h with %0d",
+                                old_threshold, old_limit, new_threshold, new_limit));
+    endfunction
+
+    // a ring_clk falling edge in the first fifth of a clk period
+    task automatic ring_align_phase();
+        do begin
+            @(negedge ring_clk);
+        end while ($realtime - edge_time >= period_ns / 5.0);
+        ring_seen = ring_out;
+    endtask
+
+    // One slice and one write of the next pair. The beats start a cycle later
+    // at each step while the update stays on the same ring_clk edge, so the
+    // landing moves one cycle earlier against the search start. Aligning to
+    // one phase of the two clocks keeps the landing cycle exact.
+    task automatic sweep_write(input int step);
+        int unsigned threshold;
+        int          pick_limit;
+        int          delay;
+        logic [31:0] echo;
+
+        threshold  = sweep_thresholds[(step + 1) % 3];
+        pick_limit = sweep_limits[(step + 1) % 3];
+        delay      = SWEEP_DELAY + step;
+
+        while (merge_wait || source_queue.size() > 0) begin
+            @(posedge clk);
+        end
+        source_on = 1'b0;
+        queue_telling_slice(model_threshold, model_pick_limit, threshold, pick_limit);
+        sweep_serials.push_back(slices_opened);
+        sweep_armed      = 1'b1;
+        sweep_threshold  = threshold;
+        sweep_pick_limit = pick_limit;
+
+        ring_align_phase();
+        fork
+            begin
+                wait_cycles(delay);
+                source_on = 1'b1;
+            end
+        join_none
+        ring_wait(SWEEP_RING - 32);
+        ring_shift_word(setup_word(threshold, 1'b0, pick_limit), echo);
+        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
+        ring_rest();
+        model_threshold  = threshold;
+        model_pick_limit = pick_limit;
+    endtask
+
+    // Early steps land after the start and keep the old pair, late ones land
+    // before it and take the new pair. One change of side must be seen.
+    function automatic void check_sweep();
+        string text;
+        int    changes;
+
+        text    = "";
+        changes = 0;
+        foreach (sweep_serials[i]) begin
+            text = {text, setup_side[sweep_serials[i]] ? " new" : " old"};
+            if (i > 0 && setup_side[sweep_serials[i]] != setup_side[sweep_serials[i - 1]]) begin
+                changes++;
+            end
+        end
+        note($sformatf("setup sweep, delays %0d to %0d:%s", SWEEP_DELAY, SWEEP_DELAY + SWEEP_STEPS - 1, text));
+        if (changes > 1) begin
+            fail("4.4", "the slices of the setup sweep change between the old and the new pair more than once");
+        end
+        if (setup_side[sweep_serials[0]] || !setup_side[sweep_serials[SWEEP_STEPS - 1]]) begin
+            fail("bench", "the setup sweep does not reach both sides of the search start");
+        end
+    endfunction
+
+    // ------------------------------------------------------------------
     // Run: register ring
     // ------------------------------------------------------------------
 
@@ -1569,19 +1875,20 @@
         logic [31:0] word;
         logic [31:0] status;
         logic [31:0] echo;
+        longint      landed;
 
         start_up();
         expect_status(0, 1, 0, 0, 0, 0, "defaults after reset");
 
         // capture and shift together: capture wins
         threshold = $urandom_range('h0500, 'h0200);
-        word      = setup_word(threshold, 1'b0);
+        word      = setup_word(threshold, 1'b0, 2);
         ring_align();
         ring_step(1'b1, 1'b1, 1'b0, 1'b1);
         ring_shift_word(word, status);
         check_status(status, 0, 1, 0, 0, 0, 0, 1'b1, "capture with shift");
         ring_step(1'b0, 1'b0, 1'b1, 1'b0);
-        note_threshold(threshold);
+        note_setup(threshold, 2);
 
         // ring_out is ring_data[0], least significant bit first
         ring_shift_word(32'h0, echo);
@@ -1611,7 +1918,7 @@
 
         // update with shift takes the word before the edge: threshold 1, not 0
         wait_first_word(0);
-        word = setup_word(1, 1'b0);
+        word = setup_word(1, 1'b0, 3);
         ring_align();
         ring_shift_word(word, echo);
         if (echo != 32'h0) begin
@@ -1619,29 +1926,31 @@
         end
         ring_step(1'b0, 1'b1, 1'b1, 1'b1);
         ring_rest();
-        note_threshold(1);
+        note_setup(1, 3);
         ring_wait(16);
 
         // update with capture takes the word before the edge, capture loads the status
         wait_first_word(1);
-        word = setup_word('h2000, 1'b0);
+        word = setup_word('h2000, 1'b0, 0);
         ring_align();
         ring_shift_word(word, echo);
         ring_step(1'b1, 1'b0, 1'b1, 1'b0);
         ring_shift_word(32'h0, status);
         ring_rest();
         check_status(status, 1, 1, 0, 0, 0, 0, 1'b1, "capture with update");
-        note_threshold('h2000);
+        note_setup('h2000, 0);
 
-        // two updates while the first transfer is in flight: the last lands
+        // Two updates while the first transfer is in flight: the last lands.
+        // One shift turns 0xFFFE with pick limit 2 into 0x7FFF with limit 1,
+        // which ends the split valley of slice 3 on its only pick.
         wait_first_word(2);
         ring_align();
-        ring_shift_word(32'h0000_FFFE, echo);
+        ring_shift_word(32'h0004_FFFE, echo);
         ring_step(1'b0, 1'b0, 1'b1, 1'b0);
         ring_step(1'b0, 1'b1, 1'b0, 1'b0);
         ring_step(1'b0, 1'b0, 1'b1, 1'b0);
         ring_rest();
-        note_threshold('h7FFF);
+        note_setup('h7FFF, 1);
         note("two updates sent two ring cycles apart");
 
         wait_done(3);
@@ -1651,6 +1960,57 @@
         if (status_slices != 4) begin
             fail("5.2", $sformatf("%0d last_slice words seen for 4 slices", status_slices));
         end
+        expect_limited(3, 1);
+
+        // limit 1 lands in the search of slice 4, which keeps limit 3, and slice 5 takes 1
+        setup_write(DEFAULT_THRESHOLD, 1'b0, 3);
+        ring_wait(16);
+        for (int s = 4; s < 6; s++) begin
+            plan_reset();
+            for (int v = 0; v < VALLEYS; v++) begin
+                plan_kind[v]  = VALLEY_FOUR;
+                plan_count[v] = SLICE_RECORDS / VALLEYS;
+                plan_cut[v]   = $urandom_range(8, 3);
+            end
+            plan_outside = 1'b0;
+            queue_slice();
+        end
+        source_on = 1'b1;
+        wait_first_word(4);
+        setup_write(DEFAULT_THRESHOLD, 1'b0, 1);
+        landed = cycle + longint'(8.0 * RING_PERIOD_NS / period_ns) + 1;
+        note($sformatf("pick limit 1 written %0d cycles after the first word of slice 4",
+                       cycle - first_word_cycle[4]));
+        wait_done(5);
+        source_on = 1'b0;
+        if (done_cycle[4] <= landed) begin
+            fail("bench", $sformatf("slice 4 ended %0d cycles before the latest landing of the limit",
+                                    landed - done_cycle[4]));
+        end
+        if (picks_accepted[4] != 3 * VALLEYS || picks_accepted[5] != VALLEYS) begin
+            fail("bench", $sformatf("slices 4 and 5 take %0d and %0d picks, not %0d and %0d", picks_accepted[4],
+                                    picks_accepted[5], 3 * VALLEYS, VALLEYS));
+        end
+        ring_wait(16);
+        expect_status(1, 1, 0, 0, 0, 0, "after the limit change in mid-search");
+        if (status_slices != 6) begin
+            fail("5.2", $sformatf("%0d last_slice words seen for 6 slices", status_slices));
+        end
+
+        // setup writes swept across the search start, then a slice on the last pair
+        for (int step = 0; step < SWEEP_STEPS; step++) begin
+            sweep_write(step);
+        end
+        wait_done(sweep_serials[SWEEP_STEPS - 1]);
+        check_sweep();
+        queue_mixed_slice();
+        wait_done(sweep_serials[SWEEP_STEPS - 1] + 1);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_status(1, 1, 0, 0, 0, 0, "after the setup sweep");
+        if (status_slices != 7 + SWEEP_STEPS) begin
+            fail("5.2", $sformatf("%0d last_slice words seen for %0d slices", status_slices, 7 + SWEEP_STEPS));
+        end
     endtask
 
     // ------------------------------------------------------------------
@@ -1659,13 +2019,15 @@
 
     task automatic run_backpressure();
         int unsigned threshold;
+        int          pick_limit;
         int          phase;
         int          length;
         longint      start;
 
         start_up();
-        threshold = seed[0] ? 0 : $urandom_range('h0300, 'h0080);
-        setup_write(threshold);
+        threshold  = seed[0] ? 0 : $urandom_range('h0300, 'h0080);
+        pick_limit = seed[0] ? 3 : 2;
+        setup_write(threshold, 1'b0, pick_limit);
         ring_wait(16);
 
         for (int s = 0; s < 5; s++) begin
@@ -1673,7 +2035,7 @@
             queue_random_slice();
         end
         valid_percent = $urandom_range(92, 70);
-        note($sformatf("threshold 0x%04h, in_valid %0d%%", threshold, valid_percent));
+        note($sformatf("threshold 0x%04h, pick_limit %0d, in_valid %0d%%", threshold, pick_limit, valid_percent));
 
         // hold the output until the store ping-pong stops ingest
         sink_mode = SINK_LOW;
@@ -1773,18 +2135,42 @@
         plan_outside   = 1'b0;
         queue_slice();
 
+        // slice 5: valley 15 only at threshold 0 and pick limit 3, so every valley takes three picks of no gain
+        plan_reset();
+        for (int v = 0; v < VALLEYS; v++) begin
+            plan_kind[v] = VALLEY_EMPTY;
+        end
+        queue_slice();
+
+        // slice 6: the splits of slice 3 at pick limit 1, so valley 14 ends on a pick with last_slice
+        plan_reset();
+        plan_kind[3]   = VALLEY_SPLIT;
+        plan_count[3]  = 16384;
+        plan_cut[3]    = 10;
+        plan_kind[8]   = VALLEY_EMPTY;
+        plan_kind[14]  = VALLEY_SPLIT;
+        plan_count[14] = 8192;
+        plan_cut[14]   = 17;
+        queue_slice();
+
         source_on = 1'b1;
         wait_first_word(0);
         setup_write(DEFAULT_THRESHOLD);
         wait_first_word(2);
         setup_write('hFFFF);
-        wait_done(4);
+        wait_first_word(4);
+        setup_write(0, 1'b0, 3);
+        wait_first_word(5);
+        setup_write('hFFFF, 1'b0, 1);
+        wait_done(6);
         source_on = 1'b0;
         ring_wait(16);
         expect_status(1, 1, 0, 0, 0, 0, "after the extreme slices");
         if (gain_field_max != 32768) begin
             fail("bench", $sformatf("largest gain field of the run is %0d, not 32768", gain_field_max));
         end
+        expect_limited(5, VALLEYS);
+        expect_limited(6, 2);
     endtask
 
     // ------------------------------------------------------------------
@@ -1793,6 +2179,7 @@
 
     task automatic run_four_picks();
         int latency;
+        int pick_limit;
 
         start_up();
 
@@ -1832,6 +2219,35 @@
         if (latency > latency_bound(COLUMNS)) begin
             fail("7.2", $sformatf("four-pick latency %0d cycles, bound %0d", latency, latency_bound(COLUMNS)));
         end
+
+        // Pick limits 3, 2, 1 and a written 0 on the same valleys, then limit 2
+        // on a slice whose even valleys have two cuts only. Their regions are
+        // pure after two picks, so a third pick would be rejected.
+        for (int s = 3; s < 8; s++) begin
+            pick_limit = s < 7 ? 6 - s : 2;
+            setup_write(DEFAULT_THRESHOLD, 1'b0, pick_limit);
+            ring_wait(16);
+            plan_reset();
+            for (int v = 0; v < VALLEYS; v++) begin
+                plan_kind[v]  = VALLEY_FOUR;
+                plan_count[v] = SLICE_RECORDS / VALLEYS;
+                plan_cut[v]   = $urandom_range(8, 3);
+                plan_flips[v] = (s == 7 && v % 2 == 0) ? 2 : 4;
+            end
+            plan_outside = 1'b0;
+            queue_slice();
+            source_on = 1'b1;
+            wait_done(s);
+            source_on = 1'b0;
+            note($sformatf("slice %0d: pick_limit %0d, %0d picks accepted, %0d words, latency %0d", s, pick_limit,
+                           picks_accepted[s], picks_scored[s], latency_of[s]));
+            if (picks_accepted[s] != VALLEYS * valley_picks(pick_limit) || picks_scored[s] != picks_accepted[s]) begin
+                fail("bench", $sformatf("slice %0d takes %0d accepted picks in %0d words, not %0d with no terminator",
+                                        s, picks_accepted[s], picks_scored[s], VALLEYS * valley_picks(pick_limit)));
+            end
+        end
+        ring_wait(16);
+        expect_status(1, 1, 0, 0, 0, 0, "after the limited slices");
     endtask
 
     // ------------------------------------------------------------------
@@ -1937,6 +2353,9 @@
         if (test_name == "bist_faults") begin
             watchdog_ns = 4000000.0;
         end
+        if (test_name == "ring") begin
+            watchdog_ns = 2000000.0;
+        end
         ring_phase_ns = 1.0 + real'($urandom_range(3700, 0)) / 100.0;
     endfunction
 
