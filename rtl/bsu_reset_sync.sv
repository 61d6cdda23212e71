// ------------------------------------------------------------------
// bsu_reset_sync.sv : reset synchronizer with synchronous output
// ------------------------------------------------------------------

// The two retiming flops after the synchronizer have no clear, so the
// internal reset both starts and ends on a clock edge. An asynchronous
// assertion would otherwise reach the D-side reset gates at different
// times and let one register half-capture its reset.
module bsu_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset
);

    logic sync1_q;
    logic sync2_q;
    logic retime1_q;
    logic retime2_q;

    // synchronizer
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync1_q <= 1'b0;
            sync2_q <= 1'b0;
        end else begin
            sync1_q <= 1'b1;
            sync2_q <= sync1_q;
        end
    end

    // retiming
    always_ff @(posedge clk) begin
        retime1_q <= sync2_q;
        retime2_q <= retime1_q;
    end

    // test mode bypass
    assign reset = test_mode ? !reset_n_in : !retime2_q;

endmodule
