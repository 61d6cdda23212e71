// ------------------------------------------------------------------
// bsu_seed_detect.sv : seed test, range bin and intensity estimate
// ------------------------------------------------------------------

module bsu_seed_detect (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // accepted pixel, loaded at E0
    input  logic         pixel_accepted,
    input  logic [7:0]   row,
    input  logic [3:0]   column,
    input  logic [39:0]  ret0,
    input  logic [39:0]  ret1,

    // active settings
    input  logic         enable,
    input  logic         table_select,
    input  logic [7:0]   knee,
    input  logic [7:0]   slope,
    input  logic [239:0] edges,

    // seed parameters, loaded at E0+3
    output logic [1:0]   seed,
    output logic [15:0]  seed_estimate0,
    output logic [15:0]  seed_estimate1,
    output logic [3:0]   seed_bin0,
    output logic [3:0]   seed_bin1,
    output logic [9:0]   seed_range0,
    output logic [9:0]   seed_range1,
    output logic         seed_table,
    output logic [7:0]   pixel_row,
    output logic [3:0]   pixel_slot,

    output logic [15:0]  count_seeds
);

    // ------------------------------------------------------------------
    // Stage strobes
    // ------------------------------------------------------------------

    logic stage2_load_q;
    logic stage3_load_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_load_q <= 1'b0;
            stage3_load_q <= 1'b0;
        end else begin
            stage2_load_q <= pixel_accepted;
            stage3_load_q <= stage2_load_q;
        end
    end

    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;

    bsu_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pixel_accepted),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    bsu_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage2_load_q),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    bsu_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage3_load_q),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // ------------------------------------------------------------------
    // Per-return pipeline
    // ------------------------------------------------------------------

    logic [39:0] returns [2];
    logic [15:0] estimate_q [2];
    logic [3:0]  bin_q [2];
    logic [9:0]  range_q [2];
    logic [1:0]  seed_found;

    assign returns[0] = ret0;
    assign returns[1] = ret1;

    for (genvar x = 0; x < 2; x++) begin : g_return

        logic [15:0] range_value;
        logic [11:0] intensity;
        logic [7:0]  width;

        assign range_value = returns[x][39:24];
        assign intensity   = returns[x][23:12];
        assign width       = returns[x][11:4];

        // E1: edge compares and width excess
        logic [14:0] above_q;
        logic [7:0]  excess_q;
        logic        wide_q;
        logic [11:0] intensity1_q;
        logic [9:0]  range1_q;
        logic        seed1_q;

        always_ff @(posedge stage1_clk) begin
            for (int i = 0; i < 15; i++) begin
                above_q[i] <= range_value >= edges[16*i +: 16];
            end
            excess_q     <= width - knee;
            wide_q       <= width > knee;
            intensity1_q <= intensity;
            range1_q     <= range_value[15:6];
            seed1_q      <= enable & returns[x][0] & returns[x][1];
        end

        // E2: bin count and width product
        logic [3:0]  bin_count;
        logic [15:0] product_q;
        logic [3:0]  bin2_q;
        logic [11:0] intensity2_q;
        logic [9:0]  range2_q;
        logic        seed2_q;

        always_comb begin
            bin_count = '0;
            for (int i = 0; i < 15; i++) begin
                bin_count = bin_count + {3'd0, above_q[i]};
            end
        end

        always_ff @(posedge stage2_clk) begin
            product_q    <= wide_q ? excess_q * slope : 16'd0;
            bin2_q       <= bin_count;
            intensity2_q <= intensity1_q;
            range2_q     <= range1_q;
            seed2_q      <= seed1_q;
        end

        // E3: saturated estimate
        logic [16:0] estimate_sum;

        assign estimate_sum = {5'd0, intensity2_q} + {1'b0, product_q};

        always_ff @(posedge stage3_clk) begin
            estimate_q[x] <= estimate_sum[16] ? 16'hFFFF : estimate_sum[15:0];
            bin_q[x]      <= bin2_q;
            range_q[x]    <= range2_q;
        end

        assign seed_found[x] = seed2_q;

    end

    // ------------------------------------------------------------------
    // Outputs to the scheduler
    // ------------------------------------------------------------------

    logic [1:0] seed_q;
    logic       table_q;
    logic [7:0] row_q;
    logic [3:0] slot_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            seed_q <= '0;
        end else if (stage3_load_q) begin
            seed_q <= seed_found;
        end
    end

    always_ff @(posedge stage3_clk) begin
        table_q <= table_select;
        row_q   <= row;
        slot_q  <= column;
    end

    assign seed           = seed_q;
    assign seed_estimate0 = estimate_q[0];
    assign seed_estimate1 = estimate_q[1];
    assign seed_bin0      = bin_q[0];
    assign seed_bin1      = bin_q[1];
    assign seed_range0    = range_q[0];
    assign seed_range1    = range_q[1];
    assign seed_table     = table_q;
    assign pixel_row      = row_q;
    assign pixel_slot     = slot_q;

    // ------------------------------------------------------------------
    // Seed counter
    // ------------------------------------------------------------------

    logic [1:0] seeds_loaded;

    assign seeds_loaded = stage3_load_q ? {1'b0, seed_found[0]} + {1'b0, seed_found[1]} : 2'd0;

    bsu_status_counter u_seed_counter (
        .clk       (clk),
        .reset     (reset),
        .increment (seeds_loaded),
        .count     (count_seeds)
    );

endmodule
