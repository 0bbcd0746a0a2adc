// ------------------------------------------------------------------
// srp_ring.sv
// Register ring node with setup and status crossings
// ------------------------------------------------------------------

module srp_ring (
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_out,
    output logic [15:0] setup_threshold,
    output logic [1:0]  setup_pick_limit,
    output logic        setup_valid,
    output logic        setup_landed,
    output logic        bist_request,
    input  logic [31:0] status
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic ring_domain_rst_n;
    logic main_seen_rst_n;
    logic ring_seen_rst_n;
    logic ring_link_rst_n;
    logic clk_link_rst_n;

    srp_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_domain_rst_n)
    );

    srp_reset_sync u_main_reset (
        .clk         (ring_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (main_seen_rst_n)
    );

    srp_reset_sync u_ring_reset_clk (
        .clk         (clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_seen_rst_n)
    );

    // handshake halves clear while either reset is asserted
    assign ring_link_rst_n = ring_domain_rst_n & main_seen_rst_n;
    assign clk_link_rst_n  = clk_rst_n & ring_seen_rst_n;

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    logic [15:0] held_threshold;
    logic [1:0]  held_pick_limit;
    logic        held_bist_run;
    logic        held_valid;
    logic        setup_request;
    logic        setup_ack;
    logic [31:0] status_bus;
    logic        status_request;
    logic        status_ack;

    srp_ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .main_rst_n     (main_seen_rst_n),
        .link_rst_n     (ring_link_rst_n),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_capture   (ring_capture),
        .ring_update    (ring_update),
        .ring_out       (ring_out),
        .held_threshold  (held_threshold),
        .held_pick_limit (held_pick_limit),
        .held_bist_run   (held_bist_run),
        .held_valid     (held_valid),
        .setup_request  (setup_request),
        .setup_ack      (setup_ack),
        .setup_landed   (setup_landed),
        .status_bus     (status_bus),
        .status_request (status_request),
        .status_ack     (status_ack)
    );

    // ------------------------------------------------------------------
    // Clk side
    // ------------------------------------------------------------------

    srp_ring_bridge u_bridge (
        .clk             (clk),
        .clk_rst_n       (clk_rst_n),
        .link_rst_n      (clk_link_rst_n),
        .scan_en         (scan_en),
        .held_threshold   (held_threshold),
        .held_pick_limit  (held_pick_limit),
        .held_bist_run    (held_bist_run),
        .held_valid       (held_valid),
        .setup_request    (setup_request),
        .setup_ack        (setup_ack),
        .status          (status),
        .status_bus      (status_bus),
        .status_request  (status_request),
        .status_ack      (status_ack),
        .setup_threshold  (setup_threshold),
        .setup_pick_limit (setup_pick_limit),
        .setup_valid      (setup_valid),
        .setup_landed     (setup_landed),
        .bist_request     (bist_request)
    );

endmodule
