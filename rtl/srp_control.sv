// ------------------------------------------------------------------
// srp_control.sv
// Slice sequencing, store ping-pong, BIST drain and status
// ------------------------------------------------------------------

module srp_control (
    input  logic        clk,
    input  logic        rst_n,

    // cell stream
    input  logic        in_valid,
    input  logic        first_beat,
    output logic        in_ready,

    // ingest
    input  logic        beat_valid,
    input  logic        slice_open,
    input  logic        slice_last,

    // lanes
    output logic        lanes_enable,
    output logic        lanes_hold,

    // merge
    output logic        merge_start,
    output logic        merge_clear,
    output logic        merge_store,
    input  logic        merge_busy,
    input  logic        merge_handover,
    input  logic        merge_done,
    input  logic        merge_lane_valid,

    // search
    output logic        search_start,
    output logic        search_select,
    output logic        search_store,
    input  logic        search_busy,
    input  logic        search_done,

    // output
    input  logic        output_empty,
    input  logic        slice_sent,

    // ring
    input  logic        setup_valid,
    input  logic        setup_landed,
    input  logic        bist_request,
    output logic [31:0] status,

    // memory BIST
    output logic        bist_start,
    input  logic        bist_mode,
    input  logic        bist_finished,
    input  logic [9:0]  fail_map
);

    logic        accept;
    logic        accept_last;
    logic        open_next;
    logic        hold_next;

    // lane pipeline stages after the operation select
    localparam logic [2:0] LANE_DEPTH = 3'd6;

    logic [2:0]  lanes_drain;

    logic        cleared;
    logic        clearing;
    logic        cleared_next;
    logic        clear_start;
    logic        merge_wait;
    logic        merge_wait_next;
    logic        slice_merge_start;

    logic        merge_target;
    logic        merged_store;
    logic [1:0]  store_full;
    logic        search_pending;
    logic        pending_store;

    logic        bist_busy;
    logic        bist_pending;
    logic        bist_pending_next;
    logic        bist_active;
    logic        bist_done;
    logic        bist_accept;
    logic        bist_cleanup_end;
    logic        drained;

    logic        running;
    logic [15:0] slice_count;

    // ------------------------------------------------------------------
    // Ingest window
    // ------------------------------------------------------------------

    assign accept      = in_valid & in_ready;
    assign accept_last = accept & slice_last;

    // slice still open after this cycle
    always_comb begin
        if (!accept) begin
            open_next = slice_open;
        end else if (slice_open) begin
            open_next = ~slice_last;
        end else begin
            open_next = first_beat;
        end
    end

    // After the last beat of a slice, in_ready stays low until the merge
    // presents its last lane read, which takes exactly 480 cycles when the
    // target store is free.
    assign merge_wait_next = accept_last | (merge_wait & ~merge_handover);

    assign cleared_next = (cleared & ~bist_start) | (clearing & merge_handover);

    assign bist_accept       = bist_request & ~bist_busy;
    assign bist_pending_next = (bist_pending & ~bist_start) | bist_accept;

    assign hold_next = merge_wait_next | ~cleared_next | ~setup_landed | bist_mode | (bist_pending_next & ~open_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready   <= 1'b0;
            merge_wait <= 1'b0;
        end else begin
            in_ready   <= ~hold_next;
            merge_wait <= merge_wait_next;
        end
    end

    // ------------------------------------------------------------------
    // Clear pass and merge start
    // ------------------------------------------------------------------

    // The lanes are cleared after reset and after every BIST.
    assign clear_start       = ~cleared & ~bist_active & ~merge_busy;
    assign slice_merge_start = merge_wait & ~merge_busy & ~store_full[merge_target];

    assign merge_start = clear_start | slice_merge_start;
    assign merge_clear = clear_start;
    assign merge_store = merge_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cleared  <= 1'b0;
            clearing <= 1'b0;
        end else begin
            cleared  <= cleared_next;
            clearing <= clear_start | (clearing & ~merge_handover);
        end
    end

    // ------------------------------------------------------------------
    // Store ping-pong and search start
    // ------------------------------------------------------------------

    // A store is full from the start of its merge until the search of that
    // slice has queued its last word.
    assign search_start  = search_pending & ~search_busy;
    assign search_select = pending_store;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_target   <= 1'b0;
            merged_store   <= 1'b0;
            store_full     <= '0;
            search_pending <= 1'b0;
            pending_store  <= 1'b0;
            search_store   <= 1'b0;
        end else begin
            if (slice_merge_start) begin
                merge_target <= ~merge_target;
                merged_store <= merge_target;
            end

            for (int j = 0; j < 2; j++) begin
                if (slice_merge_start && (merge_target == j[0])) begin
                    store_full[j] <= 1'b1;
                end else if (search_done && (search_store == j[0])) begin
                    store_full[j] <= 1'b0;
                end
            end

            if (merge_done) begin
                search_pending <= 1'b1;
                pending_store  <= merged_store;
            end else if (search_start) begin
                search_pending <= 1'b0;
            end

            if (search_start) begin
                search_store <= pending_store;
            end
        end
    end

    // ------------------------------------------------------------------
    // BIST drain
    // ------------------------------------------------------------------

    // BIST starts once no slice is open and every accepted slice has left
    // the merge, the search and the output queue. A store stays full until
    // its search is done, which covers the search itself.
    assign drained = bist_pending & ~slice_open & ~merge_wait & ~merge_busy & ~(|store_full) & output_empty;

    assign bist_start = drained;

    // a clear pass that ends with a request still pending is the one after reset
    assign bist_cleanup_end = bist_busy & ~bist_pending & clearing & merge_handover;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy    <= 1'b0;
            bist_pending <= 1'b0;
            bist_active  <= 1'b0;
            bist_done    <= 1'b0;
        end else begin
            bist_pending <= bist_pending_next;

            if (bist_accept) begin
                bist_busy <= 1'b1;
            end else if (bist_cleanup_end) begin
                bist_busy <= 1'b0;
            end

            if (bist_start) begin
                bist_active <= 1'b1;
            end else if (bist_finished) begin
                bist_active <= 1'b0;
            end

            if (bist_cleanup_end) begin
                bist_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane clock
    // ------------------------------------------------------------------

    // A lane stays busy for six cycles after its last record or merge
    // read, so the region's clock runs that long. Counting here keeps the
    // gate enable to a few local flops, where an OR of the lanes' busy
    // bits crossed the lane region and missed setup at the gate.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_drain <= 3'd0;
        end else if (beat_valid | merge_lane_valid) begin
            lanes_drain <= LANE_DEPTH;
        end else if (lanes_drain != 3'd0) begin
            lanes_drain <= lanes_drain - 3'd1;
        end
    end

    // Lane clocks run until the lanes are cleared, which spans reset, BIST
    // and the clear pass. The macro wrappers then sample every reset.
    assign lanes_hold   = ~cleared;
    assign lanes_enable = beat_valid | merge_lane_valid | (lanes_drain != 3'd0) | lanes_hold;

    // ------------------------------------------------------------------
    // Status word
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_count <= '0;
        end else if (slice_sent) begin
            slice_count <= slice_count + 16'd1;
        end
    end

    assign running = cleared & setup_landed;

    assign status = {slice_count,
                     1'b0,
                     fail_map,
                     |fail_map,
                     bist_done,
                     bist_busy,
                     running,
                     setup_valid & setup_landed};

endmodule
