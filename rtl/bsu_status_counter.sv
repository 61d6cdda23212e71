// ------------------------------------------------------------------
// bsu_status_counter.sv : saturating 16-bit event counter
// ------------------------------------------------------------------

module bsu_status_counter (
    input  logic        clk,
    input  logic        reset,
    input  logic [1:0]  increment,
    output logic [15:0] count
);

    logic [16:0] sum;
    logic [15:0] count_q;

    assign sum = {1'b0, count_q} + {15'd0, increment};

    always_ff @(posedge clk) begin
        if (reset) begin
            count_q <= '0;
        end else if (increment != 2'd0) begin
            count_q <= sum[16] ? 16'hFFFF : sum[15:0];
        end
    end

    assign count = count_q;

endmodule
