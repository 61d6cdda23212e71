// ------------------------------------------------------------------
// bsu_latency_tb.sv : worst update latency, kernel read to bank write
// ------------------------------------------------------------------

`timescale 1ns/1ps

// Runs the heaviest workload (every return a seed, a pixel every 32
// cycles) and pairs every update that reaches a bank with the kernel read
// it came from. The pairing follows the seed schedule: reads come in
// pixel order, return 0 before return 1, and each bank takes its updates
// in the order of their reads. Hierarchical names reach into the design,
// so this bench is not one of the sign-off runs.
module bsu_latency_tb;

    import bsu_model_pkg::*;

    localparam int      LIMIT   = 10;
    localparam int      COLUMNS = 6;
    localparam realtime PERIOD  = 0.8138;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic        clk              = 1'b0;
    logic        rst_n            = 1'b0;
    logic        pix_in_valid     = 1'b0;
    logic        pix_in_col_start = 1'b0;
    logic [39:0] pix_in_ret0      = '0;
    logic [39:0] pix_in_ret1      = '0;
    logic        pix_out_valid;
    logic        pix_out_col_start;
    logic [39:0] pix_out_ret0;
    logic [39:0] pix_out_ret1;
    logic        ring_clk         = 1'b0;
    logic        ring_rst_n       = 1'b0;
    logic        ring_in_valid    = 1'b0;
    logic [15:0] ring_in_data     = '0;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [15:0] scan_out;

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
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    int lanes;
    int phases;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    longint cycle  = 0;
    int     errors = 0;

    initial begin
        fork
            forever #(PERIOD / 2.0) clk = ~clk;
            begin
                #3.7;
                forever #5.0 ring_clk = ~ring_clk;
            end
        join_none
    end

    always @(posedge clk)
        cycle = cycle + 1;

    task automatic fail(string message);
        errors++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------
    // Ring writes
    // ------------------------------------------------------------------

    task automatic ring_write(bit [7:0] address, bit [15:0] data);
        bit [15:0] words [3];
        bit        valid [3];
        words = '{{1'b1, NODE, address}, data, 16'h0000};
        valid = '{1'b1, 1'b1, 1'b0};
        for (int i = 0; i < 3; i++) begin
            @(negedge ring_clk);
            ring_in_valid = valid[i];
            ring_in_data = words[i];
        end
    endtask

    // ------------------------------------------------------------------
    // Expected updates
    // ------------------------------------------------------------------

    typedef struct {
        int          row;
        int unsigned estimate;
        bit [7:0]    address;
        int          phase;
    } read_t;

    bit [255:0] table_file [256];
    settings_t  settings;
    read_t      reads [$];
    longint     pending [16][$];
    int         worst   = 0;
    longint     updates = 0;

    // the reads of one accepted pixel, in schedule order
    function automatic void plan_reads(int row, bit [39:0] ret0, bit [39:0] ret1);
        for (int x = 0; x < 2; x++) begin
            bit [39:0] r = (x == 0) ? ret0 : ret1;
            int bin = bsu_math::range_bin(r[39:24], settings);
            for (int j = 0; j < 7; j++)
                for (int h = 0; h < phases; h++)
                    reads.push_back('{row, bsu_math::estimate(r[23:12], r[11:4], settings),
                                      {settings.table_select, 4'(bin), 3'(j)}, h});
        end
    endfunction

    // Both watchers look at the macro inputs half a cycle before the edge
    // that samples them, which is edge cycle + 1.

    // a kernel read: each lane with a non-zero contribution to a row
    // inside the column owes its bank one update
    always @(negedge clk) begin
        if (dut.u_kernel.g_macro[0].u_ram.enable && !dut.u_kernel.g_macro[0].u_ram.write_enable &&
            !dut.u_kernel.g_macro[0].u_ram.hold) begin
            read_t rd;
            int    t;
            int    target;
            if (reads.size() == 0) begin
                fail("kernel read with no seed to serve");
            end else begin
                rd = reads.pop_front();
                if (dut.u_kernel.g_macro[0].u_ram.address != rd.address)
                    fail($sformatf("kernel read of 0x%02x, expected 0x%02x",
                                   dut.u_kernel.g_macro[0].u_ram.address, rd.address));
                for (int lane = 0; lane < lanes; lane++) begin
                    t = lane + lanes * rd.phase;
                    target = rd.row - 7 + t;
                    if (t > 14 || target < 0 || target > 255)
                        continue;
                    if (bsu_math::contribution(table_file[rd.address][16 * t +: 16], rd.estimate) != 0)
                        pending[target % 16].push_back(cycle + 1);
                end
            end
        end
    end

    // an update write: a bank write that is neither a clear nor the sweep
    for (genvar b = 0; b < 16; b++) begin : g_watch
        int latency;
        bit write_update = 1'b0;

        // The write register holds an operation one cycle after its
        // accumulate, so its clear flags are taken at the negedge before.
        always @(negedge clk) begin
            if (dut.u_banks.g_bank[b].u_bank.u_ram.write_enable &&
                !dut.u_banks.g_bank[b].u_bank.u_ram.hold &&
                write_update) begin
                if (pending[b].size() == 0) begin
                    fail($sformatf("bank %0d written with no update owed", b));
                end else begin
                    latency = int'(cycle + 1 - pending[b].pop_front());
                    updates++;
                    if (latency > worst)
                        worst = latency;
                end
            end
            write_update = !dut.u_banks.g_bank[b].u_bank.accumulate_clear_q &&
                             !dut.u_banks.g_bank[b].u_bank.accumulate_zero_q;
        end
    end

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        #(1_000_000.0);
        fail("watchdog");
        $finish;
    end

    initial begin
        lanes = dut.LANES;
        phases = (15 + lanes - 1) / lanes;
        $readmemh("tests/cases/kernel_profile.hex", table_file);
        settings = bsu_math::default_settings();
        settings.enable = 1'b1;
        settings.slope = 8'd40;

        // resets and tables
        #30.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #200.0;
        for (int a = 0; a < 32; a++) begin
            if (a % 8 == 7)
                continue;
            for (int t = 0; t < 16; t++)
                ring_write(REG_KDATA0 + 8'(t), table_file[a][16 * t +: 16]);
            ring_write(REG_KADDR, 16'(a));
            ring_write(REG_COMMAND, CMD_KERNEL);
        end
        ring_write(REG_CTRL, 16'h0001);
        ring_write(REG_SEED, {settings.slope, settings.knee});
        ring_write(REG_COMMAND, CMD_COMMIT);
        #1200.0;

        // every return a seed in bins 0 to 3
        for (int c = 0; c < COLUMNS; c++)
            for (int r = 0; r < 256; r++) begin
                bit [39:0] ret0 = {16'($urandom_range(16383)), 12'hfff, 8'($urandom), 4'b0011};
                bit [39:0] ret1 = {16'($urandom_range(16383)), 12'hfff, 8'($urandom), 4'b0011};
                @(negedge clk);
                pix_in_valid = 1'b1;
                pix_in_col_start = (r == 0);
                pix_in_ret0 = ret0;
                pix_in_ret1 = ret1;
                plan_reads(r, ret0, ret1);
                @(negedge clk);
                pix_in_valid = 1'b0;
                repeat (30)
                    @(negedge clk);
            end
        repeat (200)
            @(negedge clk);

        // results
        if (reads.size() != 0)
            fail($sformatf("%0d kernel reads never came", reads.size()));
        for (int b = 0; b < 16; b++)
            if (pending[b].size() != 0)
                fail($sformatf("%0d updates never reached bank %0d", pending[b].size(), b));
        if (updates == 0)
            fail("no update measured");
        $display("LANES %0d, %0d updates", lanes, updates);
        $display("LATENCY worst %0d", worst);
        if (worst > LIMIT)
            fail($sformatf("worst update latency %0d cycles is above %0d", worst, LIMIT));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
