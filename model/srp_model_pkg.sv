// ------------------------------------------------------------------
// srp_model_pkg.sv
// Reference model of the placement search
// ------------------------------------------------------------------

package srp_model_pkg;

    // ------------------------------------------------------------------
    // Sizes and constants
    // ------------------------------------------------------------------

    localparam int VALLEYS           = 15;
    localparam int BINS              = 32;
    localparam int PICKS             = 4;
    localparam int RECORDS_PER_BEAT  = 8;
    localparam int SLICE_BEATS       = 4096;
    localparam int SLICE_RECORDS     = SLICE_BEATS * RECORDS_PER_BEAT;
    localparam int MERGE_CYCLES      = 480;
    localparam int SLICE_CYCLES      = SLICE_BEATS + MERGE_CYCLES;
    localparam int READY_CYCLES      = 520;
    localparam int BIST_CYCLES       = 8000;
    localparam int DEFAULT_THRESHOLD = 'h0400;
    localparam int COLUMNS           = 4;

    typedef int unsigned   histogram_t [VALLEYS][BINS][2];
    typedef int unsigned   prefix_t    [2][BINS + 1];
    typedef logic [15:0]   record_queue_t [$];
    typedef logic [31:0]   word_queue_t   [$];

    // ------------------------------------------------------------------
    // Fixed-point n log2 n
    // ------------------------------------------------------------------

    function automatic int log_table(input int index);
        real fraction;
        fraction = $ln(1.0 + real'(index) / 128.0) / $ln(2.0);
        return $rtoi(4096.0 * fraction + 0.5);
    endfunction

    // spot values of the table
    function automatic bit log_table_ok();
        return log_table(0) == 0 && log_table(1) == 46 && log_table(64) == 2396 && log_table(127) == 4073;
    endfunction

    function automatic int leading_one(input int unsigned n);
        for (int e = 31; e > 0; e--) begin
            if (n[e]) begin
                return e;
            end
        end
        return 0;
    endfunction

    function automatic longint nlogn(input int unsigned n);
        int          e;
        int unsigned index;

        if (n == 0) begin
            return 0;
        end

        e = leading_one(n);
        if (e >= 7) begin
            index = (n >> (e - 7)) & 127;
        end else begin
            index = (n << (7 - e)) & 127;
        end
        return longint'(n) * longint'(4096 * e + log_table(int'(index)));
    endfunction

    function automatic longint entropy(input int unsigned a, input int unsigned b);
        return nlogn(a + b) - nlogn(a) - nlogn(b);
    endfunction

    // ------------------------------------------------------------------
    // Gain of one boundary
    // ------------------------------------------------------------------

    function automatic longint boundary_gain(input prefix_t below, input int lo, input int boundary, input int hi);
        int unsigned region [2];
        int unsigned left   [2];
        int unsigned right  [2];

        for (int c = 0; c < 2; c++) begin
            region[c] = below[c][hi] - below[c][lo];
            left[c]   = below[c][boundary] - below[c][lo];
            right[c]  = below[c][hi] - below[c][boundary];
        end
        return entropy(region[0], region[1]) - entropy(left[0], left[1]) - entropy(right[0], right[1]);
    endfunction

    // ------------------------------------------------------------------
    // Result words
    // ------------------------------------------------------------------

    function automatic logic [31:0] result_word(input int valley, input int pick, input int boundary,
                                                input bit last_valley, input bit last_slice, input longint gain);
        logic [31:0] word;
        longint      field;

        field = gain >>> 12;
        if (field > 65535) begin
            field = 65535;
        end
        if (field < 0) begin
            field = 0;
        end

        word        = '0;
        word[3:0]   = 4'(valley);
        word[5:4]   = 2'(pick);
        word[10:6]  = 5'(boundary);
        word[11]    = last_valley;
        word[12]    = last_slice;
        word[31:16] = 16'(field);
        return word;
    endfunction

    function automatic string word_text(input logic [31:0] word);
        return $sformatf("valley %0d pick %0d boundary %0d last_valley %0d last_slice %0d gain %0d%s",
                         word[3:0], word[5:4], word[10:6], word[11], word[12], word[31:16],
                         word[15:13] != 0 ? $sformatf(" reserved %0d", word[15:13]) : "");
    endfunction

    // ------------------------------------------------------------------
    // Picks of one valley
    // ------------------------------------------------------------------

    // accepted picks a valley may take, four for a field of 0
    function automatic int valley_picks(input int pick_limit);
        return pick_limit == 0 ? PICKS : pick_limit;
    endfunction

    function automatic void valley_words(input prefix_t below, input int valley, input int unsigned threshold,
                                         input int pick_limit, ref word_queue_t words);
        bit     chosen [BINS + 1];
        int     picks;
        int     accepted;
        int     best_boundary;
        longint best_gain;
        longint gain;
        longint limit;
        int     lo;
        int     hi;
        bit     last;

        for (int b = 0; b <= BINS; b++) begin
            chosen[b] = 0;
        end
        chosen[0]    = 1;
        chosen[BINS] = 1;
        picks        = valley_picks(pick_limit);
        accepted     = 0;
        last         = (valley == VALLEYS - 1);
        limit        = 256 * longint'(threshold);

        for (int pick = 0; pick < picks; pick++) begin
            best_boundary = 0;
            best_gain     = 0;

            // score every free boundary against its own region
            for (int b = 1; b < BINS; b++) begin
                if (!chosen[b]) begin
                    lo = b - 1;
                    while (!chosen[lo]) begin
                        lo--;
                    end
                    hi = b + 1;
                    while (!chosen[hi]) begin
                        hi++;
                    end
                    gain = boundary_gain(below, lo, b, hi);
                    if (best_boundary == 0 || gain > best_gain) begin
                        best_boundary = b;
                        best_gain     = gain;
                    end
                end
            end

            if (best_gain < limit) begin
                words.push_back(result_word(valley, accepted, 0, 1, last, 0));
                return;
            end

            chosen[best_boundary] = 1;
            accepted++;
            words.push_back(result_word(valley, pick, best_boundary, accepted == picks, last && accepted == picks,
                                        best_gain));
        end
    endfunction

    // ------------------------------------------------------------------
    // Histogram and slice
    // ------------------------------------------------------------------

    function automatic void clear_histogram(ref histogram_t histogram);
        for (int v = 0; v < VALLEYS; v++) begin
            for (int i = 0; i < BINS; i++) begin
                histogram[v][i][0] = 0;
                histogram[v][i][1] = 0;
            end
        end
    endfunction

    function automatic void add_record(ref histogram_t histogram, input logic [15:0] record);
        if (record[3:0] != 4'd15) begin
            histogram[record[3:0]][record[8:4]][record[9]]++;
        end
    endfunction

    function automatic void histogram_words(input histogram_t histogram, input int unsigned threshold,
                                            input int pick_limit, ref word_queue_t words);
        prefix_t below;

        for (int v = 0; v < VALLEYS; v++) begin
            below[0][0] = 0;
            below[1][0] = 0;
            for (int i = 0; i < BINS; i++) begin
                below[0][i + 1] = below[0][i] + histogram[v][i][0];
                below[1][i + 1] = below[1][i] + histogram[v][i][1];
            end
            valley_words(below, v, threshold, pick_limit, words);
        end
    endfunction

    function automatic void slice_words(ref record_queue_t records, input int unsigned threshold,
                                        input int pick_limit, ref word_queue_t words);
        histogram_t histogram;

        clear_histogram(histogram);
        foreach (records[r]) begin
            add_record(histogram, records[r]);
        end
        histogram_words(histogram, threshold, pick_limit, words);
    endfunction

    // ------------------------------------------------------------------
    // Timing bounds
    // ------------------------------------------------------------------

    function automatic int pick_cycles(input int columns);
        return (186 + columns - 1) / columns + 14;
    endfunction

    function automatic int latency_bound(input int columns);
        return MERGE_CYCLES + VALLEYS * (40 + PICKS * pick_cycles(columns));
    endfunction

endpackage
