// ------------------------------------------------------------------
// bsu_handshake_sink.sv : acknowledge side of a four-phase handshake
// ------------------------------------------------------------------

module bsu_handshake_sink (
    input  logic clk,
    input  logic reset,
    input  logic request,
    input  logic done,
    output logic active,
    output logic acknowledge
);

    logic request_seen;
    logic acknowledge_q;

    // request from the other domain
    bsu_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // The acknowledge has no reset. A core reset that cleared it under a
    // request that is still high would answer that request a second time,
    // after the other domain may have sampled the first answer.
    always_ff @(posedge clk) begin
        if (done) begin
            acknowledge_q <= 1'b1;
        end else if (!request_seen) begin
            acknowledge_q <= 1'b0;
        end
    end

    assign active = request_seen && !acknowledge_q && !reset;
    assign acknowledge = acknowledge_q;

endmodule
