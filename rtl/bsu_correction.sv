// ------------------------------------------------------------------
// bsu_correction.sv : prediction subtraction, bloom mark and output
// ------------------------------------------------------------------

module bsu_correction (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         pixel_accepted,

    // prediction entry, loaded at E0+43, class field unused
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  prediction_entry,
    // verilator lint_on UNUSEDSIGNAL

    // retiring pixel, loaded at E0+16
    input  logic [39:0]  raw_ret0,
    input  logic [39:0]  raw_ret1,
    input  logic         retire_enable,
    input  logic         retire_started,
    input  logic         retire_row_valid,
    input  logic         retire_first_row,
    input  logic [15:0]  retire_gate,
    input  logic [11:0]  retire_threshold,

    // pixel port
    output logic         pix_out_valid,
    output logic         pix_out_col_start,
    output logic [39:0]  pix_out_ret0,
    output logic [39:0]  pix_out_ret1,

    output logic [15:0]  count_bloom
);

    // ------------------------------------------------------------------
    // Stage strobes
    // ------------------------------------------------------------------

    logic       middle_strobe;
    logic       entry_strobe;
    logic [4:0] late_q;

    bsu_pulse_delay #(
        .DELAY (21)
    ) u_middle_delay (
        .clk       (clk),
        .reset     (reset),
        .pulse_in  (pixel_accepted),
        .pulse_out (middle_strobe)
    );

    bsu_pulse_delay #(
        .DELAY (21)
    ) u_entry_delay (
        .clk       (clk),
        .reset     (reset),
        .pulse_in  (middle_strobe),
        .pulse_out (entry_strobe)
    );

    // late_q[i] loads its stage at edge E0+44+i
    always_ff @(posedge clk) begin
        if (reset) begin
            late_q <= '0;
        end else begin
            late_q <= {late_q[3:0], entry_strobe};
        end
    end

    logic difference_load;
    logic decision_load;
    logic output_load;

    assign difference_load = late_q[0];
    assign decision_load   = late_q[1];
    assign output_load     = late_q[4] & retire_started;

    logic difference_clk;
    logic output_clk;

    bsu_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (difference_load),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    bsu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------
    // Per-return correction
    // ------------------------------------------------------------------

    logic [9:0]  predicted_range;
    logic [17:0] predicted_value;
    logic [15:0] target_range;
    logic        predicted_q;

    assign predicted_range = prediction_entry[31:22];
    assign predicted_value = prediction_entry[17:0];
    assign target_range    = {predicted_range, 6'd32};

    always_ff @(posedge difference_clk) begin
        predicted_q <= (predicted_value != 18'd0);
    end

    logic [39:0] returns [2];
    logic [39:0] corrected [2];
    logic [1:0]  marked;

    assign returns[0] = raw_ret0;
    assign returns[1] = raw_ret1;

    for (genvar x = 0; x < 2; x++) begin : g_return

        logic [15:0] range_value;
        logic [11:0] intensity;

        assign range_value = returns[x][39:24];
        assign intensity   = returns[x][23:12];

        // E0+44: range offsets and residue
        // A residue that is not negative is at most 4095, so its sign and low
        // 12 bits are enough for the threshold compare and the clipping.
        logic [16:0] above_q;
        logic [15:0] below_q;
        logic        negative_q;
        logic [11:0] residue_q;

        always_ff @(posedge difference_clk) begin
            above_q    <= {1'b0, range_value} - {1'b0, target_range};
            below_q    <= target_range - range_value;
            negative_q <= {6'd0, intensity} < predicted_value;
            residue_q  <= intensity - predicted_value[11:0];
        end

        // E0+45: gate, threshold and clipped intensity
        logic [15:0] distance;
        logic        correct_q;
        logic        bloom_q;
        logic [11:0] intensity_q;

        assign distance = above_q[16] ? below_q : above_q[15:0];

        always_ff @(posedge clk) begin
            if (decision_load) begin
                correct_q   <= retire_enable & returns[x][0] & !returns[x][1] & predicted_q & (distance <= retire_gate);
                bloom_q     <= negative_q | (residue_q < retire_threshold);
                intensity_q <= negative_q ? 12'd0 : residue_q;
            end
        end

        // output return
        always_comb begin
            corrected[x] = returns[x];
            corrected[x][2] = 1'b0;
            if (correct_q) begin
                corrected[x][23:12] = bloom_q ? 12'd0 : intensity_q;
                corrected[x][2]     = bloom_q;
            end
            if (!retire_row_valid) begin
                corrected[x] = '0;
            end
        end

        assign marked[x] = corrected[x][2];

    end

    // ------------------------------------------------------------------
    // Output registers, E0+48
    // ------------------------------------------------------------------

    logic        valid_q;
    logic        col_start_q;
    logic [39:0] ret0_q;
    logic [39:0] ret1_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q     <= 1'b0;
            col_start_q <= 1'b0;
        end else begin
            valid_q <= output_load;
            if (output_load) begin
                col_start_q <= retire_first_row;
            end
        end
    end

    always_ff @(posedge output_clk) begin
        ret0_q <= corrected[0];
        ret1_q <= corrected[1];
    end

    assign pix_out_valid     = valid_q;
    assign pix_out_col_start = col_start_q;
    assign pix_out_ret0      = ret0_q;
    assign pix_out_ret1      = ret1_q;

    // ------------------------------------------------------------------
    // Bloom counter
    // ------------------------------------------------------------------

    logic [1:0] marks_loaded;

    assign marks_loaded = output_load ? {1'b0, marked[0]} + {1'b0, marked[1]} : 2'd0;

    bsu_status_counter u_bloom_counter (
        .clk       (clk),
        .reset     (reset),
        .increment (marks_loaded),
        .count     (count_bloom)
    );

endmodule
