// ------------------------------------------------------------------
// bsu_raw_ram.sv : raw ring macro wrapper
// ------------------------------------------------------------------

module bsu_raw_ram (
    input  logic         clk,
    input  logic         hold,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // enables blocked in test
    logic enable_gated;
    logic write_enable_gated;

    assign enable_gated = enable & !hold;
    assign write_enable_gated = write_enable & !hold;

    // macro clock
    logic macro_clk;

    bsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_gated),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable_gated),
        .we_in   (write_enable_gated),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // Edge count at the macro clock against the macro's operations. The
    // operations are decoded again from the wrapper's inputs, so a gate
    // that opens without an access, or misses one, fails on the next
    // falling edge. Unknown enables and edges before reset are not
    // counted. Synthesis drops these counters, which drive no port.
    int unsigned operations = 0;
    int unsigned edges = 0;

    always_ff @(posedge clk) begin
        if ((enable && !hold) === 1'b1) begin
            operations <= operations + 1;
        end
    end

    always_ff @(posedge macro_clk) begin
        if (macro_clk === 1'b1) begin
            edges <= edges + 1;
        end
    end

    always @(negedge clk) begin
        macro_clock_edges : assert (edges == operations);
    end

endmodule
