// ------------------------------------------------------------------
// bsu_kernel_store.sv : kernel macros and kernel column register
// ------------------------------------------------------------------

module bsu_kernel_store (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         hold,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [255:0] write_column,
    input  logic         column_enable,
    output logic [255:0] column
);

    // reads and writes never share a cycle
    logic       enable;
    logic [7:0] address;

    assign enable = read_enable | write_enable;
    assign address = write_enable ? write_address : read_address;

    // ------------------------------------------------------------------
    // Macros and column register (K1)
    // ------------------------------------------------------------------

    for (genvar m = 0; m < 4; m++) begin : g_macro
        logic [63:0] read_data;
        logic        column_clk;
        logic [63:0] column_q;

        bsu_kernel_ram u_ram (
            .clk          (clk),
            .hold         (hold),
            .enable       (enable),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (write_column[64*m +: 64]),
            .read_data    (read_data)
        );

        bsu_clock_gate u_column_gate (
            .clk         (clk),
            .enable      (column_enable),
            .test_enable (scan_en),
            .gated_clk   (column_clk)
        );

        always_ff @(posedge column_clk) begin
            column_q <= read_data;
        end

        assign column[64*m +: 64] = column_q;
    end

endmodule
