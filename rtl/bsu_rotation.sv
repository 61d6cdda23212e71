// ------------------------------------------------------------------
// bsu_rotation.sv : row rotation of lane results onto bank ports
// ------------------------------------------------------------------

module bsu_rotation #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic [LANES*18-1:0]  lane_value,
    input  logic [LANES*4-1:0]   lane_magnitude,
    input  logic                 tag_read,
    input  logic                 tag_correct,
    input  logic                 tag_clear,
    input  logic                 tag_phase,
    input  logic [7:0]           tag_row,
    input  logic [3:0]           tag_slot,
    input  logic [9:0]           tag_range,
    output logic [15:0]          port_valid,
    output logic [63:0]          port_row,
    output logic [63:0]          port_slot,
    output logic [287:0]         port_value,
    output logic [63:0]          port_magnitude,
    output logic [159:0]         port_range,
    output logic                 correct_valid
);

    // ------------------------------------------------------------------
    // Tag register (K4)
    // ------------------------------------------------------------------

    // Bank b receives tap (b - rotate) mod 16 with rotate = (r - 7) mod 16.
    // The rotate amount, the taps whose rows exist and the row in bank of
    // every port depend on the tags alone, so they are prepared a stage
    // ahead of the lane results.
    logic             tag_special;
    logic             tag_any;
    logic [3:0]       rotate;
    logic [14:0]      tap_enable;
    logic [15:0][3:0] bank_row;
    logic [15:0]      special_valid;

    assign tag_special = tag_correct | tag_clear;
    assign tag_any = tag_read | tag_special;
    assign rotate = tag_row[3:0] + 4'd9;

    for (genvar t = 0; t < 15; t++) begin : g_tap
        localparam logic PHASE = 1'((t / LANES) % 2);

        logic [1:0] outside;

        // row r - 7 + t lies outside 0 to 255 when either bit is set
        assign outside = 2'(({2'b00, tag_row} + 10'(t) - 10'd7) >> 8);
        assign tap_enable[t] = tag_read & (tag_phase == PHASE) & (outside == 2'b00);
    end

    for (genvar b = 0; b < 16; b++) begin : g_bank
        logic [3:0] tap;
        logic [3:0] row_in_bank;

        assign tap = 4'(b) - rotate;
        assign row_in_bank = 4'(({2'b00, tag_row} + {6'd0, tap} - 10'd7) >> 4);
        assign bank_row[b] = tag_special ? tag_row[7:4] : row_in_bank;
        assign special_valid[b] = tag_clear | (tag_correct & (tag_row[3:0] == 4'(b)));
    end

    logic             tag_clk;
    logic [14:0]      tap_enable_q;
    logic [15:0]      special_valid_q;
    logic             special_q;
    logic             any_q;
    logic             correct_q;
    logic [3:0]       rotate_q;
    logic [15:0][3:0] bank_row_q;
    logic [3:0]       slot_q;
    logic [9:0]       range_q;

    bsu_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_any),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            tap_enable_q <= 15'd0;
            special_valid_q <= 16'd0;
            special_q <= 1'b0;
            any_q <= 1'b0;
            correct_q <= 1'b0;
        end else begin
            tap_enable_q <= tap_enable;
            special_valid_q <= special_valid;
            special_q <= tag_special;
            any_q <= tag_any;
            correct_q <= tag_correct;
        end
    end

    always_ff @(posedge tag_clk) begin
        rotate_q <= rotate;
        bank_row_q <= bank_row;
        slot_q <= tag_slot;
        range_q <= tag_range;
    end

    // ------------------------------------------------------------------
    // Taps by position
    // ------------------------------------------------------------------

    // Position t holds tap t, carried by lane t mod LANES in phase
    // t / LANES, as {valid, class, value}. A zero contribution is dropped.
    logic [15:0][22:0] position;

    for (genvar t = 0; t < 16; t++) begin : g_position
        localparam int LANE = t % LANES;

        logic [17:0] value;
        logic [3:0]  magnitude;

        assign value = lane_value[18*LANE +: 18];
        assign magnitude = lane_magnitude[4*LANE +: 4];

        // tap 15 is never applied
        if (t == 15) begin : g_unused
            assign position[t] = {1'b0, magnitude, value};
        end else begin : g_used
            assign position[t] = {tap_enable_q[t] & (value != 18'd0), magnitude, value};
        end
    end

    // ------------------------------------------------------------------
    // Rotate
    // ------------------------------------------------------------------

    logic [15:0][22:0] rotate1;
    logic [15:0][22:0] rotate2;
    logic [15:0][22:0] rotate4;
    logic [15:0][22:0] rotate8;

    for (genvar i = 0; i < 16; i++) begin : g_rotate
        assign rotate1[i] = rotate_q[0] ? position[(i + 15) % 16] : position[i];
        assign rotate2[i] = rotate_q[1] ? rotate1[(i + 14) % 16] : rotate1[i];
        assign rotate4[i] = rotate_q[2] ? rotate2[(i + 12) % 16] : rotate2[i];
        assign rotate8[i] = rotate_q[3] ? rotate4[(i + 8) % 16] : rotate4[i];
    end

    // ------------------------------------------------------------------
    // Port registers (K5)
    // ------------------------------------------------------------------

    // A correction or slot clear is sent as a valid operation with a
    // zero value, which the bank reads and clears. Port data loads in
    // every operation cycle, so that the gate enable comes from a flop.
    for (genvar b = 0; b < 16; b++) begin : g_port
        logic        valid;
        logic [17:0] value;
        logic        port_clk;
        logic        valid_q;
        logic [3:0]  row_q;
        logic [3:0]  port_slot_q;
        logic [17:0] value_q;
        logic [3:0]  magnitude_q;
        logic [9:0]  port_range_q;

        assign valid = rotate8[b][22] | special_valid_q[b];
        assign value = special_q ? 18'd0 : rotate8[b][17:0];

        bsu_clock_gate u_port_gate (
            .clk         (clk),
            .enable      (any_q),
            .test_enable (scan_en),
            .gated_clk   (port_clk)
        );

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= valid;
            end
        end

        always_ff @(posedge port_clk) begin
            row_q <= bank_row_q[b];
            port_slot_q <= slot_q;
            value_q <= value;
            magnitude_q <= rotate8[b][21:18];
            port_range_q <= range_q;
        end

        assign port_valid[b] = valid_q;
        assign port_row[4*b +: 4] = row_q;
        assign port_slot[4*b +: 4] = port_slot_q;
        assign port_value[18*b +: 18] = value_q;
        assign port_magnitude[4*b +: 4] = magnitude_q;
        assign port_range[10*b +: 10] = port_range_q;
    end

    // ------------------------------------------------------------------
    // Correction marker
    // ------------------------------------------------------------------

    logic correct_valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            correct_valid_q <= 1'b0;
        end else begin
            correct_valid_q <= correct_q;
        end
    end

    assign correct_valid = correct_valid_q;

endmodule
