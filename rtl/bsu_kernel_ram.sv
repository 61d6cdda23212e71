// ------------------------------------------------------------------
// bsu_kernel_ram.sv : kernel store macro wrapper
// ------------------------------------------------------------------

module bsu_kernel_ram (
    input  logic        clk,
    input  logic        hold,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // enables blocked in test
    logic enable_gated;
    logic write_enable_gated;

    assign enable_gated = enable & !hold;
    assign write_enable_gated = write_enable & !hold;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable_gated),
        .we_in   (write_enable_gated),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
