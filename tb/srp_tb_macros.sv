// ------------------------------------------------------------------
// srp_tb_macros.sv
// SRAM macro models with fault injection for the testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

// ------------------------------------------------------------------
// Fault and pin-rule controls, set by the testbench
// ------------------------------------------------------------------

package srp_tb_macro_pkg;

    localparam int MACROS = 10;

    typedef enum int {
        FAULT_NONE,
        FAULT_WRITE_STUCK,
        FAULT_READ_STUCK,
        FAULT_WRITE_ALIAS,
        FAULT_READ_ALIAS,
        FAULT_ALIAS
    } fault_kind_t;

    // macro m: lanes 0 to 7, stores 8 and 9, as in fail_map
    fault_kind_t fault_kind    [MACROS] = '{default: FAULT_NONE};
    int          fault_bit     [MACROS] = '{default: 0};
    bit          fault_value   [MACROS] = '{default: 1'b0};
    int          fault_victim  [MACROS] = '{default: 0};
    int          fault_partner [MACROS] = '{default: 0};

    // counts the falling clk edges, with rst_n as it was at each
    longint      sample       = 0;
    bit          sample_reset = 1'b1;
    bit          pins_watched = 1'b0;
    int          pin_errors   = 0;

    function automatic void clear_faults();
        for (int m = 0; m < MACROS; m++) begin
            fault_kind[m] = FAULT_NONE;
        end
    endfunction

    function automatic string macro_name(input int macro);
        return macro < 8 ? $sformatf("lane %0d", macro) : $sformatf("store %0d", macro - 8);
    endfunction

    function automatic string fault_text(input int macro);
        case (fault_kind[macro])
            FAULT_WRITE_STUCK: return $sformatf("%s write data bit %0d stuck at %0d", macro_name(macro),
                                                fault_bit[macro], fault_value[macro]);
            FAULT_READ_STUCK:  return $sformatf("%s read data bit %0d stuck at %0d", macro_name(macro),
                                                fault_bit[macro], fault_value[macro]);
            FAULT_WRITE_ALIAS: return $sformatf("%s writes to word %0d land in word %0d", macro_name(macro),
                                                fault_victim[macro], fault_partner[macro]);
            FAULT_READ_ALIAS:  return $sformatf("%s reads of word %0d return word %0d", macro_name(macro),
                                                fault_victim[macro], fault_partner[macro]);
            FAULT_ALIAS:       return $sformatf("%s address %0d selects word %0d", macro_name(macro),
                                                fault_victim[macro], fault_partner[macro]);
            default:           return $sformatf("%s fault-free", macro_name(macro));
        endcase
    endfunction

    // The RTL names the macros g_lane[k].u_lane.u_ram.u_macro and
    // g_store[j].u_store.u_macro. A flat netlist keeps that text inside an
    // escaped name, so the index is read from the instance path.
    function automatic int macro_index(input string path);
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "store[") begin
                return 8 + (path.getc(i + 6) - "0");
            end
            if (path.substr(i, i + 4) == "lane[") begin
                return path.getc(i + 5) - "0";
            end
        end
        return -1;
    endfunction

    function automatic logic [8:0] write_address(input int macro, input logic [8:0] address);
        if ((fault_kind[macro] == FAULT_WRITE_ALIAS || fault_kind[macro] == FAULT_ALIAS)
            && address == 9'(fault_victim[macro])) begin
            return 9'(fault_partner[macro]);
        end
        return address;
    endfunction

    function automatic logic [8:0] read_address(input int macro, input logic [8:0] address);
        if ((fault_kind[macro] == FAULT_READ_ALIAS || fault_kind[macro] == FAULT_ALIAS)
            && address == 9'(fault_victim[macro])) begin
            return 9'(fault_partner[macro]);
        end
        return address;
    endfunction

    function automatic logic [31:0] write_data(input int macro, input logic [31:0] data);
        logic [31:0] result;

        result = data;
        if (fault_kind[macro] == FAULT_WRITE_STUCK) begin
            result[fault_bit[macro]] = fault_value[macro];
        end
        return result;
    endfunction

    function automatic logic [31:0] read_data(input int macro, input logic [31:0] data);
        logic [31:0] result;

        result = data;
        if (fault_kind[macro] == FAULT_READ_STUCK) begin
            result[fault_bit[macro]] = fault_value[macro];
        end
        return result;
    endfunction

endpackage

// ------------------------------------------------------------------
// Pin rule of the macro datasheet
// ------------------------------------------------------------------

// No access in the cycle before or after a BIST_EN change. The pins are
// taken on the falling edge of clk, because the macro clocks are gated and
// would hide the cycles in between.
module srp_tb_macro_rule (
    input logic bist_enable,
    input logic access
);

    import srp_tb_macro_pkg::*;

    int   macro         = -1;
    logic enable_before = 1'b0;
    logic access_before = 1'b0;
    bit   reset_before  = 1'b1;

    initial begin
        macro = macro_index($sformatf("%m"));
    end

    always @(sample) begin
        if (pins_watched && !sample_reset && !reset_before && bist_enable != enable_before
            && (access || access_before)) begin
            pin_errors++;
            $display("[%0.3f ns] ERROR macro %s: access in the cycle next to a BIST_EN change", $realtime,
                     macro_name(macro));
        end
        enable_before = bist_enable;
        access_before = access;
        reset_before  = sample_reset;
    end

endmodule

// ------------------------------------------------------------------
// Two-port 512x32, port A and port B
// ------------------------------------------------------------------

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    import srp_tb_macro_pkg::*;

    logic [31:0] memory [512];
    int          macro = -1;

    initial begin
        macro = macro_index($sformatf("%m"));
    end

    // ------------------------------------------------------------------
    // BIST multiplexers
    // ------------------------------------------------------------------

    logic        a_clk;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic        b_clk;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [8:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;

    assign a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    assign b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
    assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    // a write with REN high also drives the written word out
    always @(posedge a_clk) begin
        logic [8:0]  address;
        logic [31:0] word;

        if (a_men && a_wen) begin
            address         = write_address(macro, a_addr);
            word            = (memory[address] & ~a_bm) | (write_data(macro, a_din) & a_bm);
            memory[address] <= word;
            if (a_ren) begin
                A_DOUT <= read_data(macro, word);
            end
        end else if (a_men && a_ren) begin
            A_DOUT <= read_data(macro, memory[read_address(macro, a_addr)]);
        end
    end

    always @(posedge b_clk) begin
        logic [8:0]  address;
        logic [31:0] word;

        if (b_men && b_wen) begin
            address         = write_address(macro, b_addr);
            word            = (memory[address] & ~b_bm) | (write_data(macro, b_din) & b_bm);
            memory[address] <= word;
            if (b_ren) begin
                B_DOUT <= read_data(macro, word);
            end
        end else if (b_men && b_ren) begin
            B_DOUT <= read_data(macro, memory[read_address(macro, b_addr)]);
        end
    end

    srp_tb_macro_rule u_rule (
        .bist_enable (A_BIST_EN | B_BIST_EN),
        .access      (A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN)
    );

endmodule

// ------------------------------------------------------------------
// Single-port 512x32
// ------------------------------------------------------------------

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    import srp_tb_macro_pkg::*;

    logic [31:0] memory [512];
    int          macro = -1;

    initial begin
        macro = macro_index($sformatf("%m"));
    end

    logic        a_clk;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;

    assign a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    always @(posedge a_clk) begin
        logic [8:0]  address;
        logic [31:0] word;

        if (a_men && a_wen) begin
            address         = write_address(macro, a_addr);
            word            = (memory[address] & ~a_bm) | (write_data(macro, a_din) & a_bm);
            memory[address] <= word;
            if (a_ren) begin
                A_DOUT <= read_data(macro, word);
            end
        end else if (a_men && a_ren) begin
            A_DOUT <= read_data(macro, memory[read_address(macro, a_addr)]);
        end
    end

    srp_tb_macro_rule u_rule (
        .bist_enable (A_BIST_EN),
        .access      (A_MEN | A_BIST_MEN)
    );

endmodule
