// ------------------------------------------------------------------
// srp_search.sv
// Valley register file, regions, picks and result words
// ------------------------------------------------------------------

module srp_search #(
    parameter  int COLUMNS = 6,
    localparam int SLOTS   = (COLUMNS > 6) ? 2 : 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // slice control
    input  logic        start,
    // reads are routed to the selected store outside this unit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        store_select,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] threshold,
    input  logic [1:0]  pick_limit,
    output logic        busy,
    output logic        done,

    // merged store
    output logic        store_read_en,
    output logic [8:0]  store_read_address,
    input  logic [31:0] store_read_data,

    // result words
    output logic        word_valid,
    output logic [31:0] word_data,
    input  logic        word_ready
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam logic [3:0] LAST_VALLEY = 4'd14;
    localparam logic [2:0] LAST_PHASE  = 3'd5;
    localparam int         REGIONS     = 4;

    // issue of the last candidate to the cycle before the decision
    localparam logic [3:0] TAIL_CYCLES = 4'd12;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        ISSUE,
        TAIL,
        DECIDE,
        FINISH
    } state_t;

    // ------------------------------------------------------------------
    // Busy, done and unit clock gate
    // ------------------------------------------------------------------

    logic        busy_q;
    logic        done_q;
    logic        search_clk;
    logic        word_valid_q;
    logic [31:0] word_data_q;
    logic        word_taken;
    logic        slice_end;

    assign word_taken = word_valid_q & word_ready;
    assign slice_end  = word_taken & word_data_q[12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= slice_end;
            if (start && !busy_q) begin
                busy_q <= 1'b1;
            end else if (slice_end) begin
                busy_q <= 1'b0;
            end
        end
    end

    assign busy = busy_q;
    assign done = done_q;

    srp_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (start | busy_q),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // ------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------

    function automatic logic [30:0] lowest_set(input logic [30:0] bits);
        return bits & (~bits + 31'd1);
    endfunction

    function automatic logic [4:0] encode_boundary(input logic [30:0] onehot);
        logic [4:0] result;
        result = 5'd0;
        for (int j = 0; j < 31; j++) begin
            if (onehot[j]) begin
                result = result | 5'(j + 1);
            end
        end
        return result;
    endfunction

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    state_t             state_q;
    state_t             state_next;
    logic [3:0]         valley_q;
    logic [1:0]         pick_q;
    logic [15:0]        threshold_q;
    logic [1:0]         pick_limit_q;
    logic               last_pick;
    logic [3:0]         tail_q;
    logic               begin_slice;
    logic               word_free;
    logic               decide;
    logic               split;
    logic               next_valley;

    // array outputs
    logic               valley_term_valid;
    logic [27:0]        valley_term;
    logic               best_valid;
    logic               best_accept;
    // the result word keeps bits 27:12 of an accepted gain
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [29:0] best_gain;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [27:0]        best_left;
    logic [27:0]        best_right;
    logic [4:0]         best_boundary;
    logic [1:0]         best_region;

    assign begin_slice = (state_q == IDLE) && start && !busy_q;
    assign word_free   = !word_valid_q || word_ready;
    assign decide      = (state_q == DECIDE) && word_free;
    // A limit field of 0 wraps to a last pick of 3, four picks a valley.
    assign last_pick   = (pick_q == pick_limit_q - 2'd1);
    assign split       = decide && best_accept && !last_pick;
    assign next_valley = decide && !split && (valley_q != LAST_VALLEY);

    // ------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------

    // Word 31 (the valley total) is read first so that the whole-valley
    // term is computed while the other words arrive.
    logic        read_en_q;
    logic [4:0]  read_index_q;
    logic        fetch_valid_q;
    logic [4:0]  fetch_index_q;
    logic [31:0] write_select_q;

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en_q      <= 1'b0;
            read_index_q   <= 5'd0;
            fetch_valid_q  <= 1'b0;
            fetch_index_q  <= 5'd0;
            write_select_q <= '0;
        end else begin
            if (begin_slice || next_valley) begin
                read_en_q    <= 1'b1;
                read_index_q <= 5'd31;
            end else if (read_en_q) begin
                read_en_q    <= (read_index_q != 5'd30);
                read_index_q <= read_index_q + 5'd1;
            end
            fetch_valid_q  <= read_en_q;
            fetch_index_q  <= read_index_q;
            write_select_q <= fetch_valid_q ? (32'd1 << fetch_index_q) : 32'd0;
        end
    end

    assign store_read_en      = read_en_q;
    assign store_read_address = {valley_q, read_index_q};

    // ------------------------------------------------------------------
    // Valley register file
    // ------------------------------------------------------------------

    // word j holds the counts below boundary j + 1; word 31 the total
    logic [31:0] word_q [32];

    for (genvar j = 0; j < 32; j++) begin : g_word
        logic        word_clk;
        logic [31:0] stored_q;

        srp_clock_gate u_word_gate (
            .clk         (search_clk),
            .enable      (write_select_q[j]),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            stored_q <= store_read_data;
        end

        assign word_q[j] = stored_q;
    end

    // ------------------------------------------------------------------
    // Regions
    // ------------------------------------------------------------------

    // Regions are kept in boundary order. Each holds the boundaries
    // inside it as a mask, the counts at its upper bound and its own
    // entropy term. The lower bound counts are those of the region below.
    logic [30:0]        region_mask_q [REGIONS];
    logic [31:0]        region_high_q [REGIONS];
    logic [27:0]        region_term_q [REGIONS];
    logic [30:0]        unpicked_q;
    logic [31:0]        region_low    [REGIONS];

    always_comb begin
        region_low[0] = 32'd0;
        for (int r = 1; r < REGIONS; r++) begin
            region_low[r] = region_high_q[r-1];
        end
    end

    // winner of the pick
    logic [30:0] winner_onehot;
    logic [30:0] winner_below;
    logic [30:0] winner_above;
    logic [31:0] winner_count;

    assign winner_onehot = 31'd1 << (best_boundary - 5'd1);
    assign winner_below  = winner_onehot - 31'd1;
    assign winner_above  = ~(winner_onehot | winner_below);

    always_comb begin
        winner_count = 32'd0;
        for (int j = 0; j < 31; j++) begin
            if (winner_onehot[j]) begin
                winner_count = winner_count | word_q[j];
            end
        end
    end

    logic region_enable;
    logic region_clk;

    assign region_enable = (state_q == IDLE) || (state_q == DECIDE) || write_select_q[31] || valley_term_valid;

    srp_clock_gate u_region_gate (
        .clk         (search_clk),
        .enable      (region_enable),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
        if (begin_slice || next_valley) begin
            unpicked_q <= '1;
            for (int r = 0; r < REGIONS; r++) begin
                region_mask_q[r] <= (r == 0) ? '1 : '0;
            end
        end else if (split) begin
            unpicked_q <= unpicked_q & ~winner_onehot;
            for (int r = 0; r < REGIONS; r++) begin
                if (r == int'(best_region)) begin
                    region_mask_q[r] <= region_mask_q[r] & winner_below;
                    region_high_q[r] <= winner_count;
                    region_term_q[r] <= best_left;
                end else if ((r > 0) && (r == int'(best_region) + 1)) begin
                    region_mask_q[r] <= region_mask_q[r-1] & winner_above;
                    region_high_q[r] <= region_high_q[r-1];
                    region_term_q[r] <= best_right;
                end else if ((r > 0) && (r > int'(best_region) + 1)) begin
                    region_mask_q[r] <= region_mask_q[r-1];
                    region_high_q[r] <= region_high_q[r-1];
                    region_term_q[r] <= region_term_q[r-1];
                end
            end
        end
        if (write_select_q[31]) begin
            region_high_q[0] <= store_read_data;
        end
        if (valley_term_valid) begin
            region_term_q[0] <= valley_term;
        end
    end

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------

    // Column k issues in phase k / SLOTS of a six-cycle frame, on slot
    // k % SLOTS. Slot 0 takes the lowest boundary left, slot 1 the next.
    logic [2:0]         phase_q;
    logic [30:0]        first_q;
    logic [30:0]        second_q;
    logic [30:0]        rest_q;
    logic [COLUMNS-1:0] load_q;
    logic               valley_job_q;

    logic [2:0]         phase_next;
    logic [30:0]        first_next;
    logic [30:0]        second_next;
    logic [30:0]        rest_next;
    logic [COLUMNS-1:0] load_next;
    logic [SLOTS-1:0]   issue;
    logic               last_issue;
    logic [30:0]        start_set;
    logic [30:0]        start_first;
    logic [30:0]        start_second;

    assign start_set    = split ? (unpicked_q & ~winner_onehot) : '1;
    assign start_first  = lowest_set(start_set);
    assign start_second = (SLOTS > 1) ? lowest_set(start_set & ~start_first) : '0;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            issue[s] = 1'b0;
            for (int k = 0; k < COLUMNS; k++) begin
                if ((k % SLOTS == s) && (3'(k / SLOTS) == phase_q)) begin
                    issue[s] = (state_q == ISSUE) && ((s == 0) ? (first_q != '0) : (second_q != '0));
                end
            end
        end
    end

    always_comb begin
        phase_next  = phase_q;
        first_next  = first_q;
        second_next = second_q;
        rest_next   = rest_q;
        if ((state_q == LOAD) || split) begin
            phase_next  = 3'd0;
            first_next  = start_first;
            second_next = start_second;
            rest_next   = start_set & ~start_first & ~start_second;
        end else if (state_q == ISSUE) begin
            phase_next = (phase_q == LAST_PHASE) ? 3'd0 : phase_q + 3'd1;
            if ((SLOTS > 1) && issue[SLOTS-1]) begin
                first_next  = lowest_set(rest_q);
                second_next = lowest_set(rest_q & ~first_next);
                rest_next   = rest_q & ~first_next & ~second_next;
            end else if ((SLOTS > 1) && issue[0]) begin
                first_next  = second_q;
                second_next = lowest_set(rest_q);
                rest_next   = rest_q & ~second_next;
            end else if (issue[0]) begin
                first_next  = lowest_set(rest_q);
                rest_next   = rest_q & ~first_next;
            end
        end
    end

    assign last_issue = issue[0] && (first_next == '0);

    always_comb begin
        for (int k = 0; k < COLUMNS; k++) begin
            load_next[k] = (state_next == ISSUE)
                        && (3'(k / SLOTS) == phase_next)
                        && ((k % SLOTS == 0) ? (first_next != '0) : (second_next != '0));
        end
        if (write_select_q[31]) begin
            load_next[0] = 1'b1;
        end
    end

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q      <= 3'd0;
            first_q      <= '0;
            second_q     <= '0;
            rest_q       <= '0;
            load_q       <= '0;
            valley_job_q <= 1'b0;
        end else begin
            phase_q      <= phase_next;
            first_q      <= first_next;
            second_q     <= (SLOTS > 1) ? second_next : '0;
            rest_q       <= rest_next;
            load_q       <= load_next;
            valley_job_q <= write_select_q[31];
        end
    end

    // ------------------------------------------------------------------
    // Issue buses
    // ------------------------------------------------------------------

    logic [SLOTS-1:0][31:0] bus_split;
    logic [SLOTS-1:0][31:0] bus_low;
    logic [SLOTS-1:0][31:0] bus_high;
    logic [SLOTS-1:0][27:0] bus_term;
    logic [SLOTS-1:0][4:0]  bus_boundary;
    logic [SLOTS-1:0][1:0]  bus_region;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            logic [30:0] onehot;
            onehot          = (s == 0) ? first_q : second_q;
            bus_split[s]    = '0;
            bus_low[s]      = '0;
            bus_high[s]     = '0;
            bus_term[s]     = '0;
            bus_region[s]   = '0;
            bus_boundary[s] = encode_boundary(onehot);
            for (int j = 0; j < 31; j++) begin
                if (onehot[j]) begin
                    bus_split[s] = bus_split[s] | word_q[j];
                end
            end
            for (int r = 0; r < REGIONS; r++) begin
                if ((onehot & region_mask_q[r]) != '0) begin
                    bus_low[s]    = bus_low[s] | region_low[r];
                    bus_high[s]   = bus_high[s] | region_high_q[r];
                    bus_term[s]   = bus_term[s] | region_term_q[r];
                    bus_region[s] = bus_region[s] | 2'(r);
                end
            end
        end

        // Boundary 0 in region [0, 32) leaves the whole valley on the
        // left side, so its left term is the whole-valley term.
        if (valley_job_q) begin
            bus_split[0]    = word_q[31];
            bus_low[0]      = 32'd0;
            bus_high[0]     = word_q[31];
            bus_term[0]     = '0;
            bus_boundary[0] = 5'd0;
            bus_region[0]   = 2'd0;
        end
    end

    // ------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------

    logic best_clear_q;

    srp_array #(
        .COLUMNS (COLUMNS)
    ) u_array (
        .clk               (search_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .load              (load_q),
        .split_count       (bus_split),
        .low_count         (bus_low),
        .high_count        (bus_high),
        .parent_term       (bus_term),
        .boundary          (bus_boundary),
        .region            (bus_region),
        .clear             (best_clear_q),
        .threshold_gain    ({threshold_q, 8'd0}),
        .valley_term_valid (valley_term_valid),
        .valley_term       (valley_term),
        .best_valid        (best_valid),
        .best_accept       (best_accept),
        .best_gain         (best_gain),
        .best_left         (best_left),
        .best_right        (best_right),
        .best_boundary     (best_boundary),
        .best_region       (best_region)
    );

    // ------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------

    always_comb begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (begin_slice) begin
                    state_next = LOAD;
                end
            end
            LOAD: begin
                if (write_select_q[30]) begin
                    state_next = ISSUE;
                end
            end
            ISSUE: begin
                if (last_issue) begin
                    state_next = TAIL;
                end
            end
            TAIL: begin
                if (tail_q == 4'd0) begin
                    state_next = DECIDE;
                end
            end
            DECIDE: begin
                if (split) begin
                    state_next = ISSUE;
                end else if (next_valley) begin
                    state_next = LOAD;
                end else if (decide) begin
                    state_next = FINISH;
                end
            end
            FINISH: begin
                if (slice_end) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            valley_q     <= 4'd0;
            pick_q       <= 2'd0;
            threshold_q  <= 16'd0;
            pick_limit_q <= 2'd0;
            tail_q       <= 4'd0;
            best_clear_q <= 1'b0;
        end else begin
            state_q      <= state_next;
            best_clear_q <= decide;
            if (begin_slice) begin
                valley_q     <= 4'd0;
                pick_q       <= 2'd0;
                threshold_q  <= threshold;
                pick_limit_q <= pick_limit;
            end else if (split) begin
                pick_q       <= pick_q + 2'd1;
            end else if (next_valley) begin
                valley_q     <= valley_q + 4'd1;
                pick_q       <= 2'd0;
            end
            if (last_issue) begin
                tail_q <= TAIL_CYCLES;
            end else if (tail_q != 4'd0) begin
                tail_q <= tail_q - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Result word
    // ------------------------------------------------------------------

    logic        last_of_valley;
    logic [31:0] word_next;

    assign last_of_valley = !best_accept || last_pick;

    always_comb begin
        word_next        = 32'd0;
        word_next[3:0]   = valley_q;
        word_next[5:4]   = pick_q;
        word_next[11]    = last_of_valley;
        word_next[12]    = last_of_valley && (valley_q == LAST_VALLEY);
        if (best_accept) begin
            word_next[10:6]  = best_boundary;
            // An accepted G lies in [0, 2^28), so floor(G / 4096) never
            // reaches the 65535 limit of the field.
            word_next[31:16] = best_gain[27:12];
        end
    end

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_data_q  <= 32'd0;
        end else if (decide) begin
            word_valid_q <= 1'b1;
            word_data_q  <= word_next;
        end else if (word_ready) begin
            word_valid_q <= 1'b0;
        end
    end

    assign word_valid = word_valid_q;
    assign word_data  = word_data_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // every pick has candidates, so a decision always has a best
    assert property (@(posedge clk) disable iff (!rst_n) !decide || best_valid);

endmodule
