// ------------------------------------------------------------------
// srp_ring_node.sv
// Ring register, setup register and ring-side handshakes
// ------------------------------------------------------------------

module srp_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        main_rst_n,
    input  logic        link_rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_out,
    output logic [15:0] held_threshold,
    output logic [1:0]  held_pick_limit,
    output logic        held_bist_run,
    output logic        held_valid,
    output logic        setup_request,
    input  logic        setup_ack,
    input  logic        setup_landed,
    input  logic [31:0] status_bus,
    input  logic        status_request,
    output logic        status_ack
);

    // ------------------------------------------------------------------
    // Ring register
    // ------------------------------------------------------------------

    logic [31:0] ring_data;
    logic [31:0] status_q;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_data <= '0;
        end else if (ring_capture) begin
            ring_data <= status_q;
        end else if (ring_shift) begin
            ring_data <= {ring_in, ring_data[31:1]};
        end
    end

    assign ring_out = ring_data[0];

    // ------------------------------------------------------------------
    // Setup transfer to clk
    // ------------------------------------------------------------------

    logic        ack_seen;
    logic        landed_seen;
    logic        clear_q;
    logic        ready_q;
    logic        send_q;
    logic        pending_q;
    logic [18:0] pending_data_q;
    logic        launch_q;
    logic        request_q;
    logic [15:0] threshold_q;
    logic [1:0]  pick_limit_q;
    logic        bist_run_q;
    logic        valid_q;

    logic idle;
    logic write;
    logic bist_acked;
    logic start;

    srp_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (setup_ack),
        .q     (ack_seen)
    );

    srp_sync u_landed_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (setup_landed),
        .q     (landed_seen)
    );

    // A transfer is in flight from the data load until its acknowledge
    // returns. An update made then waits in the pending register.
    assign idle       = !launch_q && (request_q == ack_seen);
    assign write      = ring_update && idle;
    assign bist_acked = !send_q && !pending_q && bist_run_q;
    assign start      = idle && ready_q && !clear_q && !write
                        && (send_q || pending_q || bist_acked || !landed_seen);

    // first cycle out of ring reset
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            clear_q <= 1'b1;
        end else begin
            clear_q <= 1'b0;
        end
    end

    // both domains out of reset
    always_ff @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    // The held bus has no reset, so a ring reset never changes it under a
    // clk-side capture. Valid is cleared on every ring_clk edge of the ring
    // reset and of the first cycle after release, unless an update arrives
    // in that cycle. A capture under way ends within four clk cycles of the
    // request toggle, before the next ring_clk edge.
    // A BIST request that rst_n meets before its transfer lands is dropped,
    // since ready_q is low from the reset until the first edge after it.
    always_ff @(posedge ring_clk) begin
        if (write) begin
            threshold_q  <= ring_data[15:0];
            pick_limit_q <= ring_data[18:17];
            bist_run_q   <= ring_data[16] & ready_q;
            valid_q     <= 1'b1;
        end else if (clear_q) begin
            bist_run_q  <= 1'b0;
            valid_q     <= 1'b0;
        end else if (!ready_q) begin
            bist_run_q  <= 1'b0;
        end else if (start && pending_q) begin
            threshold_q  <= pending_data_q[15:0];
            pick_limit_q <= pending_data_q[18:17];
            bist_run_q   <= pending_data_q[16];
            valid_q     <= 1'b1;
        end else if (start && bist_acked) begin
            bist_run_q  <= 1'b0;
        end
    end

    // update during a transfer
    always_ff @(posedge ring_clk) begin
        if (ring_update && !idle) begin
            pending_data_q <= ring_data[18:0];
        end else if (!ready_q) begin
            pending_data_q[16] <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending_q <= 1'b0;
        end else if (ring_update && !idle) begin
            pending_q <= 1'b1;
        end else if (write || start) begin
            pending_q <= 1'b0;
        end
    end

    // Comes out of reset set, so the ring sends its cleared setup.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            send_q <= 1'b1;
        end else if (write) begin
            send_q <= 1'b1;
        end else if (start) begin
            send_q <= 1'b0;
        end
    end

    // data settles one cycle ahead of the toggle
    always_ff @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            launch_q  <= 1'b0;
            request_q <= 1'b0;
        end else begin
            launch_q  <= start;
            request_q <= request_q ^ launch_q;
        end
    end

    assign held_threshold  = threshold_q;
    assign held_pick_limit = pick_limit_q;
    assign held_bist_run  = bist_run_q;
    assign held_valid     = valid_q;
    assign setup_request  = request_q;

    // ------------------------------------------------------------------
    // Status snapshot from clk
    // ------------------------------------------------------------------

    logic status_request_seen;
    logic status_seen_q;
    logic status_ack_q;
    logic status_take_q;

    srp_sync u_status_request_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // acknowledge leaves with the capture
    always_ff @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            status_seen_q <= 1'b0;
            status_ack_q  <= 1'b0;
        end else begin
            status_seen_q <= status_request_seen;
            status_ack_q  <= status_seen_q;
        end
    end

    // The capture strobe is a register outside the handshake reset. A
    // reset asserted near an edge can then only take the whole held word.
    always_ff @(posedge ring_clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            status_take_q <= 1'b0;
        end else begin
            status_take_q <= status_request_seen ^ status_seen_q;
        end
    end

    always_ff @(posedge ring_clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            status_q <= '0;
        end else if (status_take_q) begin
            status_q <= status_bus;
        end
    end

    assign status_ack = status_ack_q;

endmodule
