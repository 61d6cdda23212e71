// ------------------------------------------------------------------
// bsu_ring_tag_tb.sv : raw ring rows after short columns and resets
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_ring_tag_tb;

    import bsu_model_pkg::*;
    import bsu_tb_pkg::*;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic        clk               = 1'b0;
    logic        rst_n             = 1'b0;
    logic        pix_in_valid      = 1'b0;
    logic        pix_in_col_start  = 1'b0;
    logic [39:0] pix_in_ret0       = '0;
    logic [39:0] pix_in_ret1       = '0;
    logic        pix_out_valid;
    logic        pix_out_col_start;
    logic [39:0] pix_out_ret0;
    logic [39:0] pix_out_ret1;
    logic        ring_clk          = 1'b0;
    logic        ring_rst_n        = 1'b0;
    logic        ring_in_valid     = 1'b0;
    logic [15:0] ring_in_data      = '0;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        scan_en           = 1'b0;
    logic        test_mode         = 1'b0;
    logic [15:0] scan_in           = '0;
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
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------

    localparam int SHORT_ROWS = 101;

    int        seed        = 1;
    realtime   clk_period  = 0.8138;
    realtime   ring_period = 10.0;
    bsu_core   model;
    settings_t run_settings;

    // ------------------------------------------------------------------
    // Clocks and model input
    // ------------------------------------------------------------------

    // The model takes each pixel at the edge that samples it, so that its
    // expected outputs are known 48 edges ahead of the port.
    longint cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (pix_in_valid) begin
            model.pixel(cycle, pix_in_col_start, pix_in_ret0, pix_in_ret1);
            if (model.fault != "") begin
                bsu_log::fail({"testbench: ", model.fault});
                model.fault = "";
            end
        end
    end

    // ------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------

    // Bench column n is core column n + 1 until the core reset, and core
    // column n - first_after_reset + 1 after it.
    int     bench_column      = 0;
    int     first_after_reset = 0;
    int     rows_of [int];
    int     output_key [longint];
    string  watched [int];
    int     watched_rows [int];
    longint checked_pixels = 0;

    function automatic int key(int column, int row);
        return column * 1024 + row;
    endfunction

    // Rows that a watched column never accepted must leave valid and zero,
    // whatever the raw ring macro still holds at those addresses.
    task automatic check_watched(longint e);
        int column;
        int row;
        if (!output_key.exists(e))
            return;
        column = output_key[e] / 1024;
        row = output_key[e] % 1024;
        if (!watched.exists(column) || row < rows_of[column])
            return;
        if (!pix_out_valid || pix_out_ret0 != 40'd0 || pix_out_ret1 != 40'd0)
            bsu_log::fail($sformatf("%s: column %0d row %0d left as valid %0b ret0 %010h ret1 %010h",
                                    watched[column], column, row, pix_out_valid, pix_out_ret0,
                                    pix_out_ret1));
        watched_rows[column]++;
    endtask

    always @(negedge clk) begin
        string message;
        if (cycle >= 8) begin
            if (!model.check_output(cycle, pix_out_valid, pix_out_col_start, pix_out_ret0,
                                    pix_out_ret1, message))
                bsu_log::fail($sformatf("pixel output at edge %0d: %s", cycle, message));
            if (pix_out_valid)
                checked_pixels++;
            check_watched(cycle);
        end
    end

    // ------------------------------------------------------------------
    // Pixel driver
    // ------------------------------------------------------------------

    // an unsaturated valid return, never a seed and never zero
    function automatic bit [79:0] fill_pixel();
        return {bsu_stimulus::victim_return(16'($urandom), 12'($urandom)),
                bsu_stimulus::victim_return(16'($urandom), 12'($urandom))};
    endfunction

    // one pixel, then 31 cycles of noise
    task automatic send_pixel(bit col_start, bit [79:0] value, output longint sample_edge);
        @(negedge clk);
        pix_in_valid     = 1'b1;
        pix_in_col_start = col_start;
        pix_in_ret0      = value[39:0];
        pix_in_ret1      = value[79:40];
        sample_edge      = cycle + 1;
        repeat (PIXEL_SPACING - 1) begin
            @(negedge clk);
            pix_in_valid     = 1'b0;
            pix_in_col_start = 1'($urandom);
            pix_in_ret0      = bsu_stimulus::random_return();
            pix_in_ret1      = bsu_stimulus::random_return();
        end
    endtask

    // rows 0 to last_row - 1 of the next bench column
    task automatic column_rows(int last_row);
        longint sample_edge;
        for (int r = 0; r < last_row; r++) begin
            send_pixel(r == 0, fill_pixel(), sample_edge);
            if (bench_column - 4 >= first_after_reset)
                output_key[sample_edge + PIXEL_LATENCY] = key(bench_column - 4, r);
        end
    endtask

    task automatic column(int rows, string name = "");
        column_rows(rows);
        rows_of[bench_column] = rows;
        if (name != "") begin
            watched[bench_column] = name;
            watched_rows[bench_column] = 0;
        end
        bench_column++;
    endtask

    // ------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------

    task automatic ring_write(bit [7:0] address, bit [15:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b1, NODE, address};
        @(negedge ring_clk);
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0000;
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // minimum low time of two cycles
    task automatic core_reset_pulse();
        longint rise_edge;
        @(negedge clk);
        rst_n = 1'b0;
        model.core_reset(cycle);
        repeat (2)
            @(negedge clk);
        rst_n = 1'b1;
        rise_edge = cycle;
        model.core_release(rise_edge);

        // a pixel in the first cycle after the reset ends, ignored
        while (cycle < rise_edge + RESET_END)
            @(negedge clk);
        pix_in_valid     = 1'b1;
        pix_in_col_start = 1'b1;
        pix_in_ret0      = bsu_stimulus::random_return();
        pix_in_ret1      = bsu_stimulus::random_return();
        @(negedge clk);
        pix_in_valid     = 1'b0;
    endtask

    // The answering commit has reached the core well within 2 us, before
    // any column start that could make it ready.
    task automatic wait_answer(settings_t s);
        #(2000.0);
        model.answer(s);
    endtask

    // ------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------

    task automatic start_block();
        #(30.0);
        @(negedge clk);
        rst_n = 1'b1;
        model.core_release(cycle);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // answer with the defaults, then one commit
        #(2000.0);
        model.answer(bsu_math::default_settings());
        run_settings = bsu_stimulus::enabled_settings();
        ring_write(REG_CTRL, 16'h0001);
        ring_write(REG_COMMAND, CMD_COMMIT);
        #(2000.0);
        model.commit(run_settings);
    endtask

    task automatic finish_run();
        #(100.0 * clk_period);
        if (model.pending_outputs())
            bsu_log::fail("outputs still expected at the end of the run");
        foreach (watched[c])
            if (watched_rows[c] != ROWS - rows_of[c])
                bsu_log::fail($sformatf("testbench: %s: %0d rows past the end of column %0d seen, expected %0d",
                                        watched[c], watched_rows[c], c, ROWS - rows_of[c]));
        $display("run ring_tag: %0d core cycles, %0d output pixels checked", cycle, checked_pixels);
        foreach (watched[c])
            $display("run ring_tag: %s: column %0d, %0d rows past its end left as zero",
                     watched[c], c, watched_rows[c]);
        if (bsu_log::errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", bsu_log::errors);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        int reset_row;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if ($value$plusargs("period_ns=%f", clk_period))
            ;
        model = new();

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(1.0 + real'($urandom_range(8000)) / 1000.0);
                forever #(ring_period / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        fork
            begin
                #(300_000.0);
                bsu_log::fail("watchdog: run still going at 300000 ns");
                $display("BENCH FAIL watchdog");
                $finish;
            end
        join_none

        start_block();

        // Core column 1 is long, and core columns 5 and 9 on the same raw
        // ring macro end at row 100. Core column 13 retires column 9 over
        // rows 101 to 255, where the macro still holds column 1, whose low
        // three column bits are those of column 9.
        $display("step long column, then two short columns on one macro");
        repeat (4)
            column(ROWS);
        column(SHORT_ROWS);
        repeat (3)
            column(ROWS);
        column(SHORT_ROWS, "long column then two short ones");
        repeat (4)
            column(ROWS);

        // Core column 17 fills the same macro, with the same low column
        // bits as core column 1 after the reset.
        repeat (4)
            column(ROWS);

        // core reset alone, in mid-column
        $display("step core reset alone, then a short column");
        reset_row = $urandom_range(8, 200);
        column_rows(reset_row);
        repeat ($urandom_range(PIXEL_SPACING - 1))
            @(negedge clk);
        core_reset_pulse();

        // ignored until the core is ready
        for (int r = 0; r < 8; r++) begin
            longint sample_edge;
            send_pixel(1'b0, fill_pixel(), sample_edge);
        end
        bench_column++;
        first_after_reset = bench_column;
        wait_answer(run_settings);

        // short core column 1, retired by core column 5
        column(SHORT_ROWS, "short column after a core reset");
        repeat (4)
            column(ROWS);

        finish_run();
    end

endmodule
