// ------------------------------------------------------------------
// srp.sv
// Soft-read placement engine top level
// ------------------------------------------------------------------

module srp (
    input  logic         clk,
    input  logic         rst_n,

    // cell stream
    input  logic [127:0] in_data,
    input  logic         in_valid,
    output logic         in_ready,

    // offset port
    output logic [31:0]  out_data,
    output logic         out_valid,
    input  logic         out_ready,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in,
    output logic         ring_out,
    input  logic         ring_shift,
    input  logic         ring_capture,
    input  logic         ring_update,

    // test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int LANES   = 8;
    localparam int STORES  = 2;
    localparam int COLUMNS = 4;

    logic         clk_rst_n;
    logic         lanes_clk;

    // ingest
    logic         beat_valid;
    logic [79:0]  beat_data;
    logic         slice_open;
    logic         slice_last;

    // lanes
    logic         lanes_enable;
    logic         lanes_hold;
    logic [255:0] lane_merge_data;
    logic [255:0] lane_read_data;

    // merge
    logic         merge_start;
    logic         merge_clear;
    logic         merge_store;
    logic         merge_busy;
    logic         merge_handover;
    logic         merge_done;
    logic         merge_lane_valid;
    logic [8:0]   merge_lane_address;
    logic [1:0]   merge_write_en;
    logic [8:0]   merge_address;
    logic [31:0]  merge_write_data;

    // stores
    logic [1:0]   store_read_en;
    logic [8:0]   store_address [STORES];
    logic [63:0]  store_read_data;

    // search and output
    logic         search_start;
    logic         search_select;
    logic         search_store;
    logic         search_busy;
    logic         search_done;
    logic         search_read_en;
    logic [8:0]   search_read_address;
    logic [31:0]  search_read_data;
    logic         word_valid;
    logic [31:0]  word_data;
    logic         word_ready;
    logic         slice_sent;
    logic         output_empty;

    // ring
    logic [15:0]  setup_threshold;
    logic [1:0]   setup_pick_limit;
    logic         setup_valid;
    logic         setup_landed;
    logic         bist_request;
    logic [31:0]  status;

    // memory BIST
    logic         bist_start;
    logic         bist_mode;
    logic         bist_finished;
    logic [9:0]   fail_map;
    logic         bist_enable;
    logic         bist_read;
    logic         bist_write;
    logic [8:0]   bist_address;
    logic [31:0]  bist_write_data;

    // scan chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------

    srp_reset_sync u_reset_clk (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (clk_rst_n)
    );

    // ------------------------------------------------------------------
    // Ingest
    // ------------------------------------------------------------------

    srp_ingest u_ingest (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .scan_en    (scan_en),
        .in_data    (in_data),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .slice_open (slice_open),
        .slice_last (slice_last)
    );

    // ------------------------------------------------------------------
    // Histogram lanes
    // ------------------------------------------------------------------

    // one gate for the whole lane region, each lane gates again below it
    srp_clock_gate u_gate_lanes (
        .clk         (clk),
        .enable      (lanes_enable),
        .test_enable (scan_en),
        .gated_clk   (lanes_clk)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        srp_lane u_lane (
            .clk             (lanes_clk),
            .rst_n           (clk_rst_n),
            .scan_en         (scan_en),
            .record_valid    (beat_valid),
            .record          (beat_data[10*k +: 10]),
            .merge_valid     (merge_lane_valid),
            .merge_address   (merge_lane_address),
            .merge_data      (lane_merge_data[32*k +: 32]),
            .clock_hold      (lanes_hold),
            .bist_enable     (bist_enable),
            .bist_read       (bist_read),
            .bist_write      (bist_write),
            .bist_address    (bist_address),
            .bist_write_data (bist_write_data),
            .read_data       (lane_read_data[32*k +: 32])
        );
    end

    // ------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------

    srp_merge u_merge (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .start            (merge_start),
        .clear            (merge_clear),
        .store_select     (merge_store),
        .busy             (merge_busy),
        .handover         (merge_handover),
        .done             (merge_done),
        .lane_valid       (merge_lane_valid),
        .lane_address     (merge_lane_address),
        .lane_data        (lane_merge_data),
        .store_write_en   (merge_write_en),
        .store_address    (merge_address),
        .store_write_data (merge_write_data)
    );

    // ------------------------------------------------------------------
    // Cumulative stores
    // ------------------------------------------------------------------

    // Merge writes one store while search reads the other, never the same.
    for (genvar j = 0; j < STORES; j++) begin : g_store
        assign store_read_en[j] = search_read_en & (search_store == j[0]);
        assign store_address[j] = merge_write_en[j] ? merge_address : search_read_address;

        srp_sram_1p u_store (
            .clk             (clk),
            .rst_n           (clk_rst_n),
            .scan_en         (scan_en),
            .read_en         (store_read_en[j]),
            .write_en        (merge_write_en[j]),
            .address         (store_address[j]),
            .write_data      (merge_write_data),
            .bist_enable     (bist_enable),
            .bist_read       (bist_read),
            .bist_write      (bist_write),
            .bist_address    (bist_address),
            .bist_write_data (bist_write_data),
            .read_data       (store_read_data[32*j +: 32])
        );
    end

    assign search_read_data = search_store ? store_read_data[63:32] : store_read_data[31:0];

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------

    srp_control u_control (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .in_valid         (in_valid),
        .first_beat       (in_data[15]),
        .in_ready         (in_ready),
        .beat_valid       (beat_valid),
        .slice_open       (slice_open),
        .slice_last       (slice_last),
        .lanes_enable     (lanes_enable),
        .lanes_hold       (lanes_hold),
        .merge_start      (merge_start),
        .merge_clear      (merge_clear),
        .merge_store      (merge_store),
        .merge_busy       (merge_busy),
        .merge_handover   (merge_handover),
        .merge_done       (merge_done),
        .merge_lane_valid (merge_lane_valid),
        .search_start     (search_start),
        .search_select    (search_select),
        .search_store     (search_store),
        .search_busy      (search_busy),
        .search_done      (search_done),
        .output_empty     (output_empty),
        .slice_sent       (slice_sent),
        .setup_valid      (setup_valid),
        .setup_landed     (setup_landed),
        .bist_request     (bist_request),
        .status           (status),
        .bist_start       (bist_start),
        .bist_mode        (bist_mode),
        .bist_finished    (bist_finished),
        .fail_map         (fail_map)
    );

    // ------------------------------------------------------------------
    // Search and output
    // ------------------------------------------------------------------

    srp_search #(
        .COLUMNS (COLUMNS)
    ) u_search (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .scan_en            (scan_en),
        .start              (search_start),
        .store_select       (search_select),
        .threshold          (setup_threshold),
        .pick_limit         (setup_pick_limit),
        .busy               (search_busy),
        .done               (search_done),
        .store_read_en      (search_read_en),
        .store_read_address (search_read_address),
        .store_read_data    (search_read_data),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_ready         (word_ready)
    );

    srp_output u_output (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .scan_en    (scan_en),
        .word_valid (word_valid),
        .word_data  (word_data),
        .out_ready  (out_ready),
        .word_ready (word_ready),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .slice_sent (slice_sent),
        .empty      (output_empty)
    );

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    srp_ring u_ring (
        .clk             (clk),
        .clk_rst_n       (clk_rst_n),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_out        (ring_out),
        .setup_threshold  (setup_threshold),
        .setup_pick_limit (setup_pick_limit),
        .setup_valid      (setup_valid),
        .setup_landed     (setup_landed),
        .bist_request     (bist_request),
        .status           (status)
    );

    // ------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------

    srp_mbist u_mbist (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
        .start           (bist_start),
        .bist_mode       (bist_mode),
        .finished        (bist_finished),
        .fail_map        (fail_map),
        .bist_enable     (bist_enable),
        .bist_read       (bist_read),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .lane_read_data  (lane_read_data),
        .store_read_data (store_read_data)
    );

endmodule
