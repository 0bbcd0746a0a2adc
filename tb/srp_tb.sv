// ------------------------------------------------------------------
// srp_tb.sv
// Self-checking top-level testbench of the engine
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module srp_tb;

    import srp_model_pkg::*;
    import srp_tb_macro_pkg::*;

    // ------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------

    localparam real RESET_NS       = 160.0;
    localparam real RING_PERIOD_NS = 40.0;
    localparam int  STORE_SLACK    = 4;
    localparam int  ERROR_LIMIT    = 40;
    localparam int  STATUS_WINDOW  = 13;

    string test_name     = "workload";
    int    seed          = 1;
    real   period_ns     = 8.333;
    real   ring_phase_ns = 13.7;
    real   watchdog_ns   = 1000000.0;

    // ------------------------------------------------------------------
    // Ports and design
    // ------------------------------------------------------------------

    logic         clk          = 1'b0;
    logic         rst_n        = 1'b1;
    logic [127:0] in_data      = '0;
    logic         in_valid     = 1'b0;
    wire          in_ready;
    wire  [31:0]  out_data;
    wire          out_valid;
    logic         out_ready    = 1'b0;
    logic         ring_clk     = 1'b0;
    logic         ring_rst_n   = 1'b1;
    logic         ring_in      = 1'b0;
    wire          ring_out;
    logic         ring_shift   = 1'b0;
    logic         ring_capture = 1'b0;
    logic         ring_update  = 1'b0;
    logic         test_mode    = 1'b0;
    logic         scan_en      = 1'b0;
    logic [7:0]   scan_in      = '0;
    wire  [7:0]   scan_out;

    srp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_data      (in_data),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (ring_in),
        .ring_out     (ring_out),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    int error_count   = 0;
    int words_checked = 0;
    int slices_passed = 0;
    int beats_dropped = 0;

    function automatic void fail(input string section, input string message);
        error_count++;
        if (error_count <= ERROR_LIMIT) begin
            $display("[%0.3f ns] ERROR interface %s: %s", $realtime, section, message);
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function automatic void end_run();
        if (srp_tb_macro_pkg::pin_errors > 0) begin
            fail("macro", $sformatf("%0d accesses next to a BIST_EN change", srp_tb_macro_pkg::pin_errors));
            srp_tb_macro_pkg::pin_errors = 0;
        end
        $display("run %s seed %0d: %0d slices checked, %0d words checked, %0d beats dropped, %0d slices cut by %0d resets, %0d errors",
                 test_name, seed, slices_passed, words_checked, beats_dropped, slices_cut, resets_seen, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // ------------------------------------------------------------------
    // Clocks and edge bookkeeping
    // ------------------------------------------------------------------

    longint cycle      = 0;
    real    edge_time  = 0.0;
    bit     edge_rst_n = 1'b1;

    always @(posedge clk) begin
        cycle      <= cycle + 1;
        edge_time  <= $realtime;
        edge_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------

    typedef enum int {
        SINK_HIGH,
        SINK_LOW,
        SINK_RANDOM
    } sink_mode_t;

    logic [127:0] source_queue [$];
    bit           source_on     = 1'b0;
    int           valid_percent = 100;
    sink_mode_t   sink_mode     = SINK_HIGH;
    int           ready_percent = 50;

    // ------------------------------------------------------------------
    // Engine bookkeeping
    // ------------------------------------------------------------------

    class slice_check;
        int          serial;
        word_queue_t words;
        int          sent;
        longint      last_beat;
        bit          stalled;
        bit          previous_done;
        int unsigned threshold;
        int          pick_limit;
        int          valley;
        int          taken;
        bit          order_failed;
        bit          swept;
        bit          either;
        bit          took_other;
        word_queue_t other_words;
        int unsigned other_threshold;
        int          other_pick_limit;
    endclass

    typedef enum int {
        READY_RESET,
        READY_STARTUP,
        READY_RUN
    } ready_state_t;

    bit            armed          = 1'b0;
    bit            seen_in_ready  = 1'b0;
    bit            seen_out_valid = 1'b0;
    logic [31:0]   seen_out_data  = '0;

    int            beat_count     = 0;
    int            open_serial    = -1;
    record_queue_t open_records;
    slice_check    expected [$];
    int            closed_serials [$];

    int            slices_opened  = 0;
    int            slices_closed  = 0;
    int            slices_done    = 0;
    int            slices_cut     = 0;
    int            resets_seen    = 0;

    longint        first_beat_cycle [int];
    longint        last_beat_cycle  [int];
    longint        first_word_cycle [int];
    longint        done_cycle       [int];
    longint        merge_end_cycle  [int];
    real           first_beat_time  [int];
    real           last_beat_time   [int];
    real           done_time        [int];
    real           merge_end_time   [int];
    int            words_sent       [int];

    int            picks_accepted   [int];
    int            picks_scored     [int];
    int            limited_valleys  [int];
    int            latency_of       [int];

    int unsigned   model_threshold  = DEFAULT_THRESHOLD;
    int            model_pick_limit = 0;
    bit            sweep_armed      = 1'b0;
    int unsigned   sweep_threshold  = 0;
    int            sweep_pick_limit = 0;
    bit            setup_side       [int];
    int            max_latency      = 0;
    int            gain_field_max   = 0;

    ready_state_t  ready_state      = READY_RESET;
    longint        release_cycle    = 0;
    longint        rst_assert_cycle = 0;
    longint        ring_release     = 0;
    longint        ready_cycle      = 0;
    bit            startup_late     = 1'b0;

    bit            merge_wait       = 1'b0;
    int            merge_low        = 0;
    bit            merge_exact      = 1'b0;
    int            merge_blocker    = -1;
    longint        merge_deadline   = -1;
    bit            merge_reported   = 1'b0;
    int            hold_max         = 0;
    bit            idle_reported    = 1'b0;

    bit            bist_hold        = 1'b0;
    bit            bist_fell        = 1'b0;
    longint        bist_end_cycle   = 0;
    int            bist_ends        = 0;

    int            status_slices    = 0;
    real           slice_word_times [$];
    real           rst_fall_time    = -1.0e9;

    always @(negedge rst_n) begin
        rst_assert_cycle = cycle;
        rst_fall_time    = $realtime;
    end

    always @(posedge ring_rst_n) begin
        ring_release = cycle + 1;
    end

    // ------------------------------------------------------------------
    // Beats in
    // ------------------------------------------------------------------

    function automatic void close_slice();
        slice_check check;

        check               = new;
        check.serial        = open_serial;
        check.sent          = 0;
        check.last_beat     = cycle;
        check.stalled       = 1'b0;
        check.previous_done = (expected.size() == 0);
        check.threshold     = model_threshold;
        check.pick_limit    = model_pick_limit;
        slice_words(open_records, model_threshold, model_pick_limit, check.words);
        check.swept = sweep_armed;
        check.either = sweep_armed;
        if (sweep_armed) begin
            check.other_threshold  = sweep_threshold;
            check.other_pick_limit = sweep_pick_limit;
            slice_words(open_records, sweep_threshold, sweep_pick_limit, check.other_words);
            sweep_armed = 1'b0;
        end
        expected.push_back(check);

        // every word is an accepted pick or the terminator of a rejected one
        picks_scored[open_serial]    = check.words.size();
        picks_accepted[open_serial]  = 0;
        limited_valleys[open_serial] = 0;
        foreach (check.words[i]) begin
            if (check.words[i][10:6] != 0) begin
                picks_accepted[open_serial]++;
                if (check.words[i][11]) begin
                    limited_valleys[open_serial]++;
                end
            end
        end

        last_beat_cycle[open_serial] = cycle;
        last_beat_time[open_serial]  = edge_time;
        words_sent[open_serial]      = 0;
        slices_closed++;
        beat_count = 0;
        open_records.delete();

        // the store of the slice before last must be free for this merge
        closed_serials.push_back(open_serial);
        merge_wait     = 1'b1;
        merge_low      = 0;
        merge_reported = 1'b0;
        merge_exact    = 1'b1;
        merge_blocker  = -1;
        merge_deadline = -1;
        if (closed_serials.size() >= 3) begin
            merge_blocker = closed_serials[closed_serials.size() - 3];
            if (done_cycle.exists(merge_blocker)) begin
                merge_blocker = -1;
            end else begin
                merge_exact = 1'b0;
            end
        end
    endfunction

    function automatic void accept_beat(input logic [127:0] beat);
        void'(source_queue.pop_front());

        if (beat_count == 0) begin
            if (!beat[15]) begin
                beats_dropped++;
                return;
            end
            open_serial = slices_opened;
            slices_opened++;
            first_beat_cycle[open_serial] = cycle;
            first_beat_time[open_serial]  = edge_time;
            open_records.delete();
        end

        for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
            open_records.push_back(beat[16 * k +: 16]);
        end
        beat_count++;
        if (beat_count == SLICE_BEATS) begin
            close_slice();
        end
    endfunction

    // ------------------------------------------------------------------
    // Words out
    // ------------------------------------------------------------------

    function automatic void compare_word(input slice_check check, input logic [31:0] word);
        logic [31:0] want;
        string       section;

        want = check.words[check.sent];
        if (word === want) begin
            return;
        end

        if (word[15:13] != 3'd0) begin
            section = "5.1";
        end else if (word[10:0] == want[10:0] && word[31:16] == want[31:16]) begin
            section = "5.2";
        end else if (word[11] != want[11] || word[12] != want[12]) begin
            section = "5.2";
        end else begin
            section = "4.4";
        end
        fail(section, $sformatf("slice %0d word %0d (threshold 0x%04h, pick_limit %0d): got %s, expected %s",
                                check.serial, check.sent, check.threshold, check.pick_limit, word_text(word),
                                word_text(want)));
    endfunction

    // Word order of section 5.2 for the slice's own pick limit, apart from
    // the model. Only the first break of a slice is reported, since the
    // valley count is lost after it.
    function automatic void check_order(input slice_check check, input logic [31:0] word);
        int    picks;
        bit    pick;
        string kind;
        string problem;

        picks   = valley_picks(check.pick_limit);
        pick    = (word[10:6] != 0);
        kind    = "terminator";
        if (pick) begin
            kind = "pick";
        end
        problem = "";
        if (word[3:0] != check.valley) begin
            problem = $sformatf("valley %0d while valley %0d is open", word[3:0], check.valley);
        end else if (word[5:4] != check.taken) begin
            problem = $sformatf("pick field %0d after %0d accepted picks", word[5:4], check.taken);
        end else if (check.taken >= picks) begin
            problem = $sformatf("%s after %0d accepted picks", kind, check.taken);
        end else if (word[11] != (!pick || check.taken + 1 == picks)) begin
            problem = $sformatf("last_valley %0d on the %s after %0d accepted picks", word[11], kind, check.taken);
        end else if (word[12] != (word[11] && check.valley == VALLEYS - 1)) begin
            problem = $sformatf("last_slice %0d in valley %0d", word[12], check.valley);
        end

        if (problem != "" && !check.order_failed) begin
            check.order_failed = 1'b1;
            fail("5.2", $sformatf("slice %0d valley %0d, pick_limit %0d: %s", check.serial, check.valley,
                                  check.pick_limit, problem));
        end

        if (word[11]) begin
            check.valley++;
            check.taken = 0;
        end else begin
            check.taken++;
        end
    endfunction

    // A slice whose search start meets a setup write may take the old or the
    // new pair, and keeps the one that still fits at the first word that
    // tells them apart.
    function automatic bit follow_setup(input slice_check check, input logic [31:0] word);
        bit first_fits;
        bit other_fits;

        first_fits = (check.sent < check.words.size()) && (word === check.words[check.sent]);
        other_fits = (check.sent < check.other_words.size()) && (word === check.other_words[check.sent]);
        if (first_fits && other_fits) begin
            return 1'b1;
        end

        check.either = 1'b0;
        if (other_fits) begin
            check.words      = check.other_words;
            check.threshold  = check.other_threshold;
            check.pick_limit = check.other_pick_limit;
            check.took_other = 1'b1;
            return 1'b1;
        end
        if (!first_fits) begin
            fail("4.4", $sformatf("slice %0d word %0d fits neither threshold 0x%04h with pick_limit %0d nor threshold 0x%04h with pick_limit %0d: got %s",
                                  check.serial, check.sent, check.threshold, check.pick_limit, check.other_threshold,
                                  check.other_pick_limit, word_text(word)));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void accept_word(input logic [31:0] word);
        slice_check check;
        int         latency;

        if (word[12]) begin
            status_slices++;
            slice_word_times.push_back(edge_time);
        end

        if (expected.size() == 0) begin
            fail("5.2", $sformatf("word with no slice pending: %s", word_text(word)));
            return;
        end

        check = expected[0];
        if (check.sent == 0) begin
            first_word_cycle[check.serial] = cycle;
        end
        if (!check.either || follow_setup(check, word)) begin
            compare_word(check, word);
        end
        check_order(check, word);
        if (check.words[check.sent][31:16] > gain_field_max) begin
            gain_field_max = check.words[check.sent][31:16];
        end
        check.sent++;
        words_sent[check.serial] = check.sent;
        words_checked++;

        if (check.sent < check.words.size()) begin
            return;
        end

        // slice complete
        done_cycle[check.serial] = cycle;
        done_time[check.serial]  = edge_time;
        slices_done++;
        slices_passed++;
        void'(expected.pop_front());
        if (check.swept) begin
            setup_side[check.serial] = check.took_other;
        end

        if (!check.stalled && check.previous_done) begin
            latency = int'(cycle - check.last_beat);
            latency_of[check.serial] = latency;
            if (latency > max_latency) begin
                max_latency = latency;
            end
            if (latency > latency_bound(COLUMNS)) begin
                fail("7.2", $sformatf("slice %0d: last word %0d cycles after the last beat, bound %0d",
                                      check.serial, latency, latency_bound(COLUMNS)));
            end
        end

        if (merge_wait && merge_blocker == check.serial) begin
            merge_deadline = cycle + MERGE_CYCLES + STORE_SLACK;
        end
    endfunction

    // ------------------------------------------------------------------
    // Reset of the bookkeeping
    // ------------------------------------------------------------------

    function automatic void engine_reset();
        if (ready_state == READY_RESET) begin
            return;
        end
        if (beat_count > 0) begin
            slices_cut++;
        end
        resets_seen++;
        beat_count    = 0;
        open_records.delete();
        expected.delete();
        closed_serials.delete();
        merge_wait    = 1'b0;
        bist_hold     = 1'b0;
        bist_fell     = 1'b0;
        status_slices = 0;
        slice_word_times.delete();
        ready_state   = READY_RESET;
        startup_late  = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // in_ready rules
    // ------------------------------------------------------------------

    function automatic void finish_bist();
        bist_hold      = 1'b0;
        bist_fell      = 1'b0;
        bist_end_cycle = cycle;
        bist_ends++;
        closed_serials.delete();
    endfunction

    function automatic void check_ready(input bit ready);
        longint base;
        longint waited;

        if (ready_state == READY_RESET) begin
            ready_state   = READY_STARTUP;
            release_cycle = cycle;
        end

        if (ready_state == READY_STARTUP) begin
            if (!ring_rst_n) begin
                if (ready) begin
                    fail("9.3", "in_ready rose after rst_n while ring_rst_n was still low");
                end
                return;
            end
            base = release_cycle;
            if (ring_release > rst_assert_cycle && ring_release > base) begin
                base = ring_release;
            end
            waited = cycle - base + 1;
            if (ready) begin
                if (cycle - release_cycle + 1 < MERGE_CYCLES) begin
                    fail("9.2", $sformatf("in_ready rose %0d cycles after rst_n release, before a clear pass of %0d words",
                                          cycle - release_cycle + 1, MERGE_CYCLES));
                end
                ready_state   = READY_RUN;
                ready_cycle   = cycle;
                idle_reported = 1'b0;
            end else if (waited > READY_CYCLES && !startup_late) begin
                startup_late = 1'b1;
                fail("9.3", $sformatf("in_ready still low %0d cycles after reset release", waited));
            end
            return;
        end

        if (beat_count > 0) begin
            if (!ready) begin
                fail("7.1", $sformatf("in_ready low at beat %0d of open slice %0d", beat_count, open_serial));
            end
            return;
        end

        if (merge_wait) begin
            if (!ready) begin
                merge_low++;
                if (!bist_hold && !merge_reported) begin
                    if (merge_exact && merge_low > MERGE_CYCLES) begin
                        merge_reported = 1'b1;
                        fail("7.1", $sformatf("in_ready low more than %0d cycles after the last beat of slice %0d with its store free",
                                              MERGE_CYCLES, closed_serials[closed_serials.size() - 1]));
                    end
                    if (!merge_exact && merge_deadline >= 0 && cycle > merge_deadline) begin
                        merge_reported = 1'b1;
                        fail("7.3", $sformatf("in_ready still low %0d cycles after the store of slice %0d was released",
                                              cycle - merge_deadline + MERGE_CYCLES + STORE_SLACK, merge_blocker));
                    end
                end
                return;
            end

            if (merge_low < MERGE_CYCLES) begin
                fail("7.1", $sformatf("in_ready rose %0d cycles after the last beat of slice %0d, merge takes %0d",
                                      merge_low, closed_serials[closed_serials.size() - 1], MERGE_CYCLES));
            end
            if (!merge_exact && merge_low - MERGE_CYCLES > hold_max) begin
                hold_max = merge_low - MERGE_CYCLES;
            end
            merge_end_cycle[closed_serials[closed_serials.size() - 1]] = cycle;
            merge_end_time[closed_serials[closed_serials.size() - 1]]  = edge_time;
            merge_wait = 1'b0;
            if (bist_hold) begin
                if (expected.size() != 0) begin
                    fail("8", "in_ready rose during a BIST request before every result word was accepted");
                end
                finish_bist();
            end
            return;
        end

        if (!ready) begin
            if (bist_hold) begin
                bist_fell = 1'b1;
            end else if (!idle_reported) begin
                idle_reported = 1'b1;
                fail("7.1", "in_ready low with no slice open and no merge running");
            end
        end else begin
            idle_reported = 1'b0;
            if (bist_hold && bist_fell) begin
                finish_bist();
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Port monitor and drivers
    // ------------------------------------------------------------------

    // Inputs change and outputs are sampled on the falling edge of clk, so
    // gated clocks inside the design never race the bench.
    always @(negedge clk) begin
        bit in_fire;
        bit out_fire;

        if (!armed) begin
            if (!edge_rst_n) begin
                armed = 1'b1;
            end
        end else begin
            in_fire  = in_valid && seen_in_ready && edge_rst_n;
            out_fire = seen_out_valid && out_ready && edge_rst_n;

            if (in_fire) begin
                accept_beat(in_data);
            end
            if (out_fire) begin
                accept_word(seen_out_data);
            end

            if (!out_ready) begin
                foreach (expected[i]) begin
                    expected[i].stalled = 1'b1;
                end
            end

            if (!edge_rst_n || !rst_n) begin
                engine_reset();
                if (in_ready) begin
                    fail("9.3", "in_ready high while rst_n is low");
                end
                if (out_valid) begin
                    fail("9.3", "out_valid high while rst_n is low");
                end
            end else begin
                check_ready(in_ready);
                if (seen_out_valid && !out_ready && out_valid && out_data !== seen_out_data) begin
                    fail("2", $sformatf("out_data changed from 0x%08h to 0x%08h while out_ready was low",
                                        seen_out_data, out_data));
                end
            end
        end

        seen_in_ready  = in_ready;
        seen_out_valid = out_valid;
        seen_out_data  = out_data;

        // macro pins
        srp_tb_macro_pkg::sample_reset = !rst_n;
        srp_tb_macro_pkg::sample++;

        // next beat
        if (armed && source_on && source_queue.size() > 0 && $urandom_range(99, 0) < valid_percent) begin
            in_valid = 1'b1;
            in_data  = source_queue[0];
        end else begin
            in_valid = 1'b0;
            in_data  = {$urandom, $urandom, $urandom, $urandom};
        end

        // next out_ready
        if (!armed) begin
            out_ready = 1'b0;
        end else begin
            case (sink_mode)
                SINK_HIGH: out_ready = 1'b1;
                SINK_LOW:  out_ready = 1'b0;
                default:   out_ready = ($urandom_range(99, 0) < ready_percent);
            endcase
        end

        if (error_count > ERROR_LIMIT) begin
            end_run();
        end
    end

    always @(negedge ring_clk) begin
        if (!ring_rst_n && ring_out) begin
            fail("9.3", "ring_out high while ring_rst_n is low");
        end
    end

    // ------------------------------------------------------------------
    // Slice generation
    // ------------------------------------------------------------------

    typedef enum int {
        VALLEY_RANDOM,
        VALLEY_EMPTY,
        VALLEY_SPLIT,
        VALLEY_TIE,
        VALLEY_BIN0,
        VALLEY_SINGLE,
        VALLEY_FOUR
    } valley_kind_t;

    valley_kind_t plan_kind  [VALLEYS];
    int           plan_count [VALLEYS];
    int           plan_cut   [VALLEYS];
    int           plan_flips [VALLEYS];
    bit           plan_outside = 1'b1;

    function automatic void plan_reset();
        for (int v = 0; v < VALLEYS; v++) begin
            plan_kind[v]  = VALLEY_RANDOM;
            plan_count[v] = 0;
            plan_cut[v]   = 16;
            plan_flips[v] = 4;
        end
        plan_outside = 1'b1;
    endfunction

    function automatic logic [15:0] make_record(input int valley, input int bin, input int class_bit);
        logic [15:0] record;

        // reserved bits and the first bit of records 1 to 7 carry noise
        record      = 16'($urandom);
        record[3:0] = 4'(valley);
        record[8:4] = 5'(bin);
        record[9]   = 1'(class_bit);
        return record;
    endfunction

    function automatic void queue_slice();
        record_queue_t records;
        int            random_valleys [$];
        int            cuts    [VALLEYS][4];
        int            cut_count [VALLEYS];
        int            noise   [VALLEYS];
        int            centre  [VALLEYS];
        int            spread  [VALLEYS];
        int            remaining;
        int            valley;
        int            bin;
        int            class_bit;
        int            parity;
        int            pick;
        logic [15:0]   swap;
        logic [127:0]  beat;

        // fixed valleys
        remaining = SLICE_RECORDS;
        for (int v = 0; v < VALLEYS; v++) begin
            case (plan_kind[v])
                VALLEY_SPLIT: begin
                    for (int n = 0; n < plan_count[v]; n++) begin
                        class_bit = n % 2;
                        bin = class_bit ? $urandom_range(31, plan_cut[v]) : $urandom_range(plan_cut[v] - 1, 0);
                        records.push_back(make_record(v, bin, class_bit));
                    end
                    remaining -= plan_count[v];
                end
                VALLEY_TIE: begin
                    for (int n = 0; n < plan_count[v]; n++) begin
                        class_bit = n % 2;
                        records.push_back(make_record(v, class_bit ? 8 : 4, class_bit));
                    end
                    remaining -= plan_count[v];
                end
                VALLEY_BIN0: begin
                    for (int n = 0; n < plan_count[v]; n++) begin
                        if (n < 300) begin
                            records.push_back(make_record(v, 0, 0));
                        end else begin
                            records.push_back(make_record(v, $urandom_range(31, 1), 1));
                        end
                    end
                    remaining -= plan_count[v];
                end
                VALLEY_SINGLE: begin
                    for (int n = 0; n < plan_count[v]; n++) begin
                        records.push_back(make_record(v, plan_cut[v], $urandom_range(1, 0)));
                    end
                    remaining -= plan_count[v];
                end
                VALLEY_FOUR: begin
                    // class flips at plan_flips bins six apart, from plan_cut
                    for (int n = 0; n < plan_count[v]; n++) begin
                        bin    = $urandom_range(31, 0);
                        parity = 0;
                        for (int c = 0; c < plan_flips[v]; c++) begin
                            if (bin >= plan_cut[v] + 6 * c) begin
                                parity ^= 1;
                            end
                        end
                        records.push_back(make_record(v, bin, parity));
                    end
                    remaining -= plan_count[v];
                end
                VALLEY_RANDOM: begin
                    random_valleys.push_back(v);
                end
                default: begin
                end
            endcase
        end

        // random valleys: class flips at a few cut bins, with noise
        foreach (random_valleys[i]) begin
            valley            = random_valleys[i];
            cut_count[valley] = $urandom_range(4, 0);
            for (int c = 0; c < 4; c++) begin
                cuts[valley][c] = $urandom_range(31, 1);
            end
            noise[valley]  = $urandom_range(30, 0);
            centre[valley] = $urandom_range(27, 4);
            spread[valley] = $urandom_range(1, 0);
        end
        if (plan_outside) begin
            random_valleys.push_back(15);
        end
        if (random_valleys.size() == 0 && remaining > 0) begin
            random_valleys.push_back(15);
        end

        for (int n = 0; n < remaining; n++) begin
            valley = random_valleys[$urandom_range(random_valleys.size() - 1, 0)];
            if (valley == 15) begin
                records.push_back(make_record(15, $urandom_range(31, 0), $urandom_range(1, 0)));
                continue;
            end
            if (spread[valley] == 1) begin
                bin = $urandom_range(31, 0);
            end else begin
                bin = centre[valley] + $urandom_range(4, 0) + $urandom_range(4, 0) - 4;
            end
            parity = 0;
            for (int c = 0; c < cut_count[valley]; c++) begin
                if (bin >= cuts[valley][c]) begin
                    parity ^= 1;
                end
            end
            class_bit = parity ^ int'($urandom_range(99, 0) < noise[valley]);
            records.push_back(make_record(valley, bin, class_bit));
        end

        // spread records over lanes and beats
        for (int n = records.size() - 1; n > 0; n--) begin
            pick          = $urandom_range(n, 0);
            swap          = records[n];
            records[n]    = records[pick];
            records[pick] = swap;
        end

        for (int b = 0; b < SLICE_BEATS; b++) begin
            for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
                beat[16 * k +: 16] = records[RECORDS_PER_BEAT * b + k];
            end
            beat[15] = (b == 0);
            source_queue.push_back(beat);
        end
    endfunction

    function automatic void queue_random_slice();
        plan_reset();
        queue_slice();
    endfunction

    // every third valley takes four picks at thresholds up to 0x0800, the rest are random
    function automatic void queue_mixed_slice();
        plan_reset();
        for (int v = 0; v < VALLEYS; v += 3) begin
            plan_kind[v]  = VALLEY_FOUR;
            plan_count[v] = 2000;
            plan_cut[v]   = $urandom_range(8, 3);
        end
        queue_slice();
    endfunction

    function automatic void expect_limited(input int serial, input int valleys);
        note($sformatf("slice %0d: %0d valleys end on the pick limit", serial, limited_valleys[serial]));
        if (limited_valleys[serial] < valleys) begin
            fail("bench", $sformatf("slice %0d has %0d valleys that end on the pick limit, the case needs %0d",
                                    serial, limited_valleys[serial], valleys));
        end
    endfunction

    function automatic void queue_junk(input int beats);
        logic [127:0] beat;

        for (int b = 0; b < beats; b++) begin
            beat     = {$urandom, $urandom, $urandom, $urandom};
            beat[15] = 1'b0;
            source_queue.push_back(beat);
        end
    endfunction

    // ------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    function automatic int expected_words(input int serial);
        foreach (expected[i]) begin
            if (expected[i].serial == serial) begin
                return expected[i].words.size();
            end
        end
        return 1;
    endfunction

    task automatic wait_ready();
        int waited;

        waited = 0;
        while (ready_state != READY_RUN) begin
            @(posedge clk);
            waited++;
            if (waited > 20000) begin
                fail("9.3", "in_ready never rose after reset");
                end_run();
            end
        end
    endtask

    task automatic wait_done(input int serial);
        int waited;

        waited = 0;
        while (!done_cycle.exists(serial)) begin
            @(posedge clk);
            waited++;
            if (waited > 60000) begin
                fail("5.2", $sformatf("words of slice %0d never completed", serial));
                end_run();
            end
        end
    endtask

    task automatic wait_first_word(input int serial);
        int waited;

        waited = 0;
        while (!first_word_cycle.exists(serial)) begin
            @(posedge clk);
            waited++;
            if (waited > 60000) begin
                fail("5.2", $sformatf("no word of slice %0d came out", serial));
                end_run();
            end
        end
    endtask

    task automatic wait_words(input int serial, input int words);
        int waited;

        waited = 0;
        while (!(words_sent.exists(serial) && words_sent[serial] >= words)) begin
            @(posedge clk);
            waited++;
            if (waited > 60000) begin
                fail("5.2", $sformatf("slice %0d never reached %0d words", serial, words));
                end_run();
            end
        end
    endtask

    task automatic wait_beat(input int serial, input int beat);
        int waited;

        waited = 0;
        while (!(last_beat_cycle.exists(serial) || (open_serial == serial && beat_count >= beat))) begin
            @(posedge clk);
            waited++;
            if (waited > 60000) begin
                fail("7.1", $sformatf("slice %0d never reached beat %0d", serial, beat));
                end_run();
            end
        end
    endtask

    task automatic wait_bist_end(input int ends, input int limit);
        int waited;

        waited = 0;
        while (bist_ends < ends) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail("8", $sformatf("in_ready did not rise again within %0d cycles of the BIST request", limit));
                end_run();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Place both reset edges inside the low phase of clk, away from its edges,
    // so the bench knows which rising edge first sees each of them.
    function automatic real clk_reset_offset(input real length_ns);
        real half;
        real offset;
        real release_phase;

        half = period_ns / 2.0;
        for (int tries = 0; tries < 200; tries++) begin
            offset        = half * (0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0);
            release_phase = offset + length_ns;
            while (release_phase >= period_ns) begin
                release_phase -= period_ns;
            end
            if (release_phase > 0.1 * half && release_phase < 0.9 * half) begin
                return offset;
            end
        end
        return 0.25 * half;
    endfunction

    task automatic clk_reset_assert(input real length_ns);
        real offset;

        offset = clk_reset_offset(length_ns);
        @(negedge clk);
        #(offset);
        rst_n = 1'b0;
    endtask

    task automatic pulse_clk_reset();
        clk_reset_assert(RESET_NS);
        #(RESET_NS);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_assert();
        @(negedge ring_clk);
        #(2.0 + real'($urandom_range(1600, 0)) / 100.0);
        ring_rst_n = 1'b0;
    endtask

    // Both resets are pulsed twice. A reset synchronizer that powers up at
    // zero gives no falling edge on the first pulse, and flops behind a gated
    // clock that does not run in reset would then keep their power-up value.
    task automatic start_up();
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(2.0 * RESET_NS);
        @(negedge ring_clk);
        #5.0;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        #5.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(2.0 * RESET_NS);
        @(negedge ring_clk);
        #5.0;
        ring_rst_n = 1'b1;
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
        wait_ready();
        note($sformatf("ready %0d cycles after reset release", ready_cycle - release_cycle + 1));
        ring_wait(STATUS_WINDOW + 3);
        srp_tb_macro_pkg::pins_watched = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    logic ring_seen   = 1'b0;
    real  status_time = 0.0;

    task automatic ring_rest();
        ring_capture = 1'b0;
        ring_shift   = 1'b0;
        ring_update  = 1'b0;
        ring_in      = 1'b0;
    endtask

    task automatic ring_align();
        @(negedge ring_clk);
        ring_seen = ring_out;
    endtask

    // drive on a falling edge, take ring_out on the next one
    task automatic ring_step(input bit capture, input bit shift, input bit update, input bit data);
        ring_capture = capture;
        ring_shift   = shift;
        ring_update  = update;
        ring_in      = data;
        if (capture) begin
            status_time = $realtime + RING_PERIOD_NS / 2.0;
        end
        @(negedge ring_clk);
        ring_seen = ring_out;
    endtask

    task automatic ring_wait(input int cycles);
        ring_rest();
        repeat (cycles) @(negedge ring_clk);
        ring_seen = ring_out;
    endtask

    task automatic ring_shift_word(input logic [31:0] word_in, output logic [31:0] word_out);
        for (int i = 0; i < 32; i++) begin
            word_out[i] = ring_seen;
            ring_step(1'b0, 1'b1, 1'b0, word_in[i]);
        end
    endtask

    task automatic ring_exchange(input logic [31:0] word_in, input bit update, output logic [31:0] status);
        ring_align();
        ring_step(1'b1, 1'b0, 1'b0, 1'b0);
        ring_shift_word(word_in, status);
        if (update) begin
            ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        end
        ring_rest();
    endtask

    function automatic logic [31:0] setup_word(input int unsigned threshold, input bit bist_run,
                                               input int pick_limit = 0);
        logic [31:0] word;

        word        = $urandom;
        word[15:0]  = 16'(threshold);
        word[16]    = bist_run;
        word[18:17] = 2'(pick_limit);
        return word;
    endfunction

    // The bench takes the setup of a slice at its last beat, so a change
    // must never fall between a last beat and the first word of that slice.
    // The sweep of the ring run is the one exception, and arms both pairs.
    function automatic void note_setup(input int unsigned threshold, input int pick_limit);
        if (threshold == model_threshold && pick_limit == model_pick_limit) begin
            return;
        end
        foreach (expected[i]) begin
            if (expected[i].sent == 0) begin
                fail("bench", $sformatf("setup change while the search start of slice %0d is unknown",
                                        expected[i].serial));
            end
        end
        model_threshold  = threshold;
        model_pick_limit = pick_limit;
    endfunction

    // a transfer with the valid bit clear
    function automatic void note_defaults();
        note_setup(DEFAULT_THRESHOLD, 0);
    endfunction

    task automatic setup_write(input int unsigned threshold, input bit bist_run = 1'b0, input int pick_limit = 0);
        logic [31:0] status;

        ring_exchange(setup_word(threshold, bist_run, pick_limit), 1'b1, status);
        note_setup(threshold, pick_limit);
    endtask

    task automatic read_status(output logic [31:0] status);
        ring_exchange(32'h0, 1'b0, status);
    endtask

    function automatic int slices_at(input real moment);
        int count;

        count = 0;
        foreach (slice_word_times[i]) begin
            if (slice_word_times[i] <= moment) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic void check_field(input string name, input int got, input int want, input string where);
        if (want >= 0 && got != want) begin
            fail("6.3", $sformatf("status %s is %0d, expected %0d (%s)", name, got, want, where));
        end
    endfunction

    // -1 leaves a field unchecked
    function automatic void check_status(input logic [31:0] status, input int setup_valid, input int running,
                                         input int busy, input int done, input int bist_fail, input int fail_map,
                                         input bit slices, input string where);
        real earliest;
        int  low;
        int  high;

        check_field("setup_valid", status[0], setup_valid, where);
        check_field("running", status[1], running, where);
        check_field("bist_busy", status[2], busy, where);
        check_field("bist_done", status[3], done, where);
        check_field("bist_fail", status[4], bist_fail, where);
        check_field("fail_map", status[14:5], fail_map, where);
        check_field("bit 15", status[15], 0, where);

        earliest = status_time - STATUS_WINDOW * RING_PERIOD_NS;
        if (slices && rst_fall_time < earliest) begin
            low  = slices_at(earliest) % 65536;
            high = slices_at(status_time) % 65536;
            if (status[31:16] < low || status[31:16] > high) begin
                fail("6.3", $sformatf("status slices is %0d, expected %0d to %0d (%s)", status[31:16], low, high,
                                      where));
            end
        end
    endfunction

    task automatic expect_status(input int setup_valid, input int running, input int busy, input int done,
                                 input int bist_fail, input int fail_map, input string where);
        logic [31:0] status;

        read_status(status);
        note($sformatf("status 0x%08h (%s)", status, where));
        check_status(status, setup_valid, running, busy, done, bist_fail, fail_map, 1'b1, where);
    endtask

    // ------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------

    task automatic run_workload();
        real idle_start;
        real idle_end;
        real mean;
        int  accepted;
        int  scored;

        start_up();

        // idle after reset: nothing comes out, in_ready stays high
        wait_cycles(600);
        expect_status(0, 1, 0, 0, 0, 0, "defaults after reset");

        for (int s = 0; s < 4; s++) begin
            queue_random_slice();
        end
        source_on = 1'b1;
        wait_done(3);
        source_on = 1'b0;

        idle_start = done_time[3] + 100.0 * period_ns;
        idle_end   = idle_start + 2200.0 * period_ns;
        wait_cycles(2400);
        expect_status(0, 1, 0, 0, 0, 0, "after the workload");

        mean = real'(first_beat_cycle[3] - first_beat_cycle[0]) / 3.0;
        if ((first_beat_cycle[3] - first_beat_cycle[0]) % 3 == 0) begin
            $display("FIGURE slice_cycles %0d", (first_beat_cycle[3] - first_beat_cycle[0]) / 3);
        end else begin
            $display("FIGURE slice_cycles %0.2f", mean);
        end
        $display("FIGURE latency_cycles %0d", max_latency);

        accepted = 0;
        scored   = 0;
        for (int s = 0; s < 4; s++) begin
            note($sformatf("slice %0d: %0d picks accepted, %0d scored, latency %0s", s, picks_accepted[s],
                           picks_scored[s], latency_of.exists(s) ? $sformatf("%0d", latency_of[s]) : "not measured"));
            accepted += picks_accepted[s];
            scored   += picks_scored[s];
        end
        $display("FIGURE picks_per_slice %0.2f", real'(accepted) / 4.0);
        $display("FIGURE scored_picks_per_slice %0.2f", real'(scored) / 4.0);
        $display("FIGURE ingest_only_start_ns %0.3f", first_beat_time[0]);
        $display("FIGURE ingest_only_end_ns %0.3f", last_beat_time[0]);
        $display("FIGURE full_load_start_ns %0.3f", first_beat_time[3]);
        $display("FIGURE full_load_end_ns %0.3f", done_time[2]);
        $display("FIGURE search_only_start_ns %0.3f", merge_end_time[3]);
        $display("FIGURE search_only_end_ns %0.3f", done_time[3]);
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", idle_end);

        if (mean > real'(SLICE_CYCLES)) begin
            fail("7.1", $sformatf("mean slice period %0.1f cycles, limit %0d", mean, SLICE_CYCLES));
        end
        if (done_time[2] <= first_beat_time[3]) begin
            fail("1", "the search of slice 2 does not overlap the ingest of slice 3");
        end
    endtask

    // ------------------------------------------------------------------
    // Run: memory BIST
    // ------------------------------------------------------------------

    task automatic run_bist();
        int unsigned threshold;
        longint      request_cycle;
        longint      limit;
        logic [31:0] status;

        start_up();
        threshold = $urandom_range('h0500, 'h0200);
        setup_write(threshold, 1'b0, 1);
        ring_wait(16);

        // request while idle, with a new pick limit, and a second one while it runs
        bist_hold = 1'b1;
        setup_write(threshold, 1'b1, 3);
        request_cycle = cycle;
        ring_wait(16);
        read_status(status);
        check_status(status, 1, -1, 1, 0, -1, -1, 1'b1, "BIST requested while idle");

        // late enough that a restarted March C- (10 x 512 operations) would break the bound
        wait_cycles(3800);
        setup_write(threshold, 1'b1, 3);
        ring_wait(12);
        read_status(status);
        check_status(status, 1, -1, 1, 0, -1, -1, 1'b1, "second BIST request sent during the BIST");

        limit = request_cycle + longint'(8.0 * RING_PERIOD_NS / period_ns) + BIST_CYCLES + 16;
        wait_bist_end(1, 12000);
        note($sformatf("idle BIST done, in_ready rose %0d cycles after the request", bist_end_cycle - request_cycle));
        if (bist_end_cycle > limit) begin
            fail("8", $sformatf("idle BIST took %0d cycles from the request, bound %0d", bist_end_cycle - request_cycle,
                                limit - request_cycle));
        end
        ring_wait(16);
        expect_status(1, 1, 0, 1, 0, 0, "after the idle BIST");

        // in_ready must stay up: the second request was ignored
        wait_cycles(2000);

        // Request in mid-slice with pick limit 2: the slice completes on it, then
        // BIST, then a slice that must still take limit 2 from the transfer that
        // clears bist_run.
        queue_mixed_slice();
        queue_mixed_slice();
        source_on = 1'b1;
        wait_beat(0, $urandom_range(2600, 1200));
        bist_hold = 1'b1;
        setup_write(threshold, 1'b1, 2);
        ring_wait(16);
        read_status(status);
        check_status(status, 1, -1, 1, 1, 0, 0, 1'b1, "BIST requested in mid-slice");
        wait_done(0);
        limit = done_cycle[0] + BIST_CYCLES + 16;
        wait_bist_end(2, 20000);
        note($sformatf("mid-slice BIST: in_ready rose %0d cycles after the last word of slice 0",
                       bist_end_cycle - done_cycle[0]));
        if (bist_end_cycle > limit) begin
            fail("8", $sformatf("BIST took %0d cycles after the drain, bound %0d", bist_end_cycle - done_cycle[0],
                                BIST_CYCLES));
        end
        wait_done(1);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 1, 0, 0, "after the mid-slice BIST");
        expect_limited(0, 5);
        expect_limited(1, 5);

        // limit 1 written after the BIST
        setup_write(threshold, 1'b0, 1);
        ring_wait(16);
        queue_mixed_slice();
        source_on = 1'b1;
        wait_done(2);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 1, 0, 0, "pick limit 1 after the BIST");
        expect_limited(2, 5);
    endtask

    // ------------------------------------------------------------------
    // Run: rst_n alone
    // ------------------------------------------------------------------

    task automatic capture_in_reset();
        logic [31:0] status;

        @(negedge rst_n);
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_seen = ring_out;
        ring_step(1'b1, 1'b0, 1'b0, 1'b0);
        ring_shift_word(32'h0, status);
        ring_rest();
        if (status != 32'h0) begin
            fail("6.3", $sformatf("status captured while rst_n was low reads 0x%08h", status));
        end
    endtask

    task automatic check_startup_status(input int setup_valid, input string where);
        logic [31:0] status;

        ring_wait(30);
        read_status(status);
        check_status(status, setup_valid, 0, 0, 0, 0, 0, 1'b0, where);
        if (status[31:16] != 0) begin
            fail("6.3", $sformatf("slices is %0d after rst_n (%s)", status[31:16], where));
        end
    endtask

    // Each step starts from a ring reset and one setup write, so the
    // handshake toggles are in the same state in every step. setup_write
    // returns on the falling ring_clk edge after the update, and the steps
    // cover every quarter of a ring_clk cycle from just after the falling
    // edge that follows the update until the acknowledge is back.
    task automatic reset_in_bist_transfer(input int unsigned threshold, input int step);
        real delay;
        real edge_phase;

        ring_reset_assert();
        #(RESET_NS);
        ring_rst_n = 1'b1;
        note_defaults();
        ring_wait(16);
        setup_write(threshold, 1'b0, step % 4);
        ring_wait(16);

        // the request also changes the pick limit, which the held word must keep
        bist_hold = 1'b1;
        setup_write(threshold, 1'b1, step % 3 + 1);
        delay = 3.0 + real'(step) * RING_PERIOD_NS / 4.0;
        #(delay);

        // keep the fall off the rising clk edges that the bench samples on
        edge_phase = $realtime / period_ns - 0.5;
        edge_phase = (edge_phase - $floor(edge_phase)) * period_ns;
        if (edge_phase < 0.5 || edge_phase > period_ns - 0.5) begin
            #1.0;
        end
        rst_n = 1'b0;
        #(RESET_NS);
        @(negedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;

        // bist_run acts once at most, and never after the reset
        wait_ready();
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, $sformatf("rst_n %0.0f ns after the update of a BIST request",
                                                  delay + RING_PERIOD_NS / 2.0));
    endtask

    task automatic run_reset_clk();
        int unsigned threshold;
        int          pick_limit;
        int          words;
        logic [31:0] status;

        start_up();
        threshold  = $urandom_range('h0300, 'h0100);
        pick_limit = seed % 3 + 1;
        setup_write(threshold, 1'b0, pick_limit);
        ring_wait(16);

        // rst_n in mid-ingest: the source carries on with the tail, then the next slice on the held setup
        queue_random_slice();
        queue_mixed_slice();
        source_on = 1'b1;
        wait_beat(0, $urandom_range(4000, 64));
        fork
            pulse_clk_reset();
            capture_in_reset();
        join
        note("rst_n pulse in mid-ingest of slice 0");
        check_startup_status(-1, "clear pass after rst_n");
        wait_ready();
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "setup kept after rst_n");
        wait_done(1);
        expect_limited(1, 5);

        // rst_n during search or output of slice 2
        queue_random_slice();
        queue_random_slice();
        queue_random_slice();
        wait_beat(3, 1);
        words = $urandom_range(expected_words(2) - 1, 0);
        if (words == 0) begin
            wait_cycles($urandom_range(MERGE_CYCLES + 200, 20));
        end else begin
            wait_words(2, words);
        end
        note($sformatf("rst_n pulse after %0d words of slice 2", words_sent[2]));
        pulse_clk_reset();
        wait_ready();
        wait_done(4);
        source_on = 1'b0;

        // rst_n at each ring_clk cycle of a setup transfer, with junk beats offered throughout
        queue_junk(8 * 700);
        source_on = 1'b1;
        for (int j = 0; j < 8; j++) begin
            threshold  = $urandom_range('h0400, 'h0080);
            pick_limit = j % 4;
            setup_write(threshold, 1'b0, pick_limit);
            #(real'(j) * RING_PERIOD_NS + real'($urandom_range(3000, 0)) / 100.0);
            pulse_clk_reset();
            wait_ready();
        end
        wait_cycles(200);
        source_on = 1'b0;
        wait_cycles(2);
        source_queue.delete();
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after rst_n during setup transfers");

        // rst_n abandons a BIST
        bist_hold = 1'b1;
        setup_write(threshold, 1'b1, pick_limit);
        wait_cycles(1200);
        read_status(status);
        check_status(status, 1, -1, 1, 0, -1, -1, 1'b1, "BIST running");
        pulse_clk_reset();
        wait_ready();
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "BIST abandoned by rst_n");

        // rst_n through a BIST request transfer, 23 ns to 213 ns after the update
        for (int step = 0; step < 20; step++) begin
            reset_in_bist_transfer(threshold, step);
        end

        // a full slice after the abandoned BIST, on the limit of the last request
        queue_mixed_slice();
        source_on = 1'b1;
        wait_done(5);
        source_on = 1'b0;
        wait_cycles(100);
        expect_limited(5, 5);
    endtask

    // ------------------------------------------------------------------
    // Run: ring_rst_n alone and both resets
    // ------------------------------------------------------------------

    // A write that starts while the ring may still ignore its controls: three
    // extra leading shifts make the outcome independent of that.
    task automatic preamble_write(input logic [31:0] word);
        for (int i = 0; i < 3; i++) begin
            ring_step(1'b0, 1'b1, 1'b0, 1'b1);
        end
        for (int i = 0; i < 32; i++) begin
            ring_step(1'b0, 1'b1, 1'b0, word[i]);
        end
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_rest();
    endtask

    // capture held over the first cycles after release, then shift out
    task automatic preamble_read();
        logic [31:0] ignored;

        for (int i = 0; i < 3; i++) begin
            ring_step(1'b1, 1'b0, 1'b0, 1'b0);
        end
        ring_shift_word(32'h0, ignored);
        ring_rest();
    endtask

    task automatic ring_reset_in_transfer(input int j, input int unsigned threshold, input int pick_limit,
                                          input bit write_after);
        logic [31:0] status;
        logic [31:0] word;

        setup_write(threshold, 1'b0, pick_limit);
        repeat (j) @(negedge ring_clk);
        #(2.0 + real'($urandom_range(1600, 0)) / 100.0);
        ring_rst_n = 1'b0;

        // controls during the reset must be ignored
        ring_capture = j[0];
        ring_shift   = 1'b1;
        ring_update  = 1'b1;
        ring_in      = 1'b1;
        #(RESET_NS);
        ring_rst_n = 1'b1;

        if (write_after) begin
            ring_capture = 1'b0;
            ring_shift   = 1'b1;
            ring_update  = 1'b0;
            ring_in      = 1'b1;
            @(negedge ring_clk);
            word = setup_word(DEFAULT_THRESHOLD, 1'b0);
            preamble_write(word);
            note_setup(DEFAULT_THRESHOLD, 0);
        end else begin
            ring_capture = 1'b1;
            ring_shift   = 1'b0;
            ring_update  = 1'b0;
            @(negedge ring_clk);
            preamble_read();
            note_defaults();
        end

        ring_wait(16);
        read_status(status);
        check_status(status, write_after, 1, 0, 0, 0, 0, 1'b1,
                     $sformatf("ring_rst_n %0d ring cycles after an update", j));
    endtask

    task automatic run_reset_ring();
        int unsigned threshold;

        start_up();
        threshold = $urandom_range('h0300, 'h0080);
        setup_write(threshold, 1'b0, 3);
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "before ring resets");

        for (int s = 0; s < 6; s++) begin
            queue_mixed_slice();
        end
        source_on = 1'b1;

        // ring_rst_n alone at each ring_clk cycle of a setup transfer; slices keep flowing
        wait_first_word(0);
        for (int j = 0; j < 8; j++) begin
            ring_reset_in_transfer(j, DEFAULT_THRESHOLD, 0, j[0]);
        end

        // a written threshold and pick limit are replaced by the defaults
        wait_first_word(2);
        ring_reset_in_transfer(8, $urandom_range('h00C0, 'h0040), 2, 1'b0);

        // both resets together in mid-ingest of slice 4, then defaults
        wait_first_word(3);
        setup_write('h0080, 1'b0, 1);
        wait_done(3);
        wait_cycles($urandom_range(300, 10));
        fork
            begin
                ring_reset_assert();
                ring_capture = 1'b1;
                ring_shift   = 1'b1;
                ring_update  = 1'b1;
                ring_in      = 1'b1;
                #(RESET_NS);
                ring_rst_n  = 1'b1;
                ring_shift  = 1'b0;
                ring_update = 1'b0;
                @(negedge ring_clk);
                preamble_read();
            end
            begin
                #(real'($urandom_range(10000, 0)) / 100.0);
                pulse_clk_reset();
            end
        join
        note_defaults();
        note("rst_n and ring_rst_n pulsed together");
        check_startup_status(-1, "clear pass after both resets");
        wait_ready();
        ring_wait(16);
        expect_status(0, 1, 0, 0, 0, 0, "defaults after both resets");
        wait_done(5);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(0, 1, 0, 0, 0, 0, "after the last slice");

        // ring_rst_n during the setup request that follows rst_n
        for (int k = 0; k < 4; k++) begin
            setup_write('h0100 + k, 1'b0, k % 3 + 1);
            ring_wait(16);
            pulse_clk_reset();
            ring_wait(k);
            ring_reset_assert();
            #(RESET_NS);
            ring_rst_n = 1'b1;
            note_defaults();
            note($sformatf("ring_rst_n %0d ring cycles after rst_n release", k));
            wait_ready();
            ring_wait(16);
            expect_status(0, 1, 0, 0, 0, 0, "defaults after ring_rst_n during the setup request");
        end

        // rst_n released while ring_rst_n is still low
        setup_write('h0120, 1'b0, 3);
        ring_wait(16);
        ring_reset_assert();
        pulse_clk_reset();
        wait_cycles(2 * READY_CYCLES);
        ring_rst_n = 1'b1;
        note_defaults();
        note("rst_n released while ring_rst_n was low");
        wait_ready();
        ring_wait(16);
        expect_status(0, 1, 0, 0, 0, 0, "defaults after rst_n released under ring_rst_n");

        // a checked slice on the defaults
        queue_mixed_slice();
        source_on = 1'b1;
        wait_done(6);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(0, 1, 0, 0, 0, 0, "end of run");
        for (int s = 0; s < 7; s++) begin
            if (s != 4) begin
                expect_limited(s, 5);
            end
        end

        // a write after the ring resets applies again
        setup_write(DEFAULT_THRESHOLD, 1'b0, 2);
        ring_wait(16);
        queue_mixed_slice();
        source_on = 1'b1;
        wait_done(7);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "pick limit 2 after the ring resets");
        expect_limited(7, 5);
    endtask

    // ------------------------------------------------------------------
    // Setup sweep across the search start
    // ------------------------------------------------------------------

    localparam int SWEEP_STEPS = 18;
    localparam int SWEEP_DELAY = 6;
    localparam int SWEEP_RING  = 955;

    int unsigned sweep_thresholds [3] = '{'h0400, 'h0200, 'h0700};
    int          sweep_limits     [3] = '{1, 0, 2};
    int          sweep_serials    [$];

    function automatic bit same_words(input word_queue_t first, input word_queue_t second);
        if (first.size() != second.size()) begin
            return 1'b0;
        end
        foreach (first[i]) begin
            if (first[i] !== second[i]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // The slice must give different words for the old pair, the new pair and
    // both mixes of them, or a search that copies half a write would pass.
    function automatic void queue_telling_slice(input int unsigned old_threshold, input int old_limit,
                                                input int unsigned new_threshold, input int new_limit);
        record_queue_t records;
        word_queue_t   words [4];
        logic [127:0]  beat;

        for (int tries = 0; tries < 20; tries++) begin
            queue_mixed_slice();
            records.delete();
            for (int b = source_queue.size() - SLICE_BEATS; b < source_queue.size(); b++) begin
                beat = source_queue[b];
                for (int k = 0; k < RECORDS_PER_BEAT; k++) begin
                    records.push_back(beat[16 * k +: 16]);
                end
            end
            for (int i = 0; i < 4; i++) begin
                words[i].delete();
            end
            slice_words(records, old_threshold, old_limit, words[0]);
            slice_words(records, new_threshold, new_limit, words[1]);
            slice_words(records, old_threshold, new_limit, words[2]);
            slice_words(records, new_threshold, old_limit, words[3]);
            if (!same_words(words[0], words[1]) && !same_words(words[2], words[0]) &&
                !same_words(words[2], words[1]) && !same_words(words[3], words[0]) &&
                !same_words(words[3], words[1])) begin
                return;
            end
            repeat (SLICE_BEATS) begin
                void'(source_queue.pop_back());
            end
        end
        fail("bench", $sformatf("no slice tells threshold 0x%04h with pick_limit %0d from 0x%04h with %0d",
                                old_threshold, old_limit, new_threshold, new_limit));
    endfunction

    // a ring_clk falling edge in the first fifth of a clk period
    task automatic ring_align_phase();
        do begin
            @(negedge ring_clk);
        end while ($realtime - edge_time >= period_ns / 5.0);
        ring_seen = ring_out;
    endtask

    // One slice and one write of the next pair. The beats start a cycle later
    // at each step while the update stays on the same ring_clk edge, so the
    // landing moves one cycle earlier against the search start. Aligning to
    // one phase of the two clocks keeps the landing cycle exact.
    task automatic sweep_write(input int step);
        int unsigned threshold;
        int          pick_limit;
        int          delay;
        logic [31:0] echo;

        threshold  = sweep_thresholds[(step + 1) % 3];
        pick_limit = sweep_limits[(step + 1) % 3];
        delay      = SWEEP_DELAY + step;

        while (merge_wait || source_queue.size() > 0) begin
            @(posedge clk);
        end
        source_on = 1'b0;
        queue_telling_slice(model_threshold, model_pick_limit, threshold, pick_limit);
        sweep_serials.push_back(slices_opened);
        sweep_armed      = 1'b1;
        sweep_threshold  = threshold;
        sweep_pick_limit = pick_limit;

        ring_align_phase();
        fork
            begin
                wait_cycles(delay);
                source_on = 1'b1;
            end
        join_none
        ring_wait(SWEEP_RING - 32);
        ring_shift_word(setup_word(threshold, 1'b0, pick_limit), echo);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_rest();
        model_threshold  = threshold;
        model_pick_limit = pick_limit;
    endtask

    // Early steps land after the start and keep the old pair, late ones land
    // before it and take the new pair. One change of side must be seen.
    function automatic void check_sweep();
        string text;
        int    changes;

        text    = "";
        changes = 0;
        foreach (sweep_serials[i]) begin
            text = {text, setup_side[sweep_serials[i]] ? " new" : " old"};
            if (i > 0 && setup_side[sweep_serials[i]] != setup_side[sweep_serials[i - 1]]) begin
                changes++;
            end
        end
        note($sformatf("setup sweep, delays %0d to %0d:%s", SWEEP_DELAY, SWEEP_DELAY + SWEEP_STEPS - 1, text));
        if (changes > 1) begin
            fail("4.4", "the slices of the setup sweep change between the old and the new pair more than once");
        end
        if (setup_side[sweep_serials[0]] || !setup_side[sweep_serials[SWEEP_STEPS - 1]]) begin
            fail("bench", "the setup sweep does not reach both sides of the search start");
        end
    endfunction

    // ------------------------------------------------------------------
    // Run: register ring
    // ------------------------------------------------------------------

    task automatic run_ring();
        int unsigned threshold;
        logic [31:0] word;
        logic [31:0] status;
        logic [31:0] echo;
        longint      landed;

        start_up();
        expect_status(0, 1, 0, 0, 0, 0, "defaults after reset");

        // capture and shift together: capture wins
        threshold = $urandom_range('h0500, 'h0200);
        word      = setup_word(threshold, 1'b0, 2);
        ring_align();
        ring_step(1'b1, 1'b1, 1'b0, 1'b1);
        ring_shift_word(word, status);
        check_status(status, 0, 1, 0, 0, 0, 0, 1'b1, "capture with shift");
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        note_setup(threshold, 2);

        // ring_out is ring_data[0], least significant bit first
        ring_shift_word(32'h0, echo);
        if (echo != word) begin
            fail("6.1", $sformatf("shifted out 0x%08h after shifting in 0x%08h", echo, word));
        end
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after the first write");

        // slice 1 has empty valleys, slice 2 a split of 300 cells, slice 3 one of 3000
        queue_random_slice();
        plan_reset();
        plan_kind[4] = VALLEY_EMPTY;
        plan_kind[9] = VALLEY_EMPTY;
        queue_slice();
        plan_reset();
        plan_kind[6]  = VALLEY_SPLIT;
        plan_count[6] = 300;
        plan_cut[6]   = 12;
        queue_slice();
        plan_reset();
        plan_kind[6]  = VALLEY_SPLIT;
        plan_count[6] = 3000;
        plan_cut[6]   = 20;
        queue_slice();
        source_on = 1'b1;

        // update with shift takes the word before the edge: threshold 1, not 0
        wait_first_word(0);
        word = setup_word(1, 1'b0, 3);
        ring_align();
        ring_shift_word(word, echo);
        if (echo != 32'h0) begin
            fail("6.1", $sformatf("ring_data held 0x%08h after shifting in zeros", echo));
        end
        ring_step(1'b0, 1'b1, 1'b1, 1'b1);
        ring_rest();
        note_setup(1, 3);
        ring_wait(16);

        // update with capture takes the word before the edge, capture loads the status
        wait_first_word(1);
        word = setup_word('h2000, 1'b0, 0);
        ring_align();
        ring_shift_word(word, echo);
        ring_step(1'b1, 1'b0, 1'b1, 1'b0);
        ring_shift_word(32'h0, status);
        ring_rest();
        check_status(status, 1, 1, 0, 0, 0, 0, 1'b1, "capture with update");
        note_setup('h2000, 0);

        // Two updates while the first transfer is in flight: the last lands.
        // One shift turns 0xFFFE with pick limit 2 into 0x7FFF with limit 1,
        // which ends the split valley of slice 3 on its only pick.
        wait_first_word(2);
        ring_align();
        ring_shift_word(32'h0004_FFFE, echo);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_step(1'b0, 1'b1, 1'b0, 1'b0);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_rest();
        note_setup('h7FFF, 1);
        note("two updates sent two ring cycles apart");

        wait_done(3);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after four slices");
        if (status_slices != 4) begin
            fail("5.2", $sformatf("%0d last_slice words seen for 4 slices", status_slices));
        end
        expect_limited(3, 1);

        // limit 1 lands in the search of slice 4, which keeps limit 3, and slice 5 takes 1
        setup_write(DEFAULT_THRESHOLD, 1'b0, 3);
        ring_wait(16);
        for (int s = 4; s < 6; s++) begin
            plan_reset();
            for (int v = 0; v < VALLEYS; v++) begin
                plan_kind[v]  = VALLEY_FOUR;
                plan_count[v] = SLICE_RECORDS / VALLEYS;
                plan_cut[v]   = $urandom_range(8, 3);
            end
            plan_outside = 1'b0;
            queue_slice();
        end
        source_on = 1'b1;
        wait_first_word(4);
        setup_write(DEFAULT_THRESHOLD, 1'b0, 1);
        landed = cycle + longint'(8.0 * RING_PERIOD_NS / period_ns) + 1;
        note($sformatf("pick limit 1 written %0d cycles after the first word of slice 4",
                       cycle - first_word_cycle[4]));
        wait_done(5);
        source_on = 1'b0;
        if (done_cycle[4] <= landed) begin
            fail("bench", $sformatf("slice 4 ended %0d cycles before the latest landing of the limit",
                                    landed - done_cycle[4]));
        end
        if (picks_accepted[4] != 3 * VALLEYS || picks_accepted[5] != VALLEYS) begin
            fail("bench", $sformatf("slices 4 and 5 take %0d and %0d picks, not %0d and %0d", picks_accepted[4],
                                    picks_accepted[5], 3 * VALLEYS, VALLEYS));
        end
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after the limit change in mid-search");
        if (status_slices != 6) begin
            fail("5.2", $sformatf("%0d last_slice words seen for 6 slices", status_slices));
        end

        // setup writes swept across the search start, then a slice on the last pair
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            sweep_write(step);
        end
        wait_done(sweep_serials[SWEEP_STEPS - 1]);
        check_sweep();
        queue_mixed_slice();
        wait_done(sweep_serials[SWEEP_STEPS - 1] + 1);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after the setup sweep");
        if (status_slices != 7 + SWEEP_STEPS) begin
            fail("5.2", $sformatf("%0d last_slice words seen for %0d slices", status_slices, 7 + SWEEP_STEPS));
        end
    endtask

    // ------------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------------

    task automatic run_backpressure();
        int unsigned threshold;
        int          pick_limit;
        int          phase;
        int          length;
        longint      start;

        start_up();
        threshold  = seed[0] ? 0 : $urandom_range('h0300, 'h0080);
        pick_limit = seed[0] ? 3 : 2;
        setup_write(threshold, 1'b0, pick_limit);
        ring_wait(16);

        for (int s = 0; s < 5; s++) begin
            queue_junk($urandom_range(6, 0));
            queue_random_slice();
        end
        valid_percent = $urandom_range(92, 70);
        note($sformatf("threshold 0x%04h, pick_limit %0d, in_valid %0d%%", threshold, pick_limit, valid_percent));

        // hold the output until the store ping-pong stops ingest
        sink_mode = SINK_LOW;
        source_on = 1'b1;
        start     = cycle;
        while (hold_max == 0 && !(merge_wait && !merge_exact && merge_low > 600) && slices_closed < 5) begin
            wait_cycles(50);
        end
        wait_cycles($urandom_range(2000, 600));
        note($sformatf("out_ready released after %0d cycles low", cycle - start));

        while (slices_done < 5) begin
            phase  = $urandom_range(99, 0);
            length = $urandom_range(800, 100);
            if (phase < 55) begin
                sink_mode     = SINK_RANDOM;
                ready_percent = $urandom_range(80, 20);
            end else if (phase < 80) begin
                sink_mode = SINK_LOW;
                length    = $urandom_range(2500, 300);
            end else begin
                sink_mode = SINK_HIGH;
            end
            wait_cycles(length);
            if (cycle - start > 80000) begin
                break;
            end
        end
        sink_mode = SINK_HIGH;
        wait_done(4);
        source_on = 1'b0;

        note($sformatf("longest in_ready hold beyond the merge: %0d cycles", hold_max));
        if (hold_max == 0) begin
            fail("7.3", "out_ready low never held a merge back, so the store hold went unchecked");
        end
    endtask

    // ------------------------------------------------------------------
    // Run: extremes
    // ------------------------------------------------------------------

    task automatic run_extremes();
        start_up();
        setup_write(0);
        ring_wait(16);

        // slice 0: the whole slice in one bin, threshold 0
        plan_reset();
        for (int v = 0; v < VALLEYS; v++) begin
            plan_kind[v] = VALLEY_EMPTY;
        end
        plan_kind[7]  = VALLEY_SINGLE;
        plan_count[7] = SLICE_RECORDS;
        plan_cut[7]   = 13;
        plan_outside  = 1'b0;
        queue_slice();

        // slice 1: valley 15 only
        plan_reset();
        for (int v = 0; v < VALLEYS; v++) begin
            plan_kind[v] = VALLEY_EMPTY;
        end
        queue_slice();

        // slice 2: class 0 only in bin 0, a tie, empty valleys, valley 14 populated
        plan_reset();
        plan_kind[0]   = VALLEY_BIN0;
        plan_count[0]  = 2000;
        plan_kind[2]   = VALLEY_TIE;
        plan_count[2]  = 2000;
        plan_kind[5]   = VALLEY_EMPTY;
        plan_kind[11]  = VALLEY_EMPTY;
        plan_kind[14]  = VALLEY_BIN0;
        plan_count[14] = 3000;
        queue_slice();

        // slice 3: threshold 0xFFFF with two splits large enough to pass it
        plan_reset();
        plan_kind[3]   = VALLEY_SPLIT;
        plan_count[3]  = 16384;
        plan_cut[3]    = 10;
        plan_kind[8]   = VALLEY_EMPTY;
        plan_kind[14]  = VALLEY_SPLIT;
        plan_count[14] = 8192;
        plan_cut[14]   = 17;
        queue_slice();

        // slice 4: the largest gain there is, a whole slice split evenly at bin 16 (2^27)
        plan_reset();
        for (int v = 0; v < VALLEYS; v++) begin
            plan_kind[v] = VALLEY_EMPTY;
        end
        plan_kind[10]  = VALLEY_SPLIT;
        plan_count[10] = SLICE_RECORDS;
        plan_cut[10]   = 16;
        plan_outside   = 1'b0;
        queue_slice();

        // slice 5: valley 15 only at threshold 0 and pick limit 3, so every valley takes three picks of no gain
        plan_reset();
        for (int v = 0; v < VALLEYS; v++) begin
            plan_kind[v] = VALLEY_EMPTY;
        end
        queue_slice();

        // slice 6: the splits of slice 3 at pick limit 1, so valley 14 ends on a pick with last_slice
        plan_reset();
        plan_kind[3]   = VALLEY_SPLIT;
        plan_count[3]  = 16384;
        plan_cut[3]    = 10;
        plan_kind[8]   = VALLEY_EMPTY;
        plan_kind[14]  = VALLEY_SPLIT;
        plan_count[14] = 8192;
        plan_cut[14]   = 17;
        queue_slice();

        source_on = 1'b1;
        wait_first_word(0);
        setup_write(DEFAULT_THRESHOLD);
        wait_first_word(2);
        setup_write('hFFFF);
        wait_first_word(4);
        setup_write(0, 1'b0, 3);
        wait_first_word(5);
        setup_write('hFFFF, 1'b0, 1);
        wait_done(6);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after the extreme slices");
        if (gain_field_max != 32768) begin
            fail("bench", $sformatf("largest gain field of the run is %0d, not 32768", gain_field_max));
        end
        expect_limited(5, VALLEYS);
        expect_limited(6, 2);
    endtask

    // ------------------------------------------------------------------
    // Run: four accepted picks in every valley
    // ------------------------------------------------------------------

    task automatic run_four_picks();
        int latency;
        int pick_limit;

        start_up();

        // three back-to-back slices on the default threshold
        for (int s = 0; s < 3; s++) begin
            plan_reset();
            for (int v = 0; v < VALLEYS; v++) begin
                plan_kind[v]  = VALLEY_FOUR;
                plan_count[v] = SLICE_RECORDS / VALLEYS;
                plan_cut[v]   = $urandom_range(8, 3);
            end
            plan_outside = 1'b0;
            queue_slice();
        end
        source_on = 1'b1;
        wait_done(2);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(0, 1, 0, 0, 0, 0, "after the four-pick slices");

        latency = 0;
        for (int s = 0; s < 3; s++) begin
            note($sformatf("slice %0d: %0d picks accepted, latency %0s", s, picks_accepted[s],
                           latency_of.exists(s) ? $sformatf("%0d", latency_of[s]) : "not measured"));
            if (picks_accepted[s] != VALLEYS * PICKS) begin
                fail("bench", $sformatf("slice %0d takes %0d accepted picks, not %0d", s, picks_accepted[s],
                                        VALLEYS * PICKS));
            end
            if (latency_of.exists(s) && latency_of[s] > latency) begin
                latency = latency_of[s];
            end
        end
        if (!latency_of.exists(0)) begin
            fail("bench", "the latency of the first four-pick slice was not measured");
        end
        $display("FIGURE four_pick_latency_cycles %0d", latency);
        if (latency > latency_bound(COLUMNS)) begin
            fail("7.2", $sformatf("four-pick latency %0d cycles, bound %0d", latency, latency_bound(COLUMNS)));
        end

        // Pick limits 3, 2, 1 and a written 0 on the same valleys, then limit 2
        // on a slice whose even valleys have two cuts only. Their regions are
        // pure after two picks, so a third pick would be rejected.
        for (int s = 3; s < 8; s++) begin
            pick_limit = s < 7 ? 6 - s : 2;
            setup_write(DEFAULT_THRESHOLD, 1'b0, pick_limit);
            ring_wait(16);
            plan_reset();
            for (int v = 0; v < VALLEYS; v++) begin
                plan_kind[v]  = VALLEY_FOUR;
                plan_count[v] = SLICE_RECORDS / VALLEYS;
                plan_cut[v]   = $urandom_range(8, 3);
                plan_flips[v] = (s == 7 && v % 2 == 0) ? 2 : 4;
            end
            plan_outside = 1'b0;
            queue_slice();
            source_on = 1'b1;
            wait_done(s);
            source_on = 1'b0;
            note($sformatf("slice %0d: pick_limit %0d, %0d picks accepted, %0d words, latency %0d", s, pick_limit,
                           picks_accepted[s], picks_scored[s], latency_of[s]));
            if (picks_accepted[s] != VALLEYS * valley_picks(pick_limit) || picks_scored[s] != picks_accepted[s]) begin
                fail("bench", $sformatf("slice %0d takes %0d accepted picks in %0d words, not %0d with no terminator",
                                        s, picks_accepted[s], picks_scored[s], VALLEYS * valley_picks(pick_limit)));
            end
        end
        ring_wait(16);
        expect_status(1, 1, 0, 0, 0, 0, "after the limited slices");
    endtask

    // ------------------------------------------------------------------
    // Run: memory BIST on faulty macros
    // ------------------------------------------------------------------

    function automatic void plant_fault(input int macro, input fault_kind_t kind, input int bit_index,
                                        input bit value);
        int victim;

        victim = $urandom_range(511, 0);
        srp_tb_macro_pkg::fault_kind[macro]    = kind;
        srp_tb_macro_pkg::fault_bit[macro]     = bit_index;
        srp_tb_macro_pkg::fault_value[macro]   = value;
        srp_tb_macro_pkg::fault_victim[macro]  = victim;
        srp_tb_macro_pkg::fault_partner[macro] = (victim + $urandom_range(511, 1)) % 512;
    endfunction

    task automatic bist_on_faults(input int unsigned threshold, input int fail_map, input string where);
        longint      request_cycle;
        longint      limit;
        logic [31:0] status;

        note($sformatf("BIST with %s", where));
        bist_hold = 1'b1;
        setup_write(threshold, 1'b1);
        request_cycle = cycle;
        limit = request_cycle + longint'(8.0 * RING_PERIOD_NS / period_ns) + BIST_CYCLES + 16;
        wait_bist_end(bist_ends + 1, 12000);
        if (bist_end_cycle > limit) begin
            fail("8", $sformatf("BIST took %0d cycles from the request, bound %0d", bist_end_cycle - request_cycle,
                                limit - request_cycle));
        end
        clear_faults();
        ring_wait(16);
        read_status(status);
        note($sformatf("status 0x%08h", status));
        check_status(status, 1, 1, 0, 1, fail_map != 0, fail_map, 1'b1, where);
    endtask

    task automatic run_bist_faults();
        int unsigned threshold;
        int          macro;

        start_up();
        threshold = $urandom_range('h0500, 'h0200);
        setup_write(threshold);
        ring_wait(16);

        // one fault in one macro, at each port that BIST tests
        macro = $urandom_range(7, 0);
        plant_fault(macro, FAULT_WRITE_STUCK, $urandom_range(31, 0), 1'b0);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        macro = $urandom_range(7, 0);
        plant_fault(macro, FAULT_READ_STUCK, $urandom_range(31, 0), 1'b1);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        macro = $urandom_range(7, 0);
        plant_fault(macro, FAULT_WRITE_ALIAS, 0, 1'b0);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        macro = $urandom_range(7, 0);
        plant_fault(macro, FAULT_READ_ALIAS, 0, 1'b0);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        macro = 8 + $urandom_range(1, 0);
        plant_fault(macro, FAULT_READ_STUCK, $urandom_range(31, 0), 1'b0);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        macro = 8 + $urandom_range(1, 0);
        plant_fault(macro, FAULT_ALIAS, 0, 1'b0);
        bist_on_faults(threshold, 1 << macro, fault_text(macro));

        // A stuck compare bit only shows when that bit alone is wrong, so
        // each bit position gets a pass of its own, in all ten macros at once.
        for (int b = 0; b < 32; b++) begin
            for (int m = 0; m < MACROS; m++) begin
                plant_fault(m, FAULT_READ_STUCK, b, b[0]);
            end
            bist_on_faults(threshold, 10'h3FF, $sformatf("read data bit %0d stuck at %0d in every macro", b, b % 2));
        end

        // fault-free again, then a checked slice
        bist_on_faults(threshold, 0, "no fault");
        queue_random_slice();
        source_on = 1'b1;
        wait_done(0);
        source_on = 1'b0;
        ring_wait(16);
        expect_status(1, 1, 0, 1, 0, 0, "slice after the fault-free BIST");
    endtask

    // ------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------

    function automatic void read_settings();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        if (test_name == "bist_faults") begin
            watchdog_ns = 4000000.0;
        end
        if (test_name == "ring") begin
            watchdog_ns = 2000000.0;
        end
        ring_phase_ns = 1.0 + real'($urandom_range(3700, 0)) / 100.0;
    endfunction

    task automatic run_test();
        if (!log_table_ok()) begin
            fail("4.2", "log table spot values differ from T(1) = 46, T(64) = 2396, T(127) = 4073");
        end
        note($sformatf("run %s seed %0d, clk %0.3f ns, ring_clk phase %0.2f ns", test_name, seed, period_ns,
                       ring_phase_ns));
        case (test_name)
            "workload":     run_workload();
            "bist":         run_bist();
            "reset_clk":    run_reset_clk();
            "reset_ring":   run_reset_ring();
            "ring":         run_ring();
            "backpressure": run_backpressure();
            "extremes":     run_extremes();
            "four_picks":   run_four_picks();
            "bist_faults":  run_bist_faults();
            default:        fail("bench", $sformatf("unknown test %s", test_name));
        endcase
    endtask

    initial begin
        read_settings();
        fork
            forever begin
                #(period_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(ring_phase_ns);
                forever begin
                    ring_clk = ~ring_clk;
                    #(RING_PERIOD_NS / 2.0);
                end
            end
            begin
                #(watchdog_ns);
                fail("bench", "watchdog expired");
                end_run();
            end
        join_none
        run_test();
        end_run();
    end

endmodule
