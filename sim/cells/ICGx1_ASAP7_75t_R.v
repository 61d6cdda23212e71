// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v : clock gate model for own simulations
// ------------------------------------------------------------------

// Used only by the project's own simulations (Verilator and Icarus). The
// sign-off tool brings its own model of the kit cell.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
