// ------------------------------------------------------------------
// bsu_pulse_delay.sv : pixel strobe delayed by a fixed count
// ------------------------------------------------------------------

// A down-counter replaces a long shift register. It holds one pulse at a
// time, which is enough because pixel strobes are at least 32 cycles apart
// and DELAY is at most 31.
module bsu_pulse_delay #(
    parameter int DELAY = 15
) (
    input  logic clk,
    input  logic reset,
    input  logic pulse_in,
    output logic pulse_out
);

    logic [4:0] remaining_q;
    logic       pulse_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining_q <= '0;
            pulse_q     <= 1'b0;
        end else begin
            pulse_q <= (remaining_q == 5'd1);
            if (pulse_in) begin
                remaining_q <= 5'(DELAY - 1);
            end else if (remaining_q != 5'd0) begin
                remaining_q <= remaining_q - 5'd1;
            end
        end
    end

    assign pulse_out = pulse_q;

endmodule
