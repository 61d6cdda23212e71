// ------------------------------------------------------------------
// bsu_lane_array.sv : accumulate lanes and their tag pipeline
// ------------------------------------------------------------------

module bsu_lane_array #(
    parameter int LANES = 16
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    // Tap 15 is never applied, so its bits have no load at 16 lanes.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [255:0]        column,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                issue_read,
    input  logic                issue_correct,
    input  logic                issue_clear,
    input  logic                issue_phase,
    input  logic [7:0]          issue_row,
    input  logic [3:0]          issue_slot,
    input  logic [15:0]         issue_estimate,
    input  logic [9:0]          issue_range,
    output logic [LANES*18-1:0] lane_value,
    output logic [LANES*4-1:0]  lane_magnitude,
    output logic                tag_read,
    output logic                tag_correct,
    output logic                tag_clear,
    output logic                tag_phase,
    output logic [7:0]          tag_row,
    output logic [3:0]          tag_slot,
    output logic [9:0]          tag_range
);

    // ------------------------------------------------------------------
    // Tags (K1 to K3)
    // ------------------------------------------------------------------

    logic        issue_any;
    logic        tag_clk;
    logic        read_k1_q;
    logic        read_k2_q;
    logic        read_k3_q;
    logic [2:0]  correct_q;
    logic [2:0]  clear_q;
    logic        phase_k1_q;
    logic [7:0]  row_k1_q;
    logic [3:0]  slot_k1_q;
    logic [9:0]  range_k1_q;
    logic [15:0] estimate_k1_q;
    logic        phase_k2_q;
    logic [7:0]  row_k2_q;
    logic [3:0]  slot_k2_q;
    logic [9:0]  range_k2_q;
    logic        phase_k3_q;
    logic [7:0]  row_k3_q;
    logic [3:0]  slot_k3_q;
    logic [9:0]  range_k3_q;

    assign issue_any = issue_read | issue_correct | issue_clear;

    bsu_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (issue_any),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            read_k1_q <= 1'b0;
            read_k2_q <= 1'b0;
            read_k3_q <= 1'b0;
            correct_q <= 3'd0;
            clear_q <= 3'd0;
        end else begin
            read_k1_q <= issue_read;
            read_k2_q <= read_k1_q;
            read_k3_q <= read_k2_q;
            correct_q <= {correct_q[1:0], issue_correct};
            clear_q <= {clear_q[1:0], issue_clear};
        end
    end

    always_ff @(posedge tag_clk) begin
        phase_k1_q <= issue_phase;
        row_k1_q <= issue_row;
        slot_k1_q <= issue_slot;
        range_k1_q <= issue_range;
        estimate_k1_q <= issue_estimate;
    end

    // later stages copy a held value, so they need no gate
    always_ff @(posedge clk) begin
        phase_k2_q <= phase_k1_q;
        row_k2_q <= row_k1_q;
        slot_k2_q <= slot_k1_q;
        range_k2_q <= range_k1_q;
        phase_k3_q <= phase_k2_q;
        row_k3_q <= row_k2_q;
        slot_k3_q <= slot_k2_q;
        range_k3_q <= range_k2_q;
    end

    // the rotation holds the K4 copy
    assign tag_read = read_k3_q;
    assign tag_correct = correct_q[2];
    assign tag_clear = clear_q[2];
    assign tag_phase = phase_k3_q;
    assign tag_row = row_k3_q;
    assign tag_slot = slot_k3_q;
    assign tag_range = range_k3_q;

    // ------------------------------------------------------------------
    // Lanes (K2 to K4)
    // ------------------------------------------------------------------

    // Lane l takes tap l + LANES * phase. A lane whose only tap is 15 is
    // not built.
    localparam int BUILT = (LANES < 15) ? LANES : 15;

    for (genvar l = 0; l < BUILT; l++) begin : g_lane
        logic [15:0] tap;

        if (LANES < 16) begin : g_phase
            assign tap = phase_k1_q ? column[16*(l+LANES) +: 16] : column[16*l +: 16];
        end else begin : g_single
            assign tap = column[16*l +: 16];
        end

        bsu_lane u_lane (
            .clk            (clk),
            .scan_en        (scan_en),
            .operand_enable (read_k1_q),
            .product_enable (read_k2_q),
            .tap            (tap),
            .estimate       (estimate_k1_q),
            .value          (lane_value[18*l +: 18]),
            .magnitude      (lane_magnitude[4*l +: 4])
        );
    end

    for (genvar l = BUILT; l < LANES; l++) begin : g_absent
        assign lane_value[18*l +: 18] = 18'd0;
        assign lane_magnitude[4*l +: 4] = 4'd0;
    end

endmodule
