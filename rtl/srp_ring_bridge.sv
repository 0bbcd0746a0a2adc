// ------------------------------------------------------------------
// srp_ring_bridge.sv
// Clk-side end of the setup and status crossings
// ------------------------------------------------------------------

module srp_ring_bridge (
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        link_rst_n,
    input  logic        scan_en,
    input  logic [15:0] held_threshold,
    input  logic [1:0]  held_pick_limit,
    input  logic        held_bist_run,
    input  logic        held_valid,
    input  logic        setup_request,
    output logic        setup_ack,
    input  logic [31:0] status,
    output logic [31:0] status_bus,
    output logic        status_request,
    input  logic        status_ack,
    output logic [15:0] setup_threshold,
    output logic [1:0]  setup_pick_limit,
    output logic        setup_valid,
    output logic        setup_landed,
    output logic        bist_request
);

    localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0400;

    // ------------------------------------------------------------------
    // Setup capture
    // ------------------------------------------------------------------

    logic        request_seen;
    logic        request_seen_q;
    logic        ack_q;
    logic        take_q;
    logic        landed_q;
    logic        setup_clk;
    logic [15:0] threshold_q;
    logic [1:0]  pick_limit_q;
    logic        valid_q;
    logic        bist_run_q;
    logic        bist_run_last_q;

    srp_sync u_request_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (setup_request),
        .q     (request_seen)
    );

    // acknowledge leaves with the capture
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            request_seen_q <= 1'b0;
            ack_q          <= 1'b0;
        end else begin
            request_seen_q <= request_seen;
            ack_q          <= request_seen_q;
        end
    end

    // The capture strobe is a register outside the handshake reset. A
    // ring reset asserted near an edge can then only take the whole word.
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            take_q   <= 1'b0;
            landed_q <= 1'b0;
        end else begin
            take_q   <= request_seen ^ request_seen_q;
            landed_q <= landed_q | take_q;
        end
    end

    srp_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (take_q),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    // active setup
    always_ff @(posedge setup_clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            threshold_q  <= THRESHOLD_DEFAULT;
            pick_limit_q <= 2'd0;
            valid_q      <= 1'b0;
            bist_run_q  <= 1'b0;
        end else begin
            threshold_q  <= held_valid ? held_threshold : THRESHOLD_DEFAULT;
            pick_limit_q <= held_valid ? held_pick_limit : 2'd0;
            valid_q      <= held_valid;
            bist_run_q  <= held_valid & held_bist_run;
        end
    end

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            bist_run_last_q <= 1'b0;
        end else begin
            bist_run_last_q <= bist_run_q;
        end
    end

    assign setup_ack       = ack_q;
    assign setup_threshold  = threshold_q;
    assign setup_pick_limit = pick_limit_q;
    assign setup_valid     = valid_q;
    assign setup_landed    = landed_q;
    assign bist_request    = bist_run_q & ~bist_run_last_q;

    // ------------------------------------------------------------------
    // Status snapshot to ring_clk
    // ------------------------------------------------------------------

    logic        status_ack_seen;
    logic        snapshot_q;
    logic        status_request_q;
    logic        status_clk;
    logic [31:0] status_hold_q;

    srp_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    // new snapshot as soon as the last one is acknowledged
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            snapshot_q       <= 1'b0;
            status_request_q <= 1'b0;
        end else begin
            snapshot_q       <= (status_request_q == status_ack_seen) && !snapshot_q;
            status_request_q <= status_request_q ^ snapshot_q;
        end
    end

    srp_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (snapshot_q),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    // held for the ring side, no reset
    always_ff @(posedge status_clk) begin
        status_hold_q <= status;
    end

    assign status_bus     = status_hold_q;
    assign status_request = status_request_q;

endmodule
