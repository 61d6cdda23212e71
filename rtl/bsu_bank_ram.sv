// ------------------------------------------------------------------
// bsu_bank_ram.sv : prediction bank macro wrapper
// ------------------------------------------------------------------

module bsu_bank_ram (
    input  logic        clk,
    input  logic        hold,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    // enables blocked in test
    logic read_enable_gated;
    logic write_enable_gated;

    assign read_enable_gated = read_enable & !hold;
    assign write_enable_gated = write_enable & !hold;

    // port clocks
    logic read_clk;
    logic write_clk;

    bsu_clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_enable_gated),
        .test_enable (1'b0),
        .gated_clk   (read_clk)
    );

    bsu_clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (write_enable_gated),
        .test_enable (1'b0),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable_gated),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable_gated),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

    // Edge count at each port clock against the port's operations. The
    // operations are decoded again from the wrapper's inputs, so a gate
    // that opens without an access, or misses one, fails on the next
    // falling edge. Unknown enables and edges before reset are not
    // counted. Synthesis drops these counters, which drive no port.
    int unsigned read_operations = 0;
    int unsigned read_edges = 0;
    int unsigned write_operations = 0;
    int unsigned write_edges = 0;

    always_ff @(posedge clk) begin
        if ((read_enable && !hold) === 1'b1) begin
            read_operations <= read_operations + 1;
        end
        if ((write_enable && !hold) === 1'b1) begin
            write_operations <= write_operations + 1;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_clk === 1'b1) begin
            read_edges <= read_edges + 1;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_clk === 1'b1) begin
            write_edges <= write_edges + 1;
        end
    end

    always @(negedge clk) begin
        read_clock_edges : assert (read_edges == read_operations);
        write_clock_edges : assert (write_edges == write_operations);
    end

endmodule
