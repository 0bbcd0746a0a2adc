--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -234,9 +234,18 @@
     real           slice_word_times [$];
     real           rst_fall_time    = -1.0e9;
 
+    bit            align_lost       = 1'b0;
+    real           align_time       = 0.0;
+    real           align_drop_time  = -1.0e9;
+    int            marked_beats     = 0;
+
     always @(negedge rst_n) begin
         rst_assert_cycle = cycle;
         rst_fall_time    = $realtime;
+        if (align_lost) begin
+            align_drop_time = $realtime;
+        end
+        align_lost = 1'b0;
     end
 
     always @(posedge ring_rst_n) begin
@@ -310,6 +319,16 @@
     function automatic void accept_beat(input logic [127:0] beat);
         void'(source_queue.pop_front());
 
+        // A reset that falls between the accepting edge and this sample has
+        // already cleared the flag in the design, so the beat is not counted.
+        if (beat_count > 0 && beat[15] && rst_n) begin
+            marked_beats++;
+            if (!align_lost) begin
+                align_lost = 1'b1;
+                align_time = edge_time;
+            end
+        end
+
         if (beat_count == 0) begin
             if (!beat[15]) begin
                 beats_dropped++;
@@ -1207,6 +1226,24 @@
         end
     endfunction
 
+    // align_lost at the last capture, -1 while the snapshot may still hold
+    // either value
+    function automatic int align_want();
+        real earliest;
+
+        earliest = status_time - STATUS_WINDOW * RING_PERIOD_NS;
+        if (align_lost && align_time < earliest) begin
+            return 1;
+        end
+        if (align_lost && align_time < status_time) begin
+            return -1;
+        end
+        if (align_drop_time >= earliest) begin
+            return -1;
+        end
+        return 0;
+    endfunction
+
     // -1 leaves a field unchecked
     function automatic void check_status(input logic [31:0] status, input int setup_valid, input int running,
                                          input int busy, input int done, input int bist_fail, input int fail_map,
@@ -1221,7 +1258,7 @@
         check_field("bist_done", status[3], done, where);
         check_field("bist_fail", status[4], bist_fail, where);
         check_field("fail_map", status[14:5], fail_map, where);
-        check_field("bit 15", status[15], 0, where);
+        check_field("align_lost", status[15], align_want(), where);
 
         earliest = status_time - STATUS_WINDOW * RING_PERIOD_NS;
         if (slices && rst_fall_time < earliest) begin
@@ -1550,6 +1587,9 @@
         source_on = 1'b0;
         wait_cycles(100);
         expect_limited(5, 5);
+
+        // alignment loss, with its resets
+        align_steps();
     endtask
 
     // ------------------------------------------------------------------
@@ -2342,6 +2382,255 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Run: alignment loss
+    // ------------------------------------------------------------------
+
+    localparam int ALIGN_VALLEY = 13;
+
+    // The records of a marked beat form a split of four cells in a valley
+    // that is empty otherwise. At threshold 1 it gives a pick of its own, so
+    // a marked beat that is not counted changes the words of its slice.
+    function automatic void mark_beat(input int beat_index);
+        int index;
+
+        index = source_queue.size() - SLICE_BEATS + beat_index;
+        for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
+            source_queue[index][16 * k +: 16] = make_record(ALIGN_VALLEY, k < 4 ? 3 : 20, k < 4 ? 0 : 1);
+        end
+        source_queue[index][15] = 1'b1;
+    endfunction
+
+    // -1 marks no beat
+    function automatic void queue_align_slice(input int beat_index);
+        plan_reset();
+        plan_kind[ALIGN_VALLEY] = VALLEY_EMPTY;
+        queue_slice();
+        if (beat_index >= 0) begin
+            mark_beat(beat_index);
+        end
+    endfunction
+
+    function automatic void queue_marked_pair();
+        logic [127:0] beat;
+
+        for (int b = 0; b < 2; b++) begin
+            beat     = {$urandom, $urandom, $urandom, $urandom};
+            beat[15] = 1'b1;
+            source_queue.push_back(beat);
+        end
+    endfunction
+
+    task automatic expect_align(input bit want, input int setup_valid, input int done, input string where);
+        logic [31:0] status;
+
+        read_status(status);
+        note($sformatf("status 0x%08h (%s)", status, where));
+        if (align_want() != int'(want)) begin
+            fail("bench", $sformatf("align_lost is not settled at the capture (%s)", where));
+        end
+        check_status(status, setup_valid, 1, 0, done, 0, 0, 1'b1, where);
+    endtask
+
+    task automatic wait_align_lost();
+        int waited;
+
+        waited = 0;
+        while (!align_lost) begin
+            @(posedge clk);
+            waited++;
+            if (waited > 2000) begin
+                fail("bench", "the marked beat was never accepted");
+                end_run();
+            end
+        end
+    endtask
+
+    task automatic stop_source();
+        source_on = 1'b0;
+        wait_cycles(2);
+        source_queue.delete();
+    endtask
+
+    task automatic align_reset();
+        pulse_clk_reset();
+        wait_ready();
+        ring_wait(16);
+    endtask
+
+    task automatic align_steps();
+        int          serial;
+        int          marked;
+        int          first_read;
+        real         delay;
+        logic [31:0] status;
+
+        align_reset();
+        setup_write(1);
+        ring_wait(16);
+        valid_percent = 85;
+        expect_align(0, 1, 0, "alignment run start");
+
+        // BIST in mid-slice: the marked first beat of the next slice waits
+        // through the drain and the test with in_ready low
+        queue_align_slice(-1);
+        queue_align_slice(-1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_beat(serial, $urandom_range(2600, 1200));
+        bist_hold = 1'b1;
+        setup_write(1, 1'b1);
+        ring_wait(16);
+        read_status(status);
+        check_status(status, 1, -1, 1, 0, 0, 0, 1'b1, "BIST requested in mid-slice");
+        wait_done(serial);
+        wait_bist_end(bist_ends + 1, 20000);
+        wait_done(serial + 1);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(0, 1, 1, "after the BIST drain");
+
+        // beat 1 marked, then the flag beside the BIST fields
+        queue_align_slice(1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_done(serial);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(1, 1, 1, "beat 1 marked");
+
+        // ring_rst_n alone, and the first capture that the ring takes after it
+        ring_reset_assert();
+        ring_capture = 1'b1;
+        #(RESET_NS);
+        ring_rst_n = 1'b1;
+        @(negedge ring_clk);
+        for (int i = 0; i < 3; i++) begin
+            ring_step(1'b1, 1'b0, 1'b0, 1'b0);
+        end
+        ring_shift_word(32'h0, status);
+        ring_rest();
+        note_defaults();
+        note($sformatf("status 0x%08h (first capture after ring_rst_n)", status));
+        if (status[15] !== 1'b1) begin
+            fail("6.3", $sformatf("align_lost is %0d at the first capture after ring_rst_n", status[15]));
+        end
+        check_status(status, -1, -1, 0, 1, 0, 0, 1'b0, "first capture after ring_rst_n");
+        ring_wait(16);
+        expect_align(1, 0, 1, "after ring_rst_n");
+        setup_write(1);
+        ring_wait(16);
+
+        // BIST with the flag set
+        bist_hold = 1'b1;
+        setup_write(1, 1'b1);
+        wait_bist_end(bist_ends + 1, 12000);
+        ring_wait(16);
+        expect_align(1, 1, 1, "after an idle BIST");
+
+        // rst_n clears it, and the word reads 0 while rst_n is low
+        fork
+            pulse_clk_reset();
+            capture_in_reset();
+        join
+        wait_ready();
+        ring_wait(16);
+        expect_align(0, 1, 0, "cleared by rst_n");
+
+        // beat 4095 marked, then the next slice with its first beat
+        queue_align_slice(SLICE_BEATS - 1);
+        queue_align_slice(-1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_done(serial + 1);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(1, 1, 0, "beat 4095 marked, marked beat after it");
+        align_reset();
+
+        // beat 4095 marked, then an unmarked beat that is dropped at count 0
+        queue_align_slice(SLICE_BEATS - 1);
+        queue_junk(1);
+        queue_align_slice(-1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_done(serial + 1);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(1, 1, 0, "beat 4095 marked, unmarked beat after it");
+        align_reset();
+
+        // a random beat inside the slice
+        marked = $urandom_range(SLICE_BEATS - 2, 2);
+        queue_align_slice(marked);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_done(serial);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(1, 1, 0, $sformatf("beat %0d marked", marked));
+
+        // rst_n in mid-slice with the source going on: the tail is dropped
+        align_reset();
+        expect_align(0, 1, 0, "cleared by rst_n");
+        queue_align_slice(-1);
+        queue_align_slice(-1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        marked    = $urandom_range(SLICE_BEATS - 2, 1);
+        wait_beat(serial, marked);
+        pulse_clk_reset();
+        note($sformatf("rst_n pulse at beat %0d of slice %0d", marked, serial));
+        wait_ready();
+        wait_done(serial + 1);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(0, 1, 0, "rst_n in mid-slice with the source going on");
+
+        // Capture 1 to 14 ring_clk cycles after the marked beat, each time on
+        // a fresh flag. The open slice is cut by the next reset.
+        first_read = 0;
+        for (int k = 1; k <= STATUS_WINDOW + 1; k++) begin
+            align_reset();
+            queue_marked_pair();
+            source_on = 1'b1;
+            wait_align_lost();
+            ring_align();
+            repeat (k - 1) @(negedge ring_clk);
+            ring_step(1'b1, 1'b0, 1'b0, 1'b0);
+            ring_shift_word(32'h0, status);
+            ring_rest();
+            stop_source();
+            delay = (status_time - align_time) / RING_PERIOD_NS;
+            if (status[15] && first_read == 0) begin
+                first_read = k;
+                note($sformatf("align_lost first read %0.1f ring_clk cycles after the marked beat", delay));
+            end
+            check_status(status, 1, 1, 0, 0, 0, 0, 1'b1, $sformatf("capture %0.1f ring_clk cycles after the marked beat",
+                                                                 delay));
+        end
+        if (first_read == 0) begin
+            fail("6.3", "align_lost never read 1 after a marked beat at count 1");
+        end
+
+        // an ordinary slice after the resets
+        align_reset();
+        queue_align_slice(-1);
+        serial    = slices_opened;
+        source_on = 1'b1;
+        wait_done(serial);
+        source_on = 1'b0;
+        ring_wait(16);
+        expect_align(0, 1, 0, "end of the alignment run");
+        note($sformatf("%0d marked beats accepted in open slices", marked_beats));
+        valid_percent = 100;
+    endtask
+
+    task automatic run_align();
+        start_up();
+        align_steps();
+    endtask
+
+    // ------------------------------------------------------------------
     // Run selection
     // ------------------------------------------------------------------
 
@@ -2353,9 +2642,12 @@
         if (test_name == "bist_faults") begin
             watchdog_ns = 4000000.0;
         end
-        if (test_name == "ring") begin
+        if (test_name == "ring" || test_name == "align") begin
             watchdog_ns = 2000000.0;
         end
+        if (test_name == "reset_clk") begin
+            watchdog_ns = 3000000.0;
+        end
         ring_phase_ns = 1.0 + real'($urandom_range(3700, 0)) / 100.0;
     endfunction
 
@@ -2375,6 +2667,7 @@
             "extremes":     run_extremes();
             "four_picks":   run_four_picks();
             "bist_faults":  run_bist_faults();
+            "align":        run_align();
             default:        fail("bench", $sformatf("unknown test %s", test_name));
         endcase
     endtask
