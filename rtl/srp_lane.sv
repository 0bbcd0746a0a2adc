// ------------------------------------------------------------------
// srp_lane.sv
// Histogram lane with two-port SRAM and forwarding
// ------------------------------------------------------------------

module srp_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // record of the current beat
    input  logic        record_valid,
    input  logic [9:0]  record,

    // merge and clear reads
    input  logic        merge_valid,
    input  logic [8:0]  merge_address,
    output logic [31:0] merge_data,

    // memory BIST
    input  logic        clock_hold,
    input  logic        bist_enable,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic [31:0] bist_write_data,
    output logic [31:0] read_data
);

    localparam logic [3:0] OUTSIDE_VALLEY = 4'd15;

    logic        busy;
    logic        lane_enable;
    logic        lane_clk;
    logic        capture_enable;
    logic        capture_clk;

    logic        op_valid;
    logic [8:0]  op_address;

    logic        l0_valid;
    logic        l0_merge;
    logic        l0_class;
    logic [8:0]  l0_address;
    logic        l1_valid;
    logic        l1_merge;
    logic        l1_class;
    logic [8:0]  l1_address;
    logic        l2_valid;
    logic        l2_merge;
    logic        l2_class;
    logic [8:0]  l2_address;

    logic        write_valid;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        forward1_valid;
    logic [8:0]  forward1_address;
    logic [31:0] forward1_data;
    logic        forward2_valid;
    logic [8:0]  forward2_address;
    logic [31:0] forward2_data;

    logic        hit_write;
    logic        hit_forward1;
    logic        hit_forward2;
    logic [31:0] current_word;
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [31:0] next_word;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    assign busy = l0_valid | l1_valid | l2_valid | write_valid | forward1_valid | forward2_valid;

    assign lane_enable    = record_valid | merge_valid | busy | clock_hold;
    assign capture_enable = l2_valid & l2_merge;

    srp_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    srp_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // ------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------

    // Merge reads and records never arrive in the same cycle.
    assign op_valid   = merge_valid | (record_valid & (record[3:0] != OUTSIDE_VALLEY));
    assign op_address = merge_valid ? merge_address : {record[3:0], record[8:4]};

    // ------------------------------------------------------------------
    // Pipeline L0 to L2
    // ------------------------------------------------------------------

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            l0_valid       <= 1'b0;
            l1_valid       <= 1'b0;
            l2_valid       <= 1'b0;
            write_valid    <= 1'b0;
            forward1_valid <= 1'b0;
            forward2_valid <= 1'b0;
        end else begin
            l0_valid       <= op_valid;
            l1_valid       <= l0_valid;
            l2_valid       <= l1_valid;
            write_valid    <= l2_valid;
            forward1_valid <= write_valid;
            forward2_valid <= forward1_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        l0_merge   <= merge_valid;
        l0_class   <= record[9];
        l0_address <= op_address;

        l1_merge   <= l0_merge;
        l1_class   <= l0_class;
        l1_address <= l0_address;

        l2_merge   <= l1_merge;
        l2_class   <= l1_class;
        l2_address <= l1_address;
    end

    // ------------------------------------------------------------------
    // Forwarding and increment
    // ------------------------------------------------------------------

    // Port A is written from the write register one cycle after L2, so a
    // word read at L0 can miss the three newer updates still in the write
    // and forwarding registers, the oldest of them written on the same edge
    // as the read. The newest match wins.
    assign hit_write    = write_valid & (write_address == l2_address);
    assign hit_forward1 = forward1_valid & (forward1_address == l2_address);
    assign hit_forward2 = forward2_valid & (forward2_address == l2_address);

    always_comb begin
        if (hit_write) begin
            current_word = write_data;
        end else if (hit_forward1) begin
            current_word = forward1_data;
        end else if (hit_forward2) begin
            current_word = forward2_data;
        end else begin
            current_word = read_data;
        end
    end

    assign count_old = l2_class ? current_word[31:16] : current_word[15:0];
    assign count_new = count_old + 16'd1;

    // merge and clear reads leave the word at zero
    always_comb begin
        if (l2_merge) begin
            next_word = 32'd0;
        end else if (l2_class) begin
            next_word = {count_new, current_word[15:0]};
        end else begin
            next_word = {current_word[31:16], count_new};
        end
    end

    always_ff @(posedge lane_clk) begin
        write_address    <= l2_address;
        write_data       <= next_word;

        forward1_address <= write_address;
        forward1_data    <= write_data;

        forward2_address <= forward1_address;
        forward2_data    <= forward1_data;
    end

    // ------------------------------------------------------------------
    // Merge read data
    // ------------------------------------------------------------------

    always_ff @(posedge capture_clk) begin
        merge_data <= current_word;
    end

    // ------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------

    srp_sram_2p u_ram (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .read_en         (l0_valid),
        .read_address    (l0_address),
        .write_en        (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .bist_enable     (bist_enable),
        .bist_read       (bist_read),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (read_data)
    );

endmodule
