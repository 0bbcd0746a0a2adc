// ------------------------------------------------------------------
// srp_lane.sv
// Histogram lane with two-port SRAM and collision registers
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

    logic        op_valid;
    logic [8:0]  op_address;

    logic        lane_enable;
    logic        lane_clk;
    logic        capture_enable;
    logic        capture_clk;
    logic        even_enable;
    logic        even_clk;
    logic        odd_enable;
    logic        odd_clk;

    logic        l0_valid;
    logic        l0_merge;
    logic        l0_class;
    logic [8:0]  l0_address;
    logic        l1_valid;
    logic        l1_merge;
    logic        l1_class;
    logic [8:0]  l1_address;
    logic        l1_collision;
    logic        l2_valid;
    logic        l2_merge;
    logic        l2_class;
    logic [8:0]  l2_address;
    logic        l2_collision;
    logic [1:0]  l2_previous_record;
    logic        l2_previous_clear;

    logic        parity;
    logic        collision;
    logic        previous_match;
    logic [31:0] collision_even;
    logic [31:0] collision_odd;
    logic [31:0] collision_word;

    logic [31:0] base_word;
    logic [1:0]  own_record;
    logic [1:0]  increment [2];
    logic [15:0] base_half [2];
    logic [15:0] sum_half  [2];
    logic [31:0] sum_word;
    logic [31:0] write_word;

    // ------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------

    // Merge reads and records never arrive in the same cycle.
    assign op_valid   = merge_valid | (record_valid & (record[3:0] != OUTSIDE_VALLEY));
    assign op_address = merge_valid ? merge_address : {record[3:0], record[8:4]};

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    assign lane_enable = op_valid | l0_valid | l1_valid | l2_valid | clock_hold;

    srp_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // The capture and collision gates take the lane's input clock and sit
    // beside the lane gate, so no path passes three gates.
    assign capture_enable = l2_valid & l2_merge;

    srp_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    assign even_enable = collision & ~parity;
    assign odd_enable  = collision & parity;

    srp_clock_gate u_gate_even (
        .clk         (clk),
        .enable      (even_enable),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    srp_clock_gate u_gate_odd (
        .clk         (clk),
        .enable      (odd_enable),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    // ------------------------------------------------------------------
    // Pipeline L0 to L2
    // ------------------------------------------------------------------

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            l0_valid <= 1'b0;
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            parity   <= 1'b0;
        end else begin
            l0_valid <= op_valid;
            l1_valid <= l0_valid;
            l2_valid <= l1_valid;
            parity   <= ~parity;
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
    // Address compares
    // ------------------------------------------------------------------

    // The read of L0 meets the write of L2 on the same edge, where the
    // macro gives no defined data. On a match the word that L2 writes is
    // kept in the collision register of this cycle's parity, and the flag
    // selects it two cycles later in L2.
    assign collision = l0_valid & l2_valid & (l0_address == l2_address);

    // The read of L1 has missed the write of L2.
    assign previous_match = l2_valid & (l1_address == l2_address);

    always_ff @(posedge lane_clk) begin
        l1_collision <= collision;
        l2_collision <= l1_collision;

        l2_previous_record[0] <= previous_match & ~l2_merge & ~l2_class;
        l2_previous_record[1] <= previous_match & ~l2_merge & l2_class;
        l2_previous_clear     <= previous_match & l2_merge;
    end

    // ------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------

    assign collision_word = parity ? collision_odd : collision_even;
    assign base_word      = l2_collision ? collision_word : read_data;

    assign own_record[0] = ~l2_merge & ~l2_class;
    assign own_record[1] = ~l2_merge & l2_class;

    // class 0 in bits 15:0, class 1 in bits 31:16
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            increment[h] = 2'(l2_previous_record[h]) + 2'(own_record[h]);
            base_half[h] = l2_previous_clear ? 16'd0 : base_word[16*h +: 16];
            sum_half[h]  = base_half[h] + 16'(increment[h]);
        end
    end

    assign sum_word = {sum_half[1], sum_half[0]};

    // merge and clear reads leave the word at zero
    assign write_word = l2_merge ? 32'd0 : sum_word;

    // ------------------------------------------------------------------
    // Collision registers
    // ------------------------------------------------------------------

    always_ff @(posedge even_clk) begin
        collision_even <= write_word;
    end

    always_ff @(posedge odd_clk) begin
        collision_odd <= write_word;
    end

    // ------------------------------------------------------------------
    // Merge read data
    // ------------------------------------------------------------------

    // A merge read adds nothing of its own, so the sum is the merged word.
    always_ff @(posedge capture_clk) begin
        merge_data <= sum_word;
    end

    // ------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------

    // Port A takes the word from the L2 logic, since its data setup is
    // negative and a write register would add a cycle to the hazard.
    srp_sram_2p u_ram (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .read_en         (l0_valid),
        .read_address    (l0_address),
        .write_en        (l2_valid),
        .write_address   (l2_address),
        .write_data      (write_word),
        .bist_enable     (bist_enable),
        .bist_read       (bist_read),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (read_data)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // collision word in use is the word written two cycles earlier
    assert property (@(posedge lane_clk) disable iff (!rst_n)
        !(l2_valid && l2_collision) ||
        ($past(l2_valid, 2) && ($past(l2_address, 2) == l2_address) &&
         (collision_word == $past(write_word, 2))));

    // read data is used only from a read that met no write of its address
    assert property (@(posedge lane_clk) disable iff (!rst_n)
        !(l2_valid && !l2_collision) ||
        !$past(l2_valid && (l2_address == l0_address), 2));

endmodule
