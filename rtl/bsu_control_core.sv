// ------------------------------------------------------------------
// bsu_control_core.sv : core side of the control handshakes
// ------------------------------------------------------------------

module bsu_control_core (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         commit_request,
    input  logic [285:0] commit_handover,
    output logic         commit_acknowledge,
    output logic         commit_received,
    output logic         cfg_pending,
    output logic         cfg_enable,
    output logic         cfg_table,
    output logic [7:0]   cfg_knee,
    output logic [7:0]   cfg_slope,
    output logic [15:0]  cfg_gate,
    output logic [11:0]  cfg_threshold,
    output logic [239:0] cfg_edges,
    input  logic         cfg_apply,
    input  logic         kernel_load_request,
    output logic         kernel_acknowledge,
    output logic         kernel_request,
    input  logic         kernel_written,
    input  logic         snapshot_request,
    output logic         snapshot_acknowledge,
    output logic [63:0]  snapshot,
    input  logic [15:0]  count_early,
    input  logic [15:0]  count_long,
    input  logic [15:0]  count_seeds,
    input  logic [15:0]  count_bloom
);

    // ------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------

    logic         commit_capture;
    logic         pending_clk;
    logic         cfg_pending_q;
    logic         commit_received_q;
    logic [285:0] pending_q;

    bsu_handshake_sink u_commit_handshake (
        .clk         (clk),
        .reset       (reset),
        .request     (commit_request),
        .done        (commit_capture),
        .active      (commit_capture),
        .acknowledge (commit_acknowledge)
    );

    // pending register, no reset
    bsu_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (commit_capture),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_q <= commit_handover;
    end

    // A capture at the edge of an apply wins, because the pixel path has
    // taken the older settings at that edge.
    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_pending_q <= 1'b0;
            commit_received_q <= 1'b0;
        end else begin
            if (commit_capture) begin
                cfg_pending_q <= 1'b1;
            end else if (cfg_apply) begin
                cfg_pending_q <= 1'b0;
            end
            if (commit_capture) begin
                commit_received_q <= 1'b1;
            end
        end
    end

    assign cfg_pending = cfg_pending_q;
    assign commit_received = commit_received_q;
    assign cfg_enable = pending_q[0];
    assign cfg_table = pending_q[1];
    assign cfg_knee = pending_q[9:2];
    assign cfg_slope = pending_q[17:10];
    assign cfg_gate = pending_q[33:18];
    assign cfg_threshold = pending_q[45:34];
    assign cfg_edges = pending_q[285:46];

    // ------------------------------------------------------------------
    // Kernel write
    // ------------------------------------------------------------------

    bsu_handshake_sink u_kernel_handshake (
        .clk         (clk),
        .reset       (reset),
        .request     (kernel_load_request),
        .done        (kernel_written),
        .active      (kernel_request),
        .acknowledge (kernel_acknowledge)
    );

    // ------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------

    logic        snapshot_capture;
    logic        snapshot_clk;
    logic [63:0] snapshot_q;

    bsu_handshake_sink u_snapshot_handshake (
        .clk         (clk),
        .reset       (reset),
        .request     (snapshot_request),
        .done        (snapshot_capture),
        .active      (snapshot_capture),
        .acknowledge (snapshot_acknowledge)
    );

    // snapshot register, no reset
    bsu_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot_q <= {count_bloom, count_seeds, count_long, count_early};
    end

    assign snapshot = snapshot_q;

    // Snapshot register held from each acknowledge until the request falls,
    // because the ring copies it on the edge that drops the request.
    // Synthesis drops this check, which drives no port.
    logic        snapshot_held = 1'b0;
    logic        snapshot_acknowledge_last = 1'b0;
    logic [63:0] snapshot_value = '0;

    always @(negedge clk) begin
        if (snapshot_request !== 1'b1) begin
            snapshot_held = 1'b0;
        end else if (snapshot_held) begin
            snapshot_register_held : assert (snapshot_q == snapshot_value);
        end else if (snapshot_acknowledge === 1'b1 && snapshot_acknowledge_last !== 1'b1) begin
            snapshot_held = 1'b1;
            snapshot_value = snapshot_q;
        end
        snapshot_acknowledge_last = snapshot_acknowledge;
    end

    // Also at the fall itself, which can come within half a cycle of a rewrite.
    always @(negedge snapshot_request) begin
        if (snapshot_held) begin
            snapshot_register_held_at_fall : assert (snapshot_q == snapshot_value);
        end
    end

endmodule
