// ------------------------------------------------------------------
// srp_column.sv
// n log n column scoring one candidate boundary
// ------------------------------------------------------------------

module srp_column (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // candidate, taken when load is high
    input  logic               load,
    input  logic [31:0]        split_count,
    input  logic [31:0]        low_count,
    input  logic [31:0]        high_count,
    input  logic [27:0]        parent_term,
    input  logic [4:0]         boundary,
    input  logic [1:0]         region,

    // scored candidate, valid for one cycle
    output logic               result_valid,
    // gain and right term as halves and the carry still owed to the upper half
    output logic [29:0]        result_gain,
    output logic               result_gain_carry,
    output logic [27:0]        result_left,
    output logic [27:0]        result_right,
    output logic               result_right_carry,
    output logic [4:0]         result_boundary,
    output logic [1:0]         result_region
);

    // load to the cycle that drops result_valid
    localparam logic [3:0] HOLD_CYCLES = 4'd12;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    logic [3:0] hold_q;
    logic       column_enable;
    logic       column_clk;
    logic       candidate_clk;

    assign column_enable = load | (hold_q != 4'd0);

    srp_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_enable),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    // Beside the column gate, not below it, so the search clock passes
    // two gates at most. load already implies column_enable.
    srp_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 4'd0;
        end else if (load) begin
            hold_q <= HOLD_CYCLES;
        end else if (hold_q != 4'd0) begin
            hold_q <= hold_q - 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Candidate register
    // ------------------------------------------------------------------

    logic [15:0]        split0_q;
    logic [15:0]        split1_q;
    logic [15:0]        low0_q;
    logic [15:0]        low1_q;
    logic [15:0]        high0_q;
    logic [15:0]        high1_q;
    logic [27:0]        parent_q;
    logic [4:0]         boundary_q;
    logic [1:0]         region_q;

    always_ff @(posedge candidate_clk) begin
        split0_q   <= split_count[15:0];
        split1_q   <= split_count[31:16];
        low0_q     <= low_count[15:0];
        low1_q     <= low_count[31:16];
        high0_q    <= high_count[15:0];
        high1_q    <= high_count[31:16];
        parent_q   <= parent_term;
        boundary_q <= boundary;
        region_q   <= region;
    end

    // ------------------------------------------------------------------
    // Operand sequence
    // ------------------------------------------------------------------

    // Steps 0 to 5 give l0, l1, l0 + l1, r0, r1, r0 + r1. The two sums
    // add the previous two operands, which are still in the registers.
    // The step is one-hot so that its bits drive the operand selects.
    logic [5:0]  step_q;
    logic [15:0] operand_q;
    logic [15:0] previous_q;
    logic [15:0] operand_a;
    logic [15:0] operand_b;
    logic        operand_subtract;
    logic [15:0] operand_next;
    logic [2:0]  step_number;

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 6'd0;
        end else begin
            step_q <= {step_q[4:0], load};
        end
    end

    assign operand_a = ({16{step_q[0]}} & split0_q)
                     | ({16{step_q[1]}} & split1_q)
                     | ({16{step_q[3]}} & high0_q)
                     | ({16{step_q[4]}} & high1_q)
                     | ({16{step_q[2] | step_q[5]}} & previous_q);

    assign operand_b = ({16{step_q[0]}} & low0_q)
                     | ({16{step_q[1]}} & low1_q)
                     | ({16{step_q[3]}} & split0_q)
                     | ({16{step_q[4]}} & split1_q)
                     | ({16{step_q[2] | step_q[5]}} & operand_q);

    assign operand_subtract = !(step_q[2] | step_q[5]);
    assign operand_next     = operand_a + (operand_subtract ? ~operand_b : operand_b) + {15'd0, operand_subtract};

    always_comb begin
        step_number = 3'd0;
        for (int step = 0; step < 6; step++) begin
            if (step_q[step]) begin
                step_number = step_number | 3'(step);
            end
        end
    end

    always_ff @(posedge column_clk) begin
        operand_q  <= operand_next;
        previous_q <= operand_q;
    end

    // ------------------------------------------------------------------
    // Stage valid and step tags
    // ------------------------------------------------------------------

    logic       operand_valid_q;
    logic [2:0] operand_step_q;
    logic       normal_valid_q;
    logic [2:0] normal_step_q;
    logic       log_valid_q;
    logic [2:0] log_step_q;
    logic       partial_valid_q;
    logic [2:0] partial_step_q;
    logic       product_valid_q;

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid_q <= 1'b0;
            normal_valid_q  <= 1'b0;
            log_valid_q     <= 1'b0;
            partial_valid_q <= 1'b0;
            product_valid_q <= 1'b0;
            operand_step_q  <= 3'd0;
            normal_step_q   <= 3'd0;
            log_step_q      <= 3'd0;
            partial_step_q  <= 3'd0;
        end else begin
            operand_valid_q <= |step_q;
            normal_valid_q  <= operand_valid_q;
            log_valid_q     <= normal_valid_q;
            partial_valid_q <= log_valid_q;
            product_valid_q <= partial_valid_q;
            operand_step_q  <= step_number;
            normal_step_q   <= operand_step_q;
            log_step_q      <= normal_step_q;
            partial_step_q  <= log_step_q;
        end
    end

    // ------------------------------------------------------------------
    // Leading one and mantissa
    // ------------------------------------------------------------------

    logic [3:0]  leading_one;
    logic [6:0]  mantissa;
    logic [15:0] normal_n_q;
    logic [3:0]  normal_exponent_q;
    logic [6:0]  normal_index_q;

    always_comb begin
        leading_one = 4'd0;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            if (operand_q[bit_index]) begin
                leading_one = 4'(bit_index);
            end
        end
    end

    // shift the leading one to bit 15 and keep the seven bits below it
    assign mantissa = 7'((operand_q << (4'd15 - leading_one)) >> 8);

    always_ff @(posedge column_clk) begin
        normal_n_q        <= operand_q;
        normal_exponent_q <= leading_one;
        normal_index_q    <= mantissa;
    end

    // ------------------------------------------------------------------
    // Log table
    // ------------------------------------------------------------------

    logic [11:0] table_value;
    logic [15:0] log_n_q;
    logic [15:0] log_value_q;

    srp_log_table u_log_table (
        .index (normal_index_q),
        .value (table_value)
    );

    always_ff @(posedge column_clk) begin
        log_n_q     <= normal_n_q;
        log_value_q <= {normal_exponent_q, table_value};
    end

    // ------------------------------------------------------------------
    // Multiplier, two stages
    // ------------------------------------------------------------------

    // One 16x4 product per digit of L, summed in the next stage. Only the
    // low 30 bits of f are kept, since the accumulators wrap at 30 bits.
    logic [19:0] partial_q [4];
    logic [29:0] product;
    logic        negate;
    logic [29:0] addend_q;
    logic        negate_q;

    always_ff @(posedge column_clk) begin
        for (int digit = 0; digit < 4; digit++) begin
            partial_q[digit] <= log_n_q * log_value_q[4*digit +: 4];
        end
    end

    assign product = 30'({12'd0, partial_q[0]}
                       + {8'd0, partial_q[1], 4'd0}
                       + {4'd0, partial_q[2], 8'd0}
                       + {partial_q[3], 12'd0});

    // the gain subtracts f(l0 + l1) and f(r0 + r1), the entropy terms add them
    assign negate = (partial_step_q == 3'd2) || (partial_step_q == 3'd5);

    // step flags of the accumulate stage, decoded a stage early
    logic first_of_gain_q;
    logic first_of_side_q;
    logic capture_left_q;
    logic last_step_q;

    always_ff @(posedge column_clk) begin
        addend_q        <= negate ? ~product : product;
        negate_q        <= negate;
        first_of_gain_q <= (partial_step_q == 3'd0);
        first_of_side_q <= (partial_step_q == 3'd0) || (partial_step_q == 3'd3);
        capture_left_q  <= (partial_step_q == 3'd3);
        last_step_q     <= (partial_step_q == 3'd5);
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    // Every h(a, b) lies in [0, 2^28) because L(n) never decreases, so G
    // lies in (-2^29, 2^28). Both sums therefore run modulo 2^30 and 2^28
    // and end exact, whatever the partial sums do.
    //
    // Each sum is split in two halves to keep the loop short. The carry
    // out of the lower half enters the upper half one step later, and the
    // carry of the last step is completed after the column.
    logic [15:0] gain_low_sum;
    logic [14:0] gain_low_q;
    logic [14:0] gain_high_q;
    logic        gain_carry_q;
    logic [14:0] entropy_low_sum;
    logic [13:0] entropy_low_q;
    logic [13:0] entropy_high_q;
    logic        entropy_carry_q;
    logic [27:0] entropy_addend;
    logic [27:0] left_q;
    logic [4:0]  result_boundary_q;
    logic [1:0]  result_region_q;
    logic        result_valid_q;

    assign entropy_addend = ~addend_q[27:0];

    assign gain_low_sum    = (first_of_gain_q ? {1'b0, parent_q[14:0]} : {1'b0, gain_low_q})
                           + {1'b0, addend_q[14:0]}
                           + {15'd0, negate_q};
    assign entropy_low_sum = (first_of_side_q ? 15'd0 : {1'b0, entropy_low_q})
                           + {1'b0, entropy_addend[13:0]}
                           + {14'd0, ~negate_q};

    always_ff @(posedge column_clk) begin
        if (product_valid_q) begin
            gain_low_q      <= gain_low_sum[14:0];
            gain_carry_q    <= gain_low_sum[15];
            entropy_low_q   <= entropy_low_sum[13:0];
            entropy_carry_q <= entropy_low_sum[14];
            if (first_of_gain_q) begin
                gain_high_q <= {2'd0, parent_q[27:15]} + addend_q[29:15];
            end else begin
                gain_high_q <= gain_high_q + addend_q[29:15] + {14'd0, gain_carry_q};
            end
            if (first_of_side_q) begin
                entropy_high_q <= entropy_addend[27:14];
            end else begin
                entropy_high_q <= entropy_high_q + entropy_addend[27:14] + {13'd0, entropy_carry_q};
            end
        end
        if (product_valid_q && capture_left_q) begin
            left_q <= {entropy_high_q + {13'd0, entropy_carry_q}, entropy_low_q};
        end
        if (product_valid_q && first_of_gain_q) begin
            result_boundary_q <= boundary_q;
            result_region_q   <= region_q;
        end
    end

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= product_valid_q && last_step_q;
        end
    end

    assign result_valid       = result_valid_q;
    assign result_gain        = {gain_high_q, gain_low_q};
    assign result_gain_carry  = gain_carry_q;
    assign result_left        = left_q;
    assign result_right       = {entropy_high_q, entropy_low_q};
    assign result_right_carry = entropy_carry_q;
    assign result_boundary    = result_boundary_q;
    assign result_region      = result_region_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // a column takes a new candidate only on its last operand step
    assert property (@(posedge clk) disable iff (!rst_n) !load || (step_q[4:0] == 5'd0));

endmodule
