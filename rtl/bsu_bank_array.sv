// ------------------------------------------------------------------
// bsu_bank_array.sv : sixteen prediction banks, sweep and gather
// ------------------------------------------------------------------

module bsu_bank_array (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         hold,
    input  logic [15:0]  port_valid,
    input  logic [63:0]  port_row,
    input  logic [63:0]  port_slot,
    input  logic [287:0] port_value,
    input  logic [63:0]  port_magnitude,
    input  logic [159:0] port_range,
    input  logic         correct_valid,
    output logic         sweep_done,
    output logic [31:0]  prediction_entry
);

    // ------------------------------------------------------------------
    // Clear sweep
    // ------------------------------------------------------------------

    logic       sweep_active;
    logic [6:0] sweep_address_q;
    logic       sweep_done_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_address_q <= 7'd0;
            sweep_done_q <= 1'b0;
        end else if (!sweep_done_q) begin
            sweep_address_q <= sweep_address_q + 7'd1;
            sweep_done_q <= (sweep_address_q == 7'd127);
        end
    end

    assign sweep_active = !sweep_done_q;
    assign sweep_done = sweep_done_q;

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    logic [31:0] result [16];

    for (genvar b = 0; b < 16; b++) begin : g_bank
        bsu_bank u_bank (
            .clk              (clk),
            .reset            (reset),
            .scan_en          (scan_en),
            .hold             (hold),
            .update_valid     (port_valid[b]),
            .update_row       (port_row[4*b +: 4]),
            .update_slot      (port_slot[4*b +: 4]),
            .update_value     (port_value[18*b +: 18]),
            .update_magnitude (port_magnitude[4*b +: 4]),
            .update_range     (port_range[10*b +: 10]),
            .sweep_active     (sweep_active),
            .sweep_address    (sweep_address_q),
            .result           (result[b])
        );
    end

    // ------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------

    // Banks 0 to 7 and 8 to 15 form the two bank rows. A bank that did
    // not clear an entry in the cycle gives zero, so each row is an OR.
    logic [31:0] row_result [2];
    logic [31:0] row_result_q [2];

    always_comb begin
        row_result[0] = 32'd0;
        row_result[1] = 32'd0;
        for (int b = 0; b < 8; b++) begin
            row_result[0] = row_result[0] | result[b];
            row_result[1] = row_result[1] | result[b+8];
        end
    end

    always_ff @(posedge clk) begin
        row_result_q[0] <= row_result[0];
        row_result_q[1] <= row_result[1];
    end

    // correction marker, K5 to K10
    logic [4:0] correct_delay_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            correct_delay_q <= 5'd0;
        end else begin
            correct_delay_q <= {correct_delay_q[3:0], correct_valid};
        end
    end

    logic        entry_clk;
    logic [31:0] entry_q;

    bsu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (correct_delay_q[4]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_q <= row_result_q[0] | row_result_q[1];
    end

    assign prediction_entry = entry_q;

endmodule
