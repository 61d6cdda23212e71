// ------------------------------------------------------------------
// bsu_crossing_tb.sv : resets against the kernel and snapshot handshakes
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_crossing_tb;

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

    localparam int KERNEL_TRIALS = 14;
    localparam int KERNEL_ROWS   = 16;
    localparam int COUNT_ROWS    = 8;
    localparam int SNAPSHOT_BIN  = 5;
    localparam int EDGE_TRIALS   = 4;

    string     test_name    = "";
    int        seed         = 1;
    realtime   clk_period   = 0.8138;
    realtime   ring_period  = 10.0;
    realtime   ring_phase   = 1.0;
    int        trials       = 0;
    bsu_core   model;
    settings_t run_settings;

    // ------------------------------------------------------------------
    // Clocks and edge times
    // ------------------------------------------------------------------

    // Both clocks run free, so the time of every later edge is known from
    // the last one. The model takes each pixel at the edge that samples it.
    longint  cycle             = 0;
    realtime clk_time          = 0.0;
    realtime clk_step          = 0.0;
    longint  ring_cycle        = 0;
    realtime ring_time         = 0.0;
    longint  last_pixel_edge   = 0;
    realtime last_pixel_time   = 0.0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > 1)
            clk_step = $realtime - clk_time;
        clk_time = $realtime;
        if (pix_in_valid) begin
            last_pixel_edge = cycle;
            last_pixel_time = $realtime;
            model.pixel(cycle, pix_in_col_start, pix_in_ret0, pix_in_ret1);
            if (model.fault != "") begin
                bsu_log::fail({"testbench: ", model.fault});
                model.fault = "";
            end
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        ring_time = $realtime;
    end

    function automatic realtime clk_edge_time(longint e);
        return clk_time + real'(e - cycle) * clk_step;
    endfunction

    function automatic realtime ring_edge_time(longint n);
        return ring_time + real'(n - ring_cycle) * ring_period;
    endfunction

    // last core edge at or before time t
    function automatic longint clk_edge_before(realtime t);
        return cycle + longint'($floor((t - clk_time) / clk_step + 1.0e-6));
    endfunction

    function automatic realtime clk_distance(realtime t);
        real position = (t - clk_time) / clk_step;
        real fraction = position - $floor(position);
        return ((fraction < 0.5) ? fraction : 1.0 - fraction) * clk_step;
    endfunction

    // ------------------------------------------------------------------
    // Pixel driver and output check
    // ------------------------------------------------------------------

    pixel_t plan [$];
    longint last_planned   = 0;
    int     bench_column   = 0;
    int     output_column [longint];
    int     output_row [longint];
    int     expected_marks [int];
    longint checked_pixels = 0;
    longint marked_returns = 0;

    // An accepted pixel retires the pixel of its row four columns back.
    task automatic plan_pixel(longint e, bit col_start, bit [79:0] value, bit accepted, int row);
        if (e <= cycle + 1 || e <= last_planned) begin
            bsu_log::fail($sformatf("testbench: pixel for edge %0d planned at edge %0d", e, cycle));
            return;
        end
        plan.push_back('{e, col_start, value[39:0], value[79:40]});
        last_planned = e;
        if (accepted) begin
            output_column[e + PIXEL_LATENCY] = bench_column - 4;
            output_row[e + PIXEL_LATENCY] = row;
        end
    endtask

    function automatic string place(longint e);
        if (!output_column.exists(e))
            return "";
        return $sformatf(" (column %0d row %0d)", output_column[e], output_row[e]);
    endfunction

    always @(negedge clk) begin
        string  message;
        pixel_t p;
        int     column;
        int     marks;

        // marks that the model expects, by bench column
        if (cycle >= 8) begin
            if (model.expected.size() > 0 && model.expected[0].clock_edge == cycle &&
                output_column.exists(cycle)) begin
                column = output_column[cycle];
                marks = int'(model.expected[0].ret0[2]) + int'(model.expected[0].ret1[2]);
                if (expected_marks.exists(column))
                    expected_marks[column] += marks;
                else
                    expected_marks[column] = marks;
            end
            if (!model.check_output(cycle, pix_out_valid, pix_out_col_start, pix_out_ret0,
                                    pix_out_ret1, message))
                bsu_log::fail($sformatf("pixel output at edge %0d%s: %s", cycle, place(cycle), message));
            if (pix_out_valid) begin
                checked_pixels++;
                marked_returns += int'(pix_out_ret0[2]) + int'(pix_out_ret1[2]);
            end
        end

        // pixel pins
        if (plan.size() > 0 && plan[0].clock_edge <= cycle) begin
            bsu_log::fail($sformatf("testbench: pixel planned for edge %0d came late", plan[0].clock_edge));
            void'(plan.pop_front());
        end
        if (plan.size() > 0 && plan[0].clock_edge == cycle + 1) begin
            p = plan.pop_front();
            pix_in_valid     = 1'b1;
            pix_in_col_start = p.col_start;
            pix_in_ret0      = p.ret0;
            pix_in_ret1      = p.ret1;
        end else begin
            pix_in_valid     = 1'b0;
            pix_in_col_start = 1'b0;
            pix_in_ret0      = '0;
            pix_in_ret1      = '0;
        end
    end

    function automatic bit [39:0] victim();
        return bsu_stimulus::victim_return(16'($urandom), 12'($urandom_range(1500)));
    endfunction

    // a saturated return in a range bin of the default edges
    function automatic bit [39:0] bin_seed(int bin);
        return bsu_stimulus::seed_return(16'(bin * 4096 + $urandom_range(4095)), 8'($urandom));
    endfunction

    // ------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------

    task automatic ring_word(bit valid, bit [15:0] data);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data  = valid ? data : 16'($urandom);
    endtask

    task automatic ring_write(bit [7:0] address, bit [15:0] data);
        ring_word(1'b1, {1'b1, NODE, address});
        ring_word(1'b1, data);
        ring_word(1'b0, 16'h0000);
    endtask

    // The node drives the register's value from the data word's edge.
    task automatic ring_read(bit [7:0] address, output bit [15:0] data);
        ring_word(1'b1, {1'b0, NODE, address});
        ring_word(1'b1, 16'($urandom));
        @(negedge ring_clk);
        if (ring_out_valid !== 1'b1)
            bsu_log::fail($sformatf("read of register 0x%02x was not answered", address));
        data = ring_out_data;
        ring_in_valid = 1'b0;
        ring_in_data  = 16'($urandom);
    endtask

    task automatic wait_status(int bit_index, bit value, int limit = 100);
        bit [15:0] status;
        for (int i = 0; i < limit; i++) begin
            ring_read(REG_STATUS, status);
            if (status[bit_index] == value)
                return;
        end
        bsu_log::fail($sformatf("STATUS bit %0d did not become %0b", bit_index, value));
    endtask

    task automatic check_status(string what, bit [15:0] mask, bit [15:0] value);
        bit [15:0] status;
        ring_read(REG_STATUS, status);
        if ((status & mask) != (value & mask))
            bsu_log::fail($sformatf("%s: STATUS 0x%04x, expected 0x%04x under mask 0x%04x",
                                    what, status, value, mask));
    endtask

    // ------------------------------------------------------------------
    // Kernel words and settings
    // ------------------------------------------------------------------

    bit [15:0] staged [16];
    bit        staged_known [16] = '{default: 1'b0};
    bit [7:0]  staged_address = 8'h00;
    bit        staged_address_known = 1'b0;

    task automatic stage_column(bit [7:0] address, bit [255:0] data);
        for (int t = 0; t < 16; t++)
            if (!staged_known[t] || staged[t] != data[16 * t +: 16]) begin
                ring_write(REG_KDATA0 + 8'(t), data[16 * t +: 16]);
                staged[t] = data[16 * t +: 16];
                staged_known[t] = 1'b1;
            end
        if (!staged_address_known || staged_address != address) begin
            ring_write(REG_KADDR, {8'h00, address});
            staged_address = address;
            staged_address_known = 1'b1;
        end
    endtask

    // Only while no seed is on its way, so that the model may take the
    // word at once.
    task automatic load_word(bit [7:0] address, bit [255:0] data);
        stage_column(address, data);
        ring_write(REG_COMMAND, CMD_KERNEL);
        wait_status(ST_KERNEL_IDLE, 1'b1);
        model.kernel_write(address, data);
    endtask

    // the range edges stay at their defaults
    task automatic commit(settings_t s);
        ring_write(REG_CTRL, {14'd0, s.table_select, s.enable});
        ring_write(REG_SEED, {s.slope, s.knee});
        ring_write(REG_GATE, s.gate);
        ring_write(REG_THRESH, {4'd0, s.threshold});
        ring_write(REG_COMMAND, CMD_COMMIT);
        wait_status(ST_COMMIT_IDLE, 1'b1);
        model.commit(s);
        run_settings = s;
    endtask

    // ------------------------------------------------------------------
    // Start-up and end
    // ------------------------------------------------------------------

    // Both resets end and the answering commit with the defaults arrives.
    task automatic start_block();
        #(30.0);
        @(negedge clk);
        rst_n = 1'b1;
        model.core_release(cycle);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (10)
            ring_word(1'b0, 16'h0000);
        #(500.0);
        check_status("after both resets", 16'h003F, 16'h000E);
        model.answer(bsu_math::default_settings());
    endtask

    task automatic finish_run();
        while (cycle < last_planned + PIXEL_LATENCY + 16)
            @(negedge clk);
        if (plan.size() > 0 || model.pending_outputs())
            bsu_log::fail("pixels or outputs still expected at the end of the run");
        $display("run %s: %0d trials, %0d core cycles, %0d ring cycles, %0d output pixels checked, %0d returns marked",
                 test_name, trials, cycle, ring_cycle, checked_pixels, marked_returns);
        if (bsu_log::errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", bsu_log::errors);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Test: ring reset against a kernel write under seed reads
    // ------------------------------------------------------------------

    int target_column [KERNEL_TRIALS];

    task automatic victim_column();
        longint e = last_planned + PIXEL_SPACING;
        if (e < cycle + 4)
            e = cycle + 4;
        for (int r = 0; r < KERNEL_ROWS; r++) begin
            plan_pixel(e, r == 0, {victim(), victim()}, 1'b1, r);
            e += PIXEL_SPACING;
        end
        bench_column++;
    endtask

    // The ring reset falls one ring cycle before the header's edge, or
    // between the header's edge and the data word's. Its internal reset
    // starts on the second edge after the fall, so the kernel request
    // stands for one or two ring cycles. The data word's edge comes 1.5 to
    // 2.5 core cycles after the E0 of a pixel whose two returns are seeds,
    // so the core sees the request from E0 + 4 or E0 + 5 until before that
    // pixel's last kernel read. Only the longer request at 16 lanes lasts
    // into a free cycle.
    task automatic kernel_trial(int trial, int request_cycles, int bin, int j);
        bit [255:0] taps;
        bit [7:0]   address = {1'b0, 4'(bin), 3'(j)};
        int         rows_before = $urandom_range(2, 6);
        longint     data_edge;
        longint     e0;
        longint     fall_cycle;
        realtime    fall_time;
        realtime    data_time;
        realtime    offset;

        for (int t = 0; t < 16; t++)
            taps[16 * t +: 16] = 16'($urandom_range(16'h0800, 16'h0fff));
        stage_column(address, taps);
        check_status($sformatf("trial %0d before the command", trial), 16'h003F, 16'h000F);

        // data word edge and pixel
        data_edge = ring_cycle + 4;
        forever begin
            e0 = clk_edge_before(ring_edge_time(data_edge) - 1.5 * clk_step);
            if (e0 - rows_before * PIXEL_SPACING >= last_planned + PIXEL_SPACING &&
                e0 - rows_before * PIXEL_SPACING >= cycle + 4)
                break;
            data_edge++;
        end

        // seeds up to E0, then victims beside the seeds
        for (int r = 0; r < KERNEL_ROWS; r++) begin
            bit [79:0] value = (r <= rows_before) ? {bin_seed(bin), bin_seed(bin)} : {bin_seed(bin), victim()};
            plan_pixel(e0 + (r - rows_before) * PIXEL_SPACING, r == 0, value, 1'b1, r);
        end
        target_column[trial] = bench_column - 3 + j;
        bench_column++;

        // header, data word and ring reset
        do
            @(negedge ring_clk);
        while (ring_cycle < data_edge - 2);
        if (ring_cycle != data_edge - 2)
            bsu_log::fail($sformatf("testbench: trial %0d missed ring edge %0d", trial, data_edge - 2));
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b1, NODE, REG_COMMAND};
        if (request_cycles == 1) begin
            ring_rst_n = 1'b0;
            fall_cycle = ring_cycle;
            fall_time = $realtime;
            model.ring_reset();
        end
        @(negedge ring_clk);
        ring_in_data  = CMD_KERNEL;
        if (request_cycles == 2) begin
            ring_rst_n = 1'b0;
            fall_cycle = ring_cycle;
            fall_time = $realtime;
            model.ring_reset();
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'($urandom);

        // The core writes the column after the reads of E0, before the next pixel.
        data_time = ring_time;
        offset = (data_time - last_pixel_time) / clk_step;
        if (last_pixel_edge != e0 || offset < 1.5 - 1.0e-3 || offset > 2.5 + 1.0e-3)
            bsu_log::fail($sformatf("testbench: trial %0d data word %0.3f cycles after the pixel at edge %0d",
                                    trial, offset, last_pixel_edge));
        model.kernel_write(address, taps);

        while (ring_cycle < fall_cycle + 3)
            ring_word(1'b0, 16'h0000);
        ring_rst_n = 1'b1;
        repeat (8)
            ring_word(1'b0, 16'h0000);
        check_status($sformatf("trial %0d after the ring reset", trial), 16'h003F, 16'h000F);
        $display("trial %0d: request %0d ns, word 0x%02x, E0 edge %0d, data word %0.2f cycles later at %0.3f ns, ring_rst_n low from %0.3f ns, target column %0d",
                 trial, request_cycles * 10, address, e0, offset, data_time, fall_time, target_column[trial]);
        trials++;
    endtask

    task automatic test_kernel();
        settings_t s = bsu_stimulus::enabled_settings();
        int        bin_order [$];
        int        one_cycle_columns [$];
        int        two_cycle_columns [$];

        s.gate = 16'hffff;
        for (int b = 0; b < 16; b++)
            bin_order.push_back(b);
        for (int j = 0; j < 7; j++) begin
            one_cycle_columns.push_back(j);
            two_cycle_columns.push_back(j);
        end
        bin_order.shuffle();
        one_cycle_columns.shuffle();
        two_cycle_columns.shuffle();

        start_block();
        for (int k = 0; k < KERNEL_TRIALS; k++)
            for (int j = 0; j < 7; j++)
                load_word({1'b0, 4'(bin_order[k]), 3'(j)}, '0);
        commit(s);
        check_status("after loading", 16'h0030, 16'h0000);

        // Trials lie seven columns apart, so that no victim sees two of them.
        repeat (3)
            victim_column();
        for (int k = 0; k < KERNEL_TRIALS; k++) begin
            kernel_trial(k, 1 + k % 2, bin_order[k], (k % 2 == 0) ? one_cycle_columns[k / 2] : two_cycle_columns[k / 2]);
            repeat (6)
                victim_column();
        end
        victim_column();

        // every trial must have something to show
        while (cycle < last_planned + PIXEL_LATENCY + 16)
            @(negedge clk);
        for (int k = 0; k < KERNEL_TRIALS; k++)
            if (!expected_marks.exists(target_column[k]) || expected_marks[target_column[k]] == 0)
                bsu_log::fail($sformatf("testbench: trial %0d expects no mark in column %0d", k,
                                        target_column[k]));
    endtask

    // ------------------------------------------------------------------
    // Test: snapshot capture edge, then core resets while the ring copies
    // the snapshot
    // ------------------------------------------------------------------

    string count_name [4] = '{"CNT_EARLY", "CNT_LONG", "CNT_SEEDS", "CNT_BLOOM"};

    // first edge for a column start that finds the core able to become ready
    function automatic longint column_start_edge();
        longint e = last_planned + PIXEL_SPACING;
        if (e < model.ready_edge + 1)
            e = model.ready_edge + 1;
        if (e < cycle + 4)
            e = cycle + 4;
        return e;
    endfunction

    // header two ring edges before the data word
    task automatic snapshot_command(longint data_edge);
        do
            @(negedge ring_clk);
        while (ring_cycle < data_edge - 2);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b1, NODE, REG_COMMAND};
        @(negedge ring_clk);
        ring_in_data  = CMD_SNAPSHOT;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'($urandom);
        if (ring_cycle != data_edge)
            bsu_log::fail($sformatf("testbench: snapshot data word at ring edge %0d, planned %0d",
                                    ring_cycle, data_edge));
    endtask

    // The core captures the counters at the third core edge after the data
    // word, and the capture holds the early drops whose E0 comes before
    // that edge. An early pixel lands on the capture edge itself or on the
    // edge before, so a capture one edge late or early reads a wrong count.
    // The data word is kept 30 ps clear of every core edge, because the
    // simulator puts a coincident core edge before it.
    task automatic edge_trial(int trial, bit ahead);
        int          gap = $urandom_range(1, PIXEL_SPACING - 1);
        longint      data_edge = ring_cycle + 4;
        longint      capture_edge;
        longint      early_edge;
        longint      accepted_edge;
        int unsigned expected;
        bit [15:0]   value;

        // edges of the data word and both pixels
        forever begin
            capture_edge = clk_edge_before(ring_edge_time(data_edge)) + 3;
            early_edge = ahead ? capture_edge - 1 : capture_edge;
            accepted_edge = early_edge - gap;
            if (clk_distance(ring_edge_time(data_edge)) >= 0.03 &&
                accepted_edge >= last_planned + PIXEL_SPACING && accepted_edge >= cycle + 4)
                break;
            data_edge++;
        end
        plan_pixel(accepted_edge, 1'b0, {victim(), victim()}, 1'b1, trial + 1);
        plan_pixel(early_edge, 1'b0, {victim(), victim()}, 1'b0, trial + 1);

        snapshot_command(data_edge);
        if (clk_edge_before(ring_time) + 3 != capture_edge)
            bsu_log::fail($sformatf("testbench: edge trial %0d capture edge moved from %0d", trial,
                                    capture_edge));

        // exact count, and the pixel must have been dropped as early
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        expected = model.count_at(COUNT_EARLY, capture_edge - 1);
        if (model.count_at(COUNT_EARLY, early_edge) != model.count_at(COUNT_EARLY, early_edge - 1) + 1)
            bsu_log::fail($sformatf("testbench: edge trial %0d pixel at edge %0d not dropped as early",
                                    trial, early_edge));
        ring_read(REG_CNT_EARLY, value);
        if (value != 16'(expected))
            bsu_log::fail($sformatf("edge trial %0d: CNT_EARLY reads %0d, expected %0d from the capture at edge %0d, early pixel at edge %0d",
                                    trial, value, expected, capture_edge, early_edge));
        $display("edge trial %0d: data word at %0.3f ns, %0.3f ns from a core edge, capture edge %0d, early pixel at edge %0d, CNT_EARLY %0d",
                 trial, ring_edge_time(data_edge), clk_distance(ring_edge_time(data_edge)), capture_edge,
                 early_edge, expected);
        trials++;
    endtask

    // Columns 1 to 4 after the core is ready are short, column 1 with
    // seeds and an early pixel, and column 5 retires column 1. With a long
    // column, column 5 runs one pixel past its 256 rows.
    task automatic count_columns(bit long_column);
        longint e = column_start_edge() + $urandom_range(7);
        int     last_row = long_column ? ROWS : COUNT_ROWS - 1;
        for (int r = 0; r < COUNT_ROWS; r++) begin
            plan_pixel(e, r == 0, {bin_seed(SNAPSHOT_BIN), victim()}, 1'b1, r);
            if (r == 3)
                plan_pixel(e + $urandom_range(4, PIXEL_SPACING - 1), 1'b0, {victim(), victim()}, 1'b0, r);
            e += PIXEL_SPACING;
        end
        bench_column++;
        for (int c = 0; c < 3; c++) begin
            for (int r = 0; r < 2; r++) begin
                plan_pixel(e, r == 0, {victim(), victim()}, 1'b1, r);
                e += PIXEL_SPACING;
            end
            bench_column++;
        end
        for (int r = 0; r <= last_row; r++) begin
            plan_pixel(e, r == 0, {victim(), victim()}, r < ROWS, r);
            e += PIXEL_SPACING;
        end
        bench_column++;
    endtask

    // The ring's first acknowledge flop samples the acknowledge at R1, the
    // ring edge after the data word's, and the CNT registers load at R3.
    // rst_n falls just after R1, clear of the core edges at both ends.
    // Only every fifth trial has a long column, which takes most of the
    // run time.
    task automatic snapshot_trial(int tenths);
        realtime   low = real'(tenths) / 10.0;
        bit        long_column = (tenths % 5 == 0);
        int unsigned expected [4];
        bit [15:0] value;
        longint    data_edge;
        longint    capture_edge;
        realtime   data_time;
        realtime   r1_time;
        realtime   fall_time;
        realtime   rise_time;
        realtime   delay;
        string     note = "";

        count_columns(long_column);
        while (cycle < last_planned + PIXEL_LATENCY + 128)
            @(negedge clk);

        // counts before the command, which must stand still
        for (int k = 0; k < 4; k++) begin
            expected[k] = model.count_at(k, cycle);
            if (expected[k] == 0 && (long_column || k != COUNT_LONG))
                bsu_log::fail($sformatf("testbench: %s is zero before the core reset", count_name[k]));
            if (model.count_at(k, cycle - 100) != expected[k])
                bsu_log::fail($sformatf("testbench: %s still moving before the snapshot", count_name[k]));
        end

        // snapshot command
        data_edge = ring_cycle + 4;
        snapshot_command(data_edge);

        // the acknowledge rises at the third core edge after the data word
        data_time = ring_time;
        capture_edge = clk_edge_before(data_time) + 3;
        r1_time = data_time + ring_period;
        if (clk_edge_time(capture_edge) >= r1_time)
            bsu_log::fail("testbench: acknowledge not before R1");

        // core reset
        delay = 0.05;
        while (clk_distance(r1_time + delay) < 0.03 || clk_distance(r1_time + delay + low) < 0.03)
            delay += 0.01;
        #(r1_time + delay - $realtime);
        fall_time = $realtime;
        rst_n = 1'b0;
        model.core_reset(cycle);
        #(low);
        rise_time = $realtime;
        rst_n = 1'b1;
        model.core_release(cycle);

        // counts of the first capture
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        for (int k = 0; k < 4; k++) begin
            ring_read(REG_CNT_EARLY + 8'(k), value);
            if (value != 16'(expected[k])) begin
                bsu_log::fail($sformatf("rst_n low %0.1f ns from %0.3f ns: %s reads %0d, expected %0d from the capture at edge %0d",
                                        low, fall_time, count_name[k], value, expected[k], capture_edge));
                note = ", CNT wrong";
            end
        end
        $display("trial rst_n low %0.1f ns: data word at %0.3f ns, R1 at %0.3f ns, fall at R1 + %0.2f ns, counts %0d %0d %0d %0d%s",
                 low, data_time, r1_time, fall_time - r1_time,
                 expected[0], expected[1], expected[2], expected[3], note);

        // back to ready: sweep, answering commit, then the next column start
        if (rise_time + 300.0 > $realtime)
            #(rise_time + 300.0 - $realtime);
        wait_status(ST_COMMIT_IDLE, 1'b1);
        check_status($sformatf("rst_n low %0.1f ns, answer taken", low), 16'h0031, 16'h0000);
        model.answer(run_settings);
        trials++;
    endtask

    task automatic test_snapshot();
        settings_t s = bsu_stimulus::enabled_settings();
        s.gate = 16'hffff;

        start_block();
        for (int j = 0; j < 7; j++) begin
            bit [255:0] taps;
            for (int t = 0; t < 16; t++)
                taps[16 * t +: 16] = 16'($urandom_range(16'h0400, 16'h0c00));
            load_word({1'b0, 4'(SNAPSHOT_BIN), 3'(j)}, taps);
        end
        commit(s);
        check_status("after loading", 16'h0030, 16'h0000);

        // capture edge against early pixels, in one short column
        plan_pixel(column_start_edge(), 1'b1, {victim(), victim()}, 1'b1, 0);
        for (int k = 0; k < EDGE_TRIALS; k++)
            edge_trial(k, k % 2 == 1);
        bench_column++;

        for (int tenths = 130; tenths <= 170; tenths++)
            snapshot_trial(tenths);

        // ready again after the last trial
        begin
            longint e = column_start_edge();
            plan_pixel(e, 1'b1, {victim(), victim()}, 1'b1, 0);
            plan_pixel(e + PIXEL_SPACING, 1'b0, {victim(), victim()}, 1'b1, 1);
            bench_column++;
            while (cycle < last_planned + 8)
                @(negedge clk);
            wait_status(ST_READY, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        realtime limit;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if ($value$plusargs("period_ns=%f", clk_period))
            ;
        ring_phase = 1.0 + real'($urandom_range(8000)) / 1000.0;
        model = new();

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(ring_phase);
                forever #(ring_period / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        case (test_name)
            "kernel":   limit = 150_000.0;
            "snapshot": limit = 250_000.0;
            default:    limit = 1_000.0;
        endcase
        fork
            begin
                #(limit);
                bsu_log::fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit));
                $display("BENCH FAIL watchdog");
                $finish;
            end
        join_none

        case (test_name)
            "kernel":   test_kernel();
            "snapshot": test_snapshot();
            default:    bsu_log::fail({"unknown test '", test_name, "', expected +test=kernel or +test=snapshot"});
        endcase
        finish_run();
    end

endmodule
