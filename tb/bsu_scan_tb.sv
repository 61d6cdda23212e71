// ------------------------------------------------------------------
// bsu_scan_tb.sv : scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_scan_tb;

    localparam int     CHAINS      = 16;
    localparam int     MAX_CYCLES  = 16384;
    localparam realtime PERIOD     = 10.0;
    localparam realtime RING_PHASE = 2.5;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic        clk              = 1'b0;
    logic        rst_n            = 1'b1;
    logic        pix_in_valid     = 1'b0;
    logic        pix_in_col_start = 1'b0;
    logic [39:0] pix_in_ret0      = '0;
    logic [39:0] pix_in_ret1      = '0;
    wire         pix_out_valid;
    wire         pix_out_col_start;
    wire  [39:0] pix_out_ret0;
    wire  [39:0] pix_out_ret1;
    logic        ring_clk         = 1'b0;
    logic        ring_rst_n       = 1'b1;
    logic        ring_in_valid    = 1'b0;
    logic [15:0] ring_in_data     = '0;
    wire         ring_out_valid;
    wire  [15:0] ring_out_data;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in          = '0;
    wire  [15:0] scan_out;

    bsu dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .pix_in_valid      (pix_in_valid),
        .pix_in_col_start  (pix_in_col_start),
        .pix_in_ret0       (pix_in_ret0),
        .pix_in_ret1       (pix_in_ret1),
        .pix_out_valid     (pix_out_valid),
        .pix_out_col_start (pix_out_col_start),
        .pix_out_ret0      (pix_out_ret0),
        .pix_out_ret1      (pix_out_ret1),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // The ring clock lags by a quarter period. A ring flop that follows a
    // clk flop on one chain then takes two bits in one cycle, and the
    // measured length comes out short.
    initial forever #(PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------
    // Chain arguments
    // ------------------------------------------------------------------

    int traced_length [CHAINS];
    int traced_invert [CHAINS];
    int cycles;

    bit sent     [CHAINS][MAX_CYCLES];
    bit received [CHAINS][MAX_CYCLES];
    bit unknown  [CHAINS][MAX_CYCLES];

    function automatic int argument(string name);
        int    value;
        string format = {name, "=%d"};
        if (!$value$plusargs(format, value)) begin
            $display("FAIL arguments: +%s missing", name);
            $finish;
        end
        return value;
    endfunction

    // Pattern source, xorshift32 with one seed a chain
    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Smallest delay after which the output repeats the input with the
    // given parity until the end of the run, or -1
    function automatic int measured_delay(int chain, int parity);
        for (int delay = 0; delay < cycles / 2; delay++) begin
            bit match;
            match = 1'b1;
            for (int t = delay; t < cycles && match; t++)
                if (unknown[chain][t] || received[chain][t] != (sent[chain][t - delay] ^ parity[0]))
                    match = 1'b0;
            if (match)
                return delay;
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] state [CHAINS];
        int          failures;
        int          length;
        int          invert;
        int          delay;
        int          other;
        int          errors;
        string       measured;
        string       parity;
        string       result;

        if (argument("chains") != CHAINS) begin
            $display("FAIL arguments: bench built for %0d chains", CHAINS);
            $finish;
        end
        cycles = argument("cycles");
        if (cycles > MAX_CYCLES) begin
            $display("FAIL arguments: %0d cycles over the bench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            traced_length[chain] = argument($sformatf("length%0d", chain));
            traced_invert[chain] = argument($sformatf("invert%0d", chain));
            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
        end

        // Shift mode is set at run time, so that the simulator keeps the
        // capture path of every scan flop.
        test_mode = 1'b1;
        scan_en   = 1'b1;

        // Scan input changes and scan output is sampled on the falling
        // edge of clk, away from the rising edges of both clocks.
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][t] = scan_out[chain];
                unknown[chain][t]  = $isunknown(scan_out[chain]);
                state[chain]       = next_state(state[chain]);
                sent[chain][t]     = state[chain][0];
                scan_in[chain]     = state[chain][0];
            end
        end

        // Compare
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = traced_length[chain];
            invert = traced_invert[chain];
            delay  = measured_delay(chain, invert);
            other  = measured_delay(chain, 1 - invert);
            errors = 0;
            if (length > 0)
                for (int t = length; t < cycles; t++)
                    if (unknown[chain][t] || received[chain][t] != (sent[chain][t - length] ^ invert[0]))
                        errors++;

            if (delay >= 0)
                measured = $sformatf("%0d", delay);
            else if (other >= 0)
                measured = $sformatf("%0d inv", other);
            else
                measured = "none";
            parity = invert ? "inverting" : "true     ";

            if (length <= 0)
                result = "chain not traced";
            else if (errors != 0)
                result = $sformatf("%0d of %0d bits wrong", errors, cycles - length);
            else if (delay != length)
                result = "shorter chain also fits";
            else
                result = $sformatf("%0d bits out as shifted in", cycles - length);

            if (length > 0 && errors == 0 && delay == length) begin
                $display("PASS shift chain %2d  length %5d  measured %8s  parity %s  %s",
                         chain, length, measured, parity, result);
            end else begin
                failures++;
                $display("FAIL shift chain %2d  length %5d  measured %8s  parity %s  %s",
                         chain, length, measured, parity, result);
            end
        end
        $display("SUMMARY scan shift: %s (%0d of %0d chains failed, %0d cycles)",
                 failures ? "FAIL" : "PASS", failures, CHAINS, cycles);
        $finish;
    end

endmodule
