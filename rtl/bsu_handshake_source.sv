// ------------------------------------------------------------------
// bsu_handshake_source.sv : request side of a four-phase handshake
// ------------------------------------------------------------------

module bsu_handshake_source (
    input  logic clk,
    input  logic reset,
    input  logic start,
    input  logic acknowledge,
    output logic request,
    output logic idle,
    output logic acknowledged
);

    logic request_q;
    logic acknowledge_seen;

    // acknowledge from the other domain
    bsu_sync u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // request
    always_ff @(posedge clk) begin
        if (reset) begin
            request_q <= 1'b0;
        end else if (start) begin
            request_q <= 1'b1;
        end else if (acknowledge_seen) begin
            request_q <= 1'b0;
        end
    end

    assign request = request_q;
    assign idle = !request_q && !acknowledge_seen;
    assign acknowledged = request_q && acknowledge_seen;

endmodule
