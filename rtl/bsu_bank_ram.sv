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

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable_gated),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable_gated),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
