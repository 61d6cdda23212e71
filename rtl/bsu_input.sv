// ------------------------------------------------------------------
// bsu_input.sv : pixel acceptance, counters and active settings
// ------------------------------------------------------------------

module bsu_input (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // pixel port
    input  logic         pix_in_valid,
    input  logic         pix_in_col_start,
    input  logic [39:0]  pix_in_ret0,
    input  logic [39:0]  pix_in_ret1,

    // accepted pixel, loaded at E0
    output logic         pixel_accepted,
    output logic         column_start,
    output logic [7:0]   row,
    output logic [3:0]   column,
    output logic [39:0]  ret0,
    output logic [39:0]  ret1,

    // pending settings and readiness
    input  logic         sweep_done,
    input  logic         cfg_pending,
    input  logic         cfg_enable,
    input  logic         cfg_table,
    input  logic [7:0]   cfg_knee,
    input  logic [7:0]   cfg_slope,
    input  logic [15:0]  cfg_gate,
    input  logic [11:0]  cfg_threshold,
    input  logic [239:0] cfg_edges,
    output logic         cfg_apply,
    output logic         configured,

    // active settings
    output logic         enable,
    output logic         table_select,
    output logic [7:0]   knee,
    output logic [7:0]   slope,
    output logic [15:0]  gate,
    output logic [11:0]  threshold,
    output logic [239:0] edges,

    // status counters
    output logic [15:0]  count_early,
    output logic [15:0]  count_long
);

    // ------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------

    logic       configured_q;
    logic       spaced_q;
    logic [4:0] spacing_q;
    logic       start_held_q;
    logic       row_full_q;
    logic [7:0] row_q;
    logic [3:0] column_q;
    logic       accepted_q;
    logic       column_start_q;

    logic wake;
    logic live;
    logic starts;
    logic drop_early;
    logic drop_long;
    logic accept;

    // Acceptance is decided before E0 from the port strobes, because the
    // pending settings must be applied at the same edge at which the control
    // unit clears its pending flag.
    assign wake       = !configured_q & pix_in_col_start & sweep_done & cfg_pending;
    assign live       = pix_in_valid & !reset & (configured_q | wake);
    assign starts     = pix_in_col_start | start_held_q;
    assign drop_early = live & !spaced_q;
    assign drop_long  = live & spaced_q & !starts & row_full_q;
    assign accept     = live & spaced_q & (starts | !row_full_q);
    assign cfg_apply  = accept & starts & cfg_pending;

    // pixel spacing
    always_ff @(posedge clk) begin
        if (reset) begin
            spacing_q <= '0;
            spaced_q  <= 1'b1;
        end else if (accept) begin
            spacing_q <= '0;
            spaced_q  <= 1'b0;
        end else if (!spaced_q) begin
            spacing_q <= spacing_q + 5'd1;
            if (spacing_q == 5'd30) begin
                spaced_q <= 1'b1;
            end
        end
    end

    // row and column counters
    always_ff @(posedge clk) begin
        if (reset) begin
            row_q        <= '0;
            row_full_q   <= 1'b1;
            column_q     <= '0;
            start_held_q <= 1'b0;
        end else begin
            if (accept) begin
                row_q        <= starts ? 8'd0 : row_q + 8'd1;
                row_full_q   <= !starts & (row_q == 8'd254);
                start_held_q <= 1'b0;
            end else if (drop_early & pix_in_col_start) begin
                start_held_q <= 1'b1;
            end
            if (accept & starts) begin
                column_q <= column_q + 4'd1;
            end
        end
    end

    // strobes and ready flag
    always_ff @(posedge clk) begin
        if (reset) begin
            accepted_q     <= 1'b0;
            column_start_q <= 1'b0;
            configured_q   <= 1'b0;
        end else begin
            accepted_q     <= accept;
            column_start_q <= accept & starts;
            if (cfg_apply) begin
                configured_q <= 1'b1;
            end
        end
    end

    assign pixel_accepted = accepted_q;
    assign column_start   = column_start_q;
    assign row            = row_q;
    assign column         = column_q;
    assign configured     = configured_q;

    // ------------------------------------------------------------------
    // Input returns
    // ------------------------------------------------------------------

    logic        input_clk;
    logic [39:0] ret0_q;
    logic [39:0] ret1_q;

    bsu_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (pix_in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        ret0_q <= pix_in_ret0;
        ret1_q <= pix_in_ret1;
    end

    assign ret0 = ret0_q;
    assign ret1 = ret1_q;

    // ------------------------------------------------------------------
    // Active settings
    // ------------------------------------------------------------------

    logic         settings_clk;
    logic         enable_q;
    logic         table_q;
    logic [7:0]   knee_q;
    logic [7:0]   slope_q;
    logic [15:0]  gate_q;
    logic [11:0]  threshold_q;
    logic [239:0] edges_q;

    bsu_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (cfg_apply),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        enable_q    <= cfg_enable;
        table_q     <= cfg_table;
        knee_q      <= cfg_knee;
        slope_q     <= cfg_slope;
        gate_q      <= cfg_gate;
        threshold_q <= cfg_threshold;
        edges_q     <= cfg_edges;
    end

    assign enable       = enable_q;
    assign table_select = table_q;
    assign knee         = knee_q;
    assign slope        = slope_q;
    assign gate         = gate_q;
    assign threshold    = threshold_q;
    assign edges        = edges_q;

    // ------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------

    bsu_status_counter u_early_counter (
        .clk       (clk),
        .reset     (reset),
        .increment ({1'b0, drop_early}),
        .count     (count_early)
    );

    bsu_status_counter u_long_counter (
        .clk       (clk),
        .reset     (reset),
        .increment ({1'b0, drop_long}),
        .count     (count_long)
    );

endmodule
