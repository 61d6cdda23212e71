// ------------------------------------------------------------------
// bsu_adder.sv : parallel prefix adder with carry out
// ------------------------------------------------------------------

module bsu_adder #(
    parameter int WIDTH = 18
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry
);

    function automatic int prefix_levels(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels = levels + 1;
        end
        prefix_levels = levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    logic [WIDTH-1:0] propagate;

    assign propagate = a ^ b;

    // Kogge-Stone: level k joins each bit with the group 2^(k-1) below it.
    // The top level needs no group propagate.
    for (genvar k = 0; k <= LEVELS; k++) begin : g_level
        logic [WIDTH-1:0] group_generate;

        if (k == 0) begin : g_bits
            assign group_generate = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
        end else begin : g_join
            localparam int SPAN = 1 << (k - 1);

            for (genvar i = 0; i < WIDTH; i++) begin : g_bit
                if (i < SPAN) begin : g_pass
                    assign group_generate[i] = g_level[k-1].group_generate[i];
                end else begin : g_node
                    assign group_generate[i] = g_level[k-1].group_generate[i] | (g_level[k-1].g_span.group_propagate[i] & g_level[k-1].group_generate[i-SPAN]);
                end
            end
        end

        // bits below 2^k already reach bit 0 and need no propagate
        if (k < LEVELS) begin : g_span
            localparam int LOW = 1 << k;

            logic [WIDTH-1:LOW] group_propagate;

            if (k == 0) begin : g_bits
                assign group_propagate = propagate[WIDTH-1:1];
            end else begin : g_join
                localparam int SPAN = 1 << (k - 1);

                for (genvar i = LOW; i < WIDTH; i++) begin : g_bit
                    assign group_propagate[i] = g_level[k-1].g_span.group_propagate[i] & g_level[k-1].g_span.group_propagate[i-SPAN];
                end
            end
        end
    end

    assign sum = propagate ^ {g_level[LEVELS].group_generate[WIDTH-2:0], carry_in};
    assign carry = g_level[LEVELS].group_generate[WIDTH-1];

endmodule
