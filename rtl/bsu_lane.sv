// ------------------------------------------------------------------
// bsu_lane.sv : tap by intensity multiplier and contribution
// ------------------------------------------------------------------

module bsu_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        operand_enable,
    input  logic        product_enable,
    input  logic [15:0] tap,
    input  logic [15:0] estimate,
    output logic [17:0] value,
    output logic [3:0]  magnitude
);

    // ------------------------------------------------------------------
    // Operands (K2)
    // ------------------------------------------------------------------

    logic        operand_clk;
    logic [15:0] tap_q;
    logic [15:0] estimate_q;

    bsu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        tap_q <= tap;
        estimate_q <= estimate;
    end

    // ------------------------------------------------------------------
    // Partial products (K3)
    // ------------------------------------------------------------------

    // carry-save adder on whole rows
    function automatic logic [31:0] save_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        save_sum = a ^ b ^ c;
    endfunction

    function automatic logic [31:0] save_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        save_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [31:0] partial [16];
    logic [31:0] level1 [11];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    logic [31:0] product_sum;
    logic [31:0] product_carry;

    for (genvar i = 0; i < 16; i++) begin : g_partial
        assign partial[i] = {16'd0, tap_q & {16{estimate_q[i]}}} << i;
    end

    // sixteen rows to eleven
    for (genvar i = 0; i < 5; i++) begin : g_level1
        assign level1[2*i] = save_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
        assign level1[2*i+1] = save_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    assign level1[10] = partial[15];

    // eleven to eight
    for (genvar i = 0; i < 3; i++) begin : g_level2
        assign level2[2*i] = save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
        assign level2[2*i+1] = save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    assign level2[6] = level1[9];
    assign level2[7] = level1[10];

    // eight to six
    for (genvar i = 0; i < 2; i++) begin : g_level3
        assign level3[2*i] = save_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
        assign level3[2*i+1] = save_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    // six to four
    for (genvar i = 0; i < 2; i++) begin : g_level4
        assign level4[2*i] = save_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
        assign level4[2*i+1] = save_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end

    // four to two
    assign level5[0] = save_sum(level4[0], level4[1], level4[2]);
    assign level5[1] = save_carry(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];
    assign product_sum = save_sum(level5[0], level5[1], level5[2]);
    assign product_carry = save_carry(level5[0], level5[1], level5[2]);

    // The low twelve bits only give the carry into the contribution.
    logic         low_carry;
    logic         product_clk;
    logic [31:12] product_sum_q;
    logic [31:12] product_carry_q;
    logic         low_carry_q;

    assign low_carry = 1'(({1'b0, product_sum[11:0]} + {1'b0, product_carry[11:0]}) >> 12);

    bsu_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_sum_q <= product_sum[31:12];
        product_carry_q <= product_carry[31:12];
        low_carry_q <= low_carry;
    end

    // ------------------------------------------------------------------
    // Contribution and class (K4)
    // ------------------------------------------------------------------

    // The product is below 2^32, so the carry-save rows add modulo 2^32.
    // Its class is the leading one of product[29:14], or 15 when the
    // contribution saturates.
    logic [30:12] low_product;
    logic         high_carry;
    logic [31:12] product;
    logic         saturated;
    logic [17:0]  contribution;
    logic [3:0]   leading;
    logic [3:0]   contribution_magnitude;
    logic [17:0]  value_q;
    logic [3:0]   magnitude_q;

    // bit 31 is added alone, since its carry out wraps
    bsu_adder #(
        .WIDTH (19)
    ) u_adder (
        .a        (product_sum_q[30:12]),
        .b        (product_carry_q[30:12]),
        .carry_in (low_carry_q),
        .sum      (low_product),
        .carry    (high_carry)
    );

    assign product = {product_sum_q[31] ^ product_carry_q[31] ^ high_carry, low_product};

    assign saturated = |product[31:30];
    assign contribution = saturated ? 18'h3ffff : product[29:12];

    always_comb begin
        leading = 4'd0;
        for (int i = 1; i < 16; i++) begin
            if (product[14+i]) begin
                leading = 4'(i);
            end
        end
    end

    assign contribution_magnitude = saturated ? 4'd15 : leading;

    // Result registers run every cycle. Their inputs only change after a
    // gated product load, and the valid bit travels in the lane array.
    always_ff @(posedge clk) begin
        value_q <= contribution;
        magnitude_q <= contribution_magnitude;
    end

    assign value = value_q;
    assign magnitude = magnitude_q;

endmodule
