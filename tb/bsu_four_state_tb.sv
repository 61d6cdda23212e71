// ------------------------------------------------------------------
// bsu_four_state_tb.sv : no unknown control output after reset
// ------------------------------------------------------------------

`timescale 1ns/100fs

module bsu_four_state_tb;

    localparam realtime CLK_PERIOD  = 0.8138;
    localparam realtime RING_PERIOD = 10.0;
    localparam realtime RING_PHASE  = 3.3;
    localparam int      RESET_LOW   = 2;
    localparam int      RESET_END   = 4;
    localparam int      PIXEL_GAP   = 32;
    localparam int      ROWS        = 256;
    localparam int      FIRST_PIXEL = 1000;
    localparam int      OUTPUTS     = 300;
    localparam int      TIME_OUT    = 48000;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    // Every input is known from time zero and both reset pins start high, so
    // the block begins in an unknown state that only the reset pulses clear.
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
    logic        scan_en          = 1'b0;
    logic        test_mode        = 1'b0;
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

    initial forever #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------
    // Reset pulses
    // ------------------------------------------------------------------

    // Both pins fall together, between edges, and each stays low for
    // exactly RESET_LOW periods of its own clock. Checks start at the edge
    // that ends the internal reset.
    bit core_checked = 1'b0;
    bit ring_checked = 1'b0;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_LOW) @(negedge clk);
        rst_n = 1'b1;
        repeat (RESET_END) @(posedge clk);
        core_checked = 1'b1;
    end

    initial begin
        repeat (3) @(negedge clk);
        ring_rst_n = 1'b0;
        #(RESET_LOW * RING_PERIOD);
        ring_rst_n = 1'b1;
        repeat (RESET_END) @(posedge ring_clk);
        ring_checked = 1'b1;
    end

    // ------------------------------------------------------------------
    // Pixel stream
    // ------------------------------------------------------------------

    // Known returns, valid and unsaturated, one pixel every 32 cycles from
    // well after the core is ready, so that the fourth column leaves the
    // raw ring within the run.
    logic [31:0] state = 32'h2545f491;

    function automatic logic [31:0] next_state(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    initial begin
        int pixel;
        pixel = 0;
        @(posedge core_checked);
        repeat (FIRST_PIXEL) @(negedge clk);
        forever begin
            state             = next_state(state);
            pix_in_valid      = 1'b1;
            pix_in_col_start  = (pixel % ROWS) == 0;
            pix_in_ret0       = {state, 8'h01};
            state             = next_state(state);
            pix_in_ret1       = {state, 8'h01};
            @(negedge clk);
            pix_in_valid      = 1'b0;
            pix_in_col_start  = 1'b0;
            repeat (PIXEL_GAP - 1) @(negedge clk);
            pixel++;
        end
    end

    // ------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------

    // Every address up to the last range edge is read once over the ring.
    // KADDR has no reset and is left out. A queue element inside the header
    // concatenation reads as zero in Icarus, so the address is copied first.
    localparam logic [6:0] NODE     = 7'h11;
    localparam logic [7:0] KADDR    = 8'h06;
    localparam logic [7:0] LAST_REG = 8'h1e;

    initial begin
        logic [7:0] address;

        @(posedge ring_checked);
        repeat (2) @(negedge ring_clk);
        for (int k = 0; k <= LAST_REG; k++) begin
            address = k;
            if (address != KADDR) begin
                ring_in_valid = 1'b1;
                ring_in_data  = {1'b0, NODE, address};
                @(negedge ring_clk);
                ring_in_data  = 16'h0000;
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                @(negedge ring_clk);
            end
        end
    end

    // ------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------

    localparam int PORTS = 7;

    string   name      [PORTS];
    int      samples   [PORTS];
    int      unknown   [PORTS];
    int      ones      [PORTS];
    realtime first_bad [PORTS];

    initial begin
        name[0] = "pix_out_valid";
        name[1] = "pix_out_col_start";
        name[2] = "pix_out_ret0";
        name[3] = "pix_out_ret1";
        name[4] = "ring_out_valid";
        name[5] = "ring_out_data";
        name[6] = "scan_out";
        for (int port = 0; port < PORTS; port++) begin
            samples[port] = 0;
            unknown[port] = 0;
            ones[port]    = 0;
        end
    end

    task automatic sample(int port, logic [39:0] value, bit any_one);
        samples[port]++;
        if ($isunknown(value)) begin
            if (unknown[port] == 0)
                first_bad[port] = $realtime;
            unknown[port]++;
        end else if (any_one) begin
            ones[port]++;
        end
    endtask

    // Outputs are sampled halfway between rising edges. The returns count
    // only while pix_out_valid is high.
    always @(negedge clk) begin
        if (core_checked) begin
            sample(0, pix_out_valid, pix_out_valid === 1'b1);
            sample(1, pix_out_col_start, pix_out_col_start === 1'b1);
            if (pix_out_valid === 1'b1) begin
                sample(2, pix_out_ret0, 1'b1);
                sample(3, pix_out_ret1, 1'b1);
            end
            sample(6, scan_out, |scan_out === 1'b1);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checked) begin
            sample(4, ring_out_valid, ring_out_valid === 1'b1);
            sample(5, ring_out_data, |ring_out_data === 1'b1);
        end
    end

    // ------------------------------------------------------------------
    // Run and report
    // ------------------------------------------------------------------

    initial begin
        int failures;
        int cycles;

        failures = 0;
        cycles   = 0;

        while (samples[2] < OUTPUTS && cycles < TIME_OUT) begin
            @(posedge clk);
            cycles++;
        end

        for (int port = 0; port < PORTS; port++) begin
            if (samples[port] == 0) begin
                failures++;
                $display("FAIL %-18s never sampled%s", name[port],
                         port == 2 || port == 3 ? ", pix_out_valid never rose" : "");
            end else if (unknown[port] != 0) begin
                failures++;
                $display("FAIL %-18s X or Z in %0d of %0d samples, first at %0.1f ns",
                         name[port], unknown[port], samples[port], first_bad[port]);
            end else begin
                $display("PASS %-18s known in %0d samples, %0d with a one", name[port], samples[port], ones[port]);
            end
        end
        $display("SUMMARY four-state: %s (%0d of %0d ports failed, %0d core cycles, %0d valid pixels out)",
                 failures ? "FAIL" : "PASS", failures, PORTS, cycles, samples[2]);
        $finish;
    end

endmodule
