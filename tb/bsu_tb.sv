// ------------------------------------------------------------------
// bsu_tb.sv : self-checking top-level testbench of the BSU
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_tb;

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

    string      test_name;
    int         seed        = 1;
    realtime    clk_period  = 0.8138;
    realtime    ring_period = 10.0;
    realtime    ring_phase  = 1.0;
    bsu_checker check;

    // ------------------------------------------------------------------
    // Clocks and edge counts
    // ------------------------------------------------------------------

    localparam int HISTORY = 4096;

    longint  cycle           = 0;
    longint  ring_cycle      = 0;
    realtime cycle_time [HISTORY];
    realtime ring_cycle_time = 0.0;
    realtime clk_rise_time   = 0.0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        cycle_time[cycle % HISTORY] = $realtime;
        clk_rise_time = $realtime;
    end

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        ring_cycle_time = $realtime;
    end

    function automatic realtime edge_time(longint e);
        return cycle_time[e % HISTORY];
    endfunction

    // core edge that was last at time t
    function automatic longint edge_at(realtime t);
        longint e = cycle;
        while (e > 0 && edge_time(e) > t)
            e--;
        return e;
    endfunction

    // ------------------------------------------------------------------
    // Reset pins
    // ------------------------------------------------------------------

    // A pin change is recorded as the count of its clock's rising edges
    // so far. The logic behind it sees the reset from edge fall + 3 to
    // edge rise + 4.
    longint  core_falls [$];
    longint  core_rises [$];
    realtime core_fall_times [$];
    realtime core_rise_times [$];
    longint  ring_falls [$];
    longint  ring_rises [$];

    function automatic bit in_reset(longint e, ref longint falls [$], ref longint rises [$]);
        for (int i = 0; i < falls.size(); i++) begin
            longint last = (i < rises.size()) ? rises[i] + RESET_END : 64'h7fffffffffffffff;
            if (e >= falls[i] + RESET_START && e <= last)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic set_core_pin(bit value);
        if (value == rst_n)
            return;
        rst_n = value;
        if (value) begin
            core_rises.push_back(cycle);
            core_rise_times.push_back($realtime);
        end else begin
            core_falls.push_back(cycle);
            core_fall_times.push_back($realtime);
        end
    endtask

    task automatic set_ring_pin(bit value);
        if (value == ring_rst_n)
            return;
        ring_rst_n = value;
        if (value)
            ring_rises.push_back(ring_cycle);
        else
            ring_falls.push_back(ring_cycle);
    endtask

    // Moves off any instant within 30 ps of a rising edge of the chosen
    // clocks, so that a pin change falls clearly between two edges.
    task automatic clear_of_edges(bit core_side = 1'b1, bit ring_side = 1'b1);
        forever begin
            realtime now = $realtime;
            bit clear = 1'b1;
            if (core_side && (now - clk_rise_time < 0.03 || clk_rise_time + clk_period - now < 0.03))
                clear = 1'b0;
            if (ring_side && (now - ring_cycle_time < 0.03 || ring_cycle_time + ring_period - now < 0.03))
                clear = 1'b0;
            if (clear)
                break;
            #0.1;
        end
    endtask

    task automatic core_reset_pulse(int cycles_low);
        @(negedge clk);
        set_core_pin(1'b0);
        repeat (cycles_low)
            @(negedge clk);
        set_core_pin(1'b1);
    endtask

    // ------------------------------------------------------------------
    // Core side: pixel driver, output record and checker
    // ------------------------------------------------------------------

    // The model runs LAG edges behind the pins, so that every ring event
    // that came before a pixel is known when the pixel is modelled.
    localparam int LAG = 16;

    pixel_t  pixel_plan [$];
    pixel_t  sampled [$];
    port_t   seen [HISTORY];
    longint  horizon      = 0;
    longint  last_planned = 0;

    bit      hold_valid   = 1'b0;
    port_t   hold_value;
    bit      capture_on   = 1'b0;
    longint  checked_pixels = 0;
    longint  marked_returns = 0;
    port_t   captured [longint];

    longint  strobe_count = 0;
    longint  strobe_first = 0;
    longint  strobe_last  = 0;
    realtime strobe_first_time = 0.0;
    realtime strobe_last_time  = 0.0;
    longint  measure_from = 64'h7fffffffffffffff;
    longint  measure_to   = 64'h7fffffffffffffff;

    task automatic check_hold(port_t o);
        if (o.valid) begin
            hold_valid = 1'b1;
            hold_value = o;
        end else if (hold_valid && (o.col_start != hold_value.col_start ||
                                    o.ret0 != hold_value.ret0 || o.ret1 != hold_value.ret1)) begin
            bsu_log::fail("pix_out_* changed between strobes");
            hold_valid = 1'b0;
        end
    endtask

    task automatic advance_horizon(longint target);
        while (horizon < target) begin
            longint e = horizon + 1;
            port_t  o = seen[e % HISTORY];
            horizon = e;
            if (e < 8)
                continue;
            check.settle(edge_time(e));
            if (check.cands.size() > 1 && e % 256 == 0)
                check.dedup();
            while (sampled.size() > 0 && sampled[0].clock_edge <= e) begin
                pixel_t p = sampled.pop_front();
                check.pixel(p, edge_time(p.clock_edge));
            end
            foreach (core_falls[i])
                if (core_falls[i] == e) begin
                    check.core_reset(e);
                    hold_valid = 1'b0;
                end
            foreach (core_rises[i])
                if (core_rises[i] == e)
                    check.core_release(e, core_fall_times[i], core_rise_times[i],
                                       ring_in_reset || !ring_rst_n);
            if (in_reset(e, core_falls, core_rises))
                hold_valid = 1'b0;
            check.outputs(e, o);
            check_hold(o);
            if (capture_on && o.valid)
                captured[e] = o;
            if (o.valid) begin
                checked_pixels++;
                marked_returns += o.ret0[2] + o.ret1[2];
            end
            if (o.valid && e >= measure_from && e <= measure_to) begin
                if (strobe_count == 0) begin
                    strobe_first = e;
                    strobe_first_time = edge_time(e);
                end
                strobe_last = e;
                strobe_last_time = edge_time(e);
                strobe_count++;
            end
        end
    endtask

    always @(negedge clk) begin
        port_t  o;
        pixel_t p;
        if (pix_in_valid)
            sampled.push_back('{cycle, pix_in_col_start, pix_in_ret0, pix_in_ret1});
        o.valid = pix_out_valid;
        o.col_start = pix_out_col_start;
        o.ret0 = pix_out_ret0;
        o.ret1 = pix_out_ret1;
        seen[cycle % HISTORY] = o;
        advance_horizon(cycle - LAG);

        if (pixel_plan.size() > 0 && pixel_plan[0].clock_edge <= cycle) begin
            bsu_log::fail($sformatf("testbench: pixel planned for edge %0d came late",
                                    pixel_plan[0].clock_edge));
            void'(pixel_plan.pop_front());
        end
        if (pixel_plan.size() > 0 && pixel_plan[0].clock_edge == cycle + 1) begin
            p = pixel_plan.pop_front();
            pix_in_valid     <= 1'b1;
            pix_in_col_start <= p.col_start;
            pix_in_ret0      <= p.ret0;
            pix_in_ret1      <= p.ret1;
        end else begin
            pix_in_valid     <= 1'b0;
            pix_in_col_start <= 1'($urandom);
            pix_in_ret0      <= bsu_stimulus::random_return();
            pix_in_ret1      <= bsu_stimulus::random_return();
        end
    end

    // Plans a pixel gap edges after the previous one and returns when it
    // is on the pins.
    task automatic pixel(int gap, bit col_start, bit [39:0] ret0, bit [39:0] ret1);
        pixel_t p;
        p.clock_edge = last_planned + gap;
        if (p.clock_edge < cycle + 2)
            p.clock_edge = cycle + 2;
        p.col_start = col_start;
        p.ret0 = ret0;
        p.ret1 = ret1;
        last_planned = p.clock_edge;
        pixel_plan.push_back(p);
        while (cycle + 1 < p.clock_edge)
            @(negedge clk);
    endtask

    task automatic wait_cycles(int n);
        repeat (n)
            @(negedge clk);
    endtask

    task automatic wait_ns(realtime t);
        #(t);
    endtask

    // lets every pixel sent so far leave and be checked
    task automatic drain();
        wait_cycles(PIXEL_LATENCY + 2 * LAG + 8);
    endtask

    // ------------------------------------------------------------------
    // Ring side: word driver, node model and checker
    // ------------------------------------------------------------------

    typedef struct {
        bit        decoded;
        bit [15:0] value;
    } result_t;

    // commands that the testbench expects to be dropped or ignored
    localparam int DROP_COMMIT   = 1;
    localparam int DROP_KERNEL   = 2;
    localparam int DROP_SNAPSHOT = 4;

    bit        ring_in_reset   = 1'b0;
    word_t     ring_drive      = '{1'b0, 16'h0000, 0, 0};
    result_t   results [int];
    int        next_tag = 1;
    bit        expect_overrun [2] = '{1'b0, 1'b0};
    realtime   snapshot_opened = 0.0;
    realtime   snapshot_closed = 0.0;
    bit        snapshot_open   = 1'b0;

    task automatic ring_command(bit [15:0] bits, int flags);
        if (bits[0]) begin
            if (flags & DROP_COMMIT)
                expect_overrun[0] = 1'b1;
            else
                check.open_crossing(1'b0, ring_cycle_time);
        end
        if (bits[1]) begin
            if (flags & DROP_KERNEL)
                expect_overrun[1] = 1'b1;
            else
                check.open_crossing(1'b1, ring_cycle_time);
        end
        if (bits[2] && !(flags & DROP_SNAPSHOT)) begin
            snapshot_open = 1'b1;
            snapshot_opened = ring_cycle_time;
            check.ring.cnt_known = 1'b0;
        end
    endtask

    task automatic ring_status(bit [15:0] value);
        realtime margin = 1.5 * ring_period;
        if (value[ST_COMMIT_OVERRUN] != expect_overrun[0] || value[ST_KERNEL_OVERRUN] != expect_overrun[1])
            bsu_log::fail($sformatf("STATUS 0x%04x, expected commit_overrun %0b kernel_overrun %0b",
                                    value, expect_overrun[0], expect_overrun[1]));
        if (value[15:6] != 0)
            bsu_log::fail($sformatf("STATUS 0x%04x has bits above 5", value));
        if (value[ST_COMMIT_IDLE])
            check.close_crossings(1'b0, ring_cycle_time, margin);
        if (value[ST_KERNEL_IDLE])
            check.close_crossings(1'b1, ring_cycle_time, margin);
        if (value[ST_SNAPSHOT_IDLE] && snapshot_open && snapshot_opened < ring_cycle_time - margin) begin
            snapshot_open = 1'b0;
            snapshot_closed = ring_cycle_time;
        end
    endtask

    always @(negedge ring_clk) begin
        bit        expect_valid;
        bit [15:0] expect_data;
        bit        reset_now;
        reset_now = in_reset(ring_cycle, ring_falls, ring_rises);
        check.ring.step(reset_now, ring_in_valid, ring_in_data, expect_valid, expect_data);
        if (reset_now && !ring_in_reset)
            check.ring_reset();
        if (reset_now) begin
            expect_overrun[0] = 1'b0;
            expect_overrun[1] = 1'b0;
            snapshot_open = 1'b0;
        end
        // the answer leaves once the ring's own reset has ended
        if (!reset_now && ring_in_reset)
            check.open_answer(ring_cycle_time, ring_cycle_time + 500.0);
        ring_in_reset = reset_now;
        if (check.ring.wrote && check.ring.address == REG_COMMAND)
            ring_command(check.ring.data, ring_drive.flags);
        if (check.ring.wrote && check.ring.address == REG_STATUS) begin
            if (check.ring.data[ST_COMMIT_OVERRUN])
                expect_overrun[0] = 1'b0;
            if (check.ring.data[ST_KERNEL_OVERRUN])
                expect_overrun[1] = 1'b0;
        end

        if (ring_cycle >= 8) begin
            if (ring_out_valid !== expect_valid)
                bsu_log::fail($sformatf("ring_out_valid %0b at ring edge %0d, expected %0b",
                                        ring_out_valid, ring_cycle, expect_valid));
            else if (expect_valid && !check.ring.read_data && ring_out_data !== expect_data)
                bsu_log::fail($sformatf("ring_out_data 0x%04x at ring edge %0d, expected 0x%04x",
                                        ring_out_data, ring_cycle, expect_data));
            else if (expect_valid && check.ring.read_known && ring_out_data !== expect_data)
                bsu_log::fail($sformatf("register 0x%02x reads 0x%04x at ring edge %0d, expected 0x%04x",
                                        check.ring.address, ring_out_data, ring_cycle, expect_data));
            if (check.ring.read_data && check.ring.address == REG_STATUS && ring_out_valid)
                ring_status(ring_out_data);
        end
        if (ring_drive.tag != 0)
            results[ring_drive.tag] = '{check.ring.read_data && ring_out_valid, ring_out_data};

        if (bsu_ring_queue::words.size() > 0) begin
            ring_drive = bsu_ring_queue::words.pop_front();
        end else begin
            ring_drive.valid = 1'b0;
            ring_drive.data  = 16'($urandom);
            ring_drive.tag   = 0;
            ring_drive.flags = 0;
        end
        ring_in_valid <= ring_drive.valid;
        ring_in_data  <= ring_drive.data;
    end

    task automatic ring_flush();
        while (bsu_ring_queue::words.size() > 0)
            @(negedge ring_clk);
        @(negedge ring_clk);
    endtask

    // after it, the next word queued is sampled two ring edges later
    task automatic ring_sync();
        @(negedge ring_clk);
        #0.1;
    endtask

    task automatic ring_reset_pulse();
        set_ring_pin(1'b0);
        ring_sync();
        ring_sync();
        set_ring_pin(1'b1);
    endtask

    task automatic ring_write(bit [7:0] address, bit [15:0] data, int flags = 0);
        bsu_ring_queue::packet(1'b1, NODE, address, data, 0, flags);
        ring_flush();
    endtask

    // two writes with the least spacing, the second marked as expected dropped
    task automatic ring_write_pair(bit [7:0] address, bit [15:0] first, bit [15:0] second, int flags);
        bsu_ring_queue::packet(1'b1, NODE, address, first);
        bsu_ring_queue::packet(1'b1, NODE, address, second, 0, flags);
        ring_flush();
    endtask

    task automatic ring_read_try(bit [7:0] address, output bit [15:0] data, output bit answered);
        int tag = next_tag++;
        bsu_ring_queue::packet(1'b0, NODE, address, 16'($urandom), tag);
        while (!results.exists(tag))
            @(negedge ring_clk);
        answered = results[tag].decoded;
        data = results[tag].value;
        results.delete(tag);
    endtask

    task automatic ring_read(bit [7:0] address, output bit [15:0] data);
        bit answered;
        ring_read_try(address, data, answered);
        if (!answered)
            bsu_log::fail($sformatf("read of register 0x%02x was not answered", address));
    endtask

    task automatic wait_status(int bit_index, bit value, int limit = 200);
        bit [15:0] status;
        for (int i = 0; i < limit; i++) begin
            ring_read(REG_STATUS, status);
            if (status[bit_index] == value)
                return;
        end
        bsu_log::fail($sformatf("STATUS bit %0d did not become %0b", bit_index, value));
    endtask

    task automatic check_status(bit [15:0] mask, bit [15:0] value);
        bit [15:0] status;
        ring_read(REG_STATUS, status);
        if ((status & mask) != (value & mask))
            bsu_log::fail($sformatf("STATUS 0x%04x, expected 0x%04x under mask 0x%04x",
                                    status, value, mask));
    endtask

    // a command packet whose data word is sampled at the returned time
    task automatic ring_command_at(bit [15:0] bits, output realtime command_time);
        ring_sync();
        command_time = ring_cycle_time + 3.0 * ring_period;
        bsu_ring_queue::packet(1'b1, NODE, REG_COMMAND, bits);
    endtask

    // ------------------------------------------------------------------
    // Configuration and kernel loading
    // ------------------------------------------------------------------

    task automatic write_settings(settings_t s);
        bit [15:0] ctrl = {14'd0, s.table_select, s.enable};
        bit [15:0] seed_value = {s.slope, s.knee};
        bit [15:0] thresh = {4'd0, s.threshold};
        if (check.ring.ctrl != ctrl)
            ring_write(REG_CTRL, ctrl);
        if (check.ring.seed != seed_value)
            ring_write(REG_SEED, seed_value);
        if (check.ring.gate != s.gate)
            ring_write(REG_GATE, s.gate);
        if (check.ring.thresh != thresh)
            ring_write(REG_THRESH, thresh);
        for (int i = 0; i < 15; i++)
            if (check.ring.edges[i] != s.edges[i])
                ring_write(REG_EDGE0 + 8'(i), s.edges[i]);
    endtask

    task automatic commit(settings_t s);
        write_settings(s);
        wait_status(ST_COMMIT_IDLE, 1'b1);
        ring_write(REG_COMMAND, CMD_COMMIT);
        wait_status(ST_COMMIT_IDLE, 1'b1);
    endtask

    bit [255:0] table_file [256];

    task automatic read_table(string name);
        for (int a = 0; a < 256; a++)
            table_file[a] = '0;
        $readmemh({"tests/cases/", name}, table_file);
    endtask

    task automatic stage_kernel_word(bit [7:0] address, bit [255:0] data);
        for (int t = 0; t < 16; t++)
            if (!check.ring.kdata_known[t] || check.ring.kdata[t] != data[16 * t +: 16])
                ring_write(REG_KDATA0 + 8'(t), data[16 * t +: 16]);
        if (!check.ring.kaddr_known || check.ring.kaddr != {8'd0, address})
            ring_write(REG_KADDR, {8'd0, address});
    endtask

    task automatic load_kernel_word(bit [7:0] address, bit [255:0] data);
        stage_kernel_word(address, data);
        wait_status(ST_KERNEL_IDLE, 1'b1);
        ring_write(REG_COMMAND, CMD_KERNEL);
        bsu_stimulus::loaded[address] = data;
    endtask

    // bins first_bin to last_bin of a table, from table_file
    task automatic load_bins(bit table_select, int first_bin, int last_bin);
        for (int b = first_bin; b <= last_bin; b++)
            for (int j = 0; j < 7; j++) begin
                bit [7:0] a = {table_select, 4'(b), 3'(j)};
                load_kernel_word(a, table_file[a]);
            end
        wait_status(ST_KERNEL_IDLE, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    // The snapshot is taken at some core edge between the command and
    // the idle status, so each counter lies between the model's values at
    // those two edges, widened by the counting pipeline.
    task automatic check_counters();
        bit [15:0] value [4];
        longint    low_edge;
        longint    high_edge;
        ring_write(REG_COMMAND, CMD_SNAPSHOT);
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        low_edge = edge_at(snapshot_opened) - 16;
        high_edge = edge_at(snapshot_closed) + 16;
        for (int k = 0; k < 4; k++)
            ring_read(REG_CNT_EARLY + 8'(k), value[k]);
        while (horizon < high_edge + 8)
            @(negedge clk);
        check.counters(value, low_edge, high_edge);
    endtask

    // ------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------

    localparam int FILL_SCENE = 0;
    localparam int FILL_PROBE = 1;
    localparam int FILL_DIM   = 2;
    localparam int FILL_SEEDS = 3;
    localparam int FILL_READS = 4;

    int          early_percent = 0;
    int          fill = FILL_SCENE;
    bit [15:0]   probe_range = 16'd1000;
    int          bench_column  = 0;
    bit [79:0]   special [int];
    longint      sent [int];
    bit [79:0]   sent_value [int];
    int          output_key [longint];

    function automatic bit [79:0] fill_pixel();
        case (fill)
            FILL_PROBE: return {bsu_stimulus::probe_victim(probe_range),
                                bsu_stimulus::probe_victim(probe_range)};
            FILL_DIM:   return {bsu_stimulus::dim_return(probe_range),
                                bsu_stimulus::dim_return(16'(bsu_stimulus::spread(probe_range, 2000)))};
            FILL_SEEDS: return {bsu_stimulus::seed_return(16'($urandom_range(16383)), 8'($urandom)),
                                bsu_stimulus::seed_return(16'($urandom_range(16383)), 8'($urandom))};
            FILL_READS: return {($urandom_range(1) != 0) ? bsu_stimulus::probe_victim(probe_range) :
                                    bsu_stimulus::seed_return(16'($urandom_range(16383)), 8'($urandom)),
                                bsu_stimulus::seed_return(16'($urandom_range(16383)), 8'($urandom))};
            default:    return {bsu_stimulus::scene_return(), bsu_stimulus::scene_return()};
        endcase
    endfunction

    // Reading a missing key of an associative array adds it in Verilator,
    // even in the arm of a conditional that is not taken, so every read
    // of special goes through here.
    function automatic bit [79:0] special_or(int k, bit [79:0] otherwise);
        if (special.exists(k))
            return special[k];
        return otherwise;
    endfunction

    function automatic bit seed_at(int k);
        if (special.exists(k))
            return special[k][1];
        return 1'b0;
    endfunction

    // one column; pixels listed in special replace the fill
    task automatic column(int rows, int extra_gap = 0, int first_gap = PIXEL_SPACING);
        for (int r = 0; r < rows; r++) begin
            int k = bsu_stimulus::key(bench_column, r);
            bit [79:0] p = special_or(k, fill_pixel());
            int gap = (r == 0) ? first_gap : PIXEL_SPACING;
            if (extra_gap > 0)
                gap += $urandom_range(extra_gap);
            pixel(gap, r == 0, p[39:0], p[79:40]);
            sent[k] = last_planned;
            sent_value[k] = p;
            output_key[last_planned + PIXEL_LATENCY] = k;
            if (early_percent > 0 && $urandom_range(99) < early_percent) begin
                bit [79:0] q = fill_pixel();
                pixel($urandom_range(1, PIXEL_SPACING - 1), $urandom_range(9) == 0, q[39:0], q[79:40]);
            end
        end
        bench_column++;
    endtask

    task automatic columns(int count, int rows, int extra_gap = 0);
        repeat (count)
            column(rows, extra_gap);
    endtask

    // pixels that are ignored, dropped or otherwise outside any column
    task automatic loose_pixel(int gap, bit col_start);
        bit [79:0] p = fill_pixel();
        pixel(gap, col_start, p[39:0], p[79:40]);
    endtask

    task automatic output_of(int column_index, int row, output port_t o);
        int k = bsu_stimulus::key(column_index + 4, row);
        o = '{1'b0, 1'b0, 40'd0, 40'd0};
        if (sent.exists(k))
            if (captured.exists(sent[k] + PIXEL_LATENCY))
                o = captured[sent[k] + PIXEL_LATENCY];
    endtask

    task automatic expect_return(string what, int column_index, int row, int which, bit [39:0] value);
        port_t o;
        bit [39:0] got;
        output_of(column_index, row, o);
        got = (which == 0) ? o.ret0 : o.ret1;
        if (!o.valid)
            bsu_log::fail($sformatf("%s: no output for column %0d row %0d", what, column_index, row));
        else if (got != value)
            bsu_log::fail($sformatf("%s: column %0d row %0d return %0d is %010h, expected %010h",
                                    what, column_index, row, which, got, value));
    endtask

    // an output return against the input return that was sent
    task automatic expect_corrected(string what, int column_index, int row, int which,
                                    bit [11:0] intensity, bit marked);
        bit [79:0] p = sent_value[bsu_stimulus::key(column_index, row)];
        bit [39:0] x = (which == 0) ? p[39:0] : p[79:40];
        expect_return(what, column_index, row, which, bsu_stimulus::corrected(x, intensity, marked));
    endtask

    task automatic expect_passed(string what, int column_index, int row, int which);
        bit [79:0] p = sent_value[bsu_stimulus::key(column_index, row)];
        bit [39:0] x = (which == 0) ? p[39:0] : p[79:40];
        expect_return(what, column_index, row, which, bsu_stimulus::passed(x));
    endtask

    function automatic bit [79:0] special_or_dim(int column_index, int row);
        return special_or(bsu_stimulus::key(column_index, row),
                          {bsu_stimulus::dim_return(16'd60000), bsu_stimulus::dim_return(16'd60000)});
    endfunction

    task automatic set_return(int column_index, int row, int which, bit [39:0] x);
        bit [79:0] p = special_or_dim(column_index, row);
        if (which == 0)
            p[39:0] = x;
        else
            p[79:40] = x;
        special[bsu_stimulus::key(column_index, row)] = p;
    endtask

    task automatic add_seed(int column_index, int row, int which, bit [15:0] range, bit [7:0] width,
                            settings_t s);
        set_return(column_index, row, which, bsu_stimulus::make_return(range, 12'hfff, width, 4'b0011));
        bsu_stimulus::seeds.push_back('{column_index, row, range, bsu_math::estimate(12'hfff, width, s),
                                        s.table_select});
    endtask

    // ------------------------------------------------------------------
    // Start-up and end
    // ------------------------------------------------------------------

    settings_t run_settings;

    // Both resets end, kernel words are loaded and the settings committed.
    // The answering commit has arrived by the time this returns, and the
    // core becomes ready at the next column start.
    task automatic start_block(string table_name, bit table_select, int first_bin, int last_bin,
                               settings_t s);
        wait_ns(30.0);
        clear_of_edges();
        set_core_pin(1'b1);
        wait_ns(3.0 + $urandom_range(20));
        clear_of_edges();
        set_ring_pin(1'b1);
        wait_ns(1000.0);
        check_status(16'h0037, 16'h0006);
        read_table(table_name);
        if (last_bin >= first_bin)
            load_bins(table_select, first_bin, last_bin);
        commit(s);
        run_settings = s;
    endtask

    task automatic finish_run();
        drain();
        if (check.outputs_pending())
            bsu_log::fail("outputs still expected at the end of the run");
        $display("run %s: %0d core cycles, %0d ring cycles, %0d output pixels checked, %0d returns marked",
                 test_name, cycle, ring_cycle, checked_pixels, marked_returns);
        $display("run %s: at most %0d model states open at once", test_name, check.max_cands);
        if (bsu_log::errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", bsu_log::errors);
        $finish;
    endtask

    task automatic step(string name);
        $display("step %s: %0.1f ns, edge %0d", name, $realtime, cycle);
    endtask

    // waits for the answering commit after a core reset
    task automatic wait_answer();
        wait_ns(1200.0);
        wait_status(ST_COMMIT_IDLE, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Test: sustained workload
    // ------------------------------------------------------------------

    task automatic test_workload();
        settings_t s = bsu_stimulus::enabled_settings();
        s.slope = 8'd40;
        start_block("kernel_profile.hex", 1'b0, 0, 3, s);
        fill = FILL_SEEDS;
        column(ROWS);
        measure_from = last_planned + PIXEL_LATENCY + 4 * ROWS * PIXEL_SPACING;
        columns(9, ROWS);
        measure_to = last_planned + PIXEL_LATENCY;
        drain();
        $display("FIGURE workload_start_ns %0.1f", strobe_first_time);
        $display("FIGURE workload_end_ns %0.1f", strobe_last_time);
        if (strobe_count < 2) begin
            bsu_log::fail("no output strobes measured");
        end else begin
            real spacing = real'(strobe_last - strobe_first) / real'(strobe_count - 1);
            if (strobe_count != (strobe_last - strobe_first) / PIXEL_SPACING + 1)
                bsu_log::fail($sformatf("%0d strobes over %0d cycles", strobe_count,
                                        strobe_last - strobe_first));
            if (spacing == $floor(spacing))
                $display("FIGURE cycles_per_pixel %0d", int'(spacing));
            else
                $display("FIGURE cycles_per_pixel %0.3f", spacing);
        end
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: random traffic against the model
    // ------------------------------------------------------------------

    bit traffic_done = 1'b0;

    task automatic random_ring_activity();
        bit [15:0] value;
        bit [7:0]  unlisted [8] = '{8'h07, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h1f, 8'h30, 8'hff};
        while (!traffic_done) begin
            int pick = $urandom_range(99);
            if (pick < 20) begin
                commit(bsu_stimulus::random_settings());
            end else if (pick < 35) begin
                bit [7:0] a = {1'($urandom), 4'($urandom), 3'($urandom_range(6))};
                bit [255:0] w = bsu_stimulus::loaded[a];
                w[16 * $urandom_range(14) +: 16] = 16'($urandom_range(1200));
                load_kernel_word(a, w);
                wait_status(ST_KERNEL_IDLE, 1'b1);
            end else if (pick < 45) begin
                check_counters();
            end else if (pick < 55) begin
                ring_read(8'($urandom_range(8'h2f)), value);
            end else if (pick < 60) begin
                bit [7:0] a = unlisted[$urandom_range(7)];
                ring_write(a, 16'($urandom));
                ring_read(a, value);
            end else if (pick < 70) begin
                bsu_ring_queue::packet(1'($urandom), 7'($urandom_range(16)), 8'($urandom), 16'($urandom));
                ring_flush();
            end else if (pick < 75) begin
                bsu_ring_queue::push(1'b1, bsu_stimulus::header(1'b1, NODE, REG_KDATA0 + 8'd15));
                bsu_ring_queue::idle(1);
                ring_flush();
            end else if (pick < 80) begin
                bsu_ring_queue::push(1'b1, bsu_stimulus::header(1'b1, NODE, REG_KDATA0 + 8'd15));
                bsu_ring_queue::push(1'b1, 16'($urandom));
                bsu_ring_queue::packet(1'b1, NODE, REG_CTRL, 16'h0003);
                ring_flush();
            end else begin
                wait_ns(real'($urandom_range(500)));
            end
        end
    endtask

    task automatic test_random();
        settings_t s = bsu_stimulus::random_settings();
        int count = 60;
        s.enable = 1'b1;
        for (int k = 0; k < 3; k++)
            bsu_stimulus::scene_range[k] = $urandom_range(60000);
        bsu_stimulus::seed_percent = 5 + $urandom_range(20);
        early_percent = 2;
        start_block("kernel_random.hex", 1'b0, 0, 15, s);
        load_bins(1'b1, 0, 15);
        traffic_done = 1'b0;
        fork
            begin
                for (int c = 0; c < count; c++) begin
                    int pick = $urandom_range(99);
                    int rows = (pick < 5) ? ROWS : (pick < 8) ? ROWS + 1 : 8 + $urandom_range(32);
                    column(rows, ($urandom_range(3) == 0) ? 20 : 0);
                    if ($urandom_range(9) == 0)
                        wait_cycles($urandom_range(300));
                end
                early_percent = 0;
                columns(5, 12);
                traffic_done = 1'b1;
            end
            random_ring_activity();
        join
        drain();
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: directed cases
    // ------------------------------------------------------------------

    // A slot clear that issues one or three cycles after the correction of
    // row b, on the same bank word, reads the word that the correction is
    // still writing. Column c - 5 has 16 rows and columns c - 4 to c - 1
    // one row each, so the clear of slot c - 5 queues behind four others.
    // Bench column n is core column n + 1 in this run. Column c is put at
    // core slot 3, which makes slot c - 5 the last of the five to be taken
    // and puts it in one word with slot c - 4. The seeds of column c leave
    // each pixel three free cycles at 8 lanes. The idle cycles before
    // column c that bring the clear to row b were found by simulation at 8
    // lanes. The retired entry must not come back 16 columns later.
    task automatic clear_after_correction(int row, int cycles, settings_t s);
        string name;
        int    idle;
        int    base;
        name = $sformatf("slot clear %0d cycles after the correction of row %0d", cycles, row);
        idle = 8 + 3 * (15 - row) + ((row < 5) ? 1 : 0) + ((cycles == 1) ? 2 : 0);
        step(name);
        bsu_stimulus::seeds.delete();
        special.delete();
        while ((bench_column + 5) % 16 != 2)
            column(1);
        base = bench_column + 5;

        // seeds and victim
        add_seed(base - 5, row, 0, 16'd18000, 8'd0, s);
        add_seed(base - 5, row, 1, 16'd18000, 8'd0, s);
        for (int n = 1; n <= 4; n++) begin
            add_seed(base - n, 0, 0, 16'd18000, 8'd0, s);
            add_seed(base - n, 0, 1, 16'd18000, 8'd0, s);
        end
        for (int r = 0; r < 18; r++) begin
            add_seed(base, r, 0, 16'd17000, 8'd0, s);
            add_seed(base, r, 1, 16'd17000, 8'd0, s);
        end
        set_return(base + 12, row, 0, bsu_stimulus::victim_return(16'd18000, 12'd1000));

        // columns c - 5 to c + 16
        column(16);
        repeat (4)
            column(1);
        column(ROWS, 0, PIXEL_SPACING + idle);
        for (int c = 1; c <= 16; c++)
            column((c == 12 || c == 16) ? 16 : 1);
        drain();
        expect_passed(name, base + 12, row, 0);
    endtask

    task automatic test_cases();
        settings_t s = bsu_stimulus::enabled_settings();
        settings_t o1;
        settings_t o4;
        settings_t sb;
        settings_t ss;
        settings_t sc;
        int        center;
        bit [31:0] entry;
        bit [79:0] p;
        port_t     o;
        int        base;

        // estimate equals intensity, narrow gate
        s.knee = 8'hff;
        s.gate = 16'd40;
        s.threshold = 12'd100;
        start_block("kernel_cases.hex", 1'b0, 0, 3, s);
        load_bins(1'b0, 5, 6);
        read_table("kernel_profile.hex");
        for (int j = 0; j < 7; j++) begin
            load_kernel_word({1'b0, 4'd4, 3'(j)}, table_file[{1'b0, 4'd4, 3'(j)}]);
            load_kernel_word({1'b1, 4'd4, 3'(j)}, table_file[{1'b1, 4'd4, 3'(j)}]);
        end
        wait_status(ST_KERNEL_IDLE, 1'b1);
        capture_on = 1'b1;
        fill = FILL_DIM;
        probe_range = 16'd30000;

        step("contributions 10, 10, 15 and 19, 1, 15, zero taps, single seed");

        // contributions 10, 10, 15 into (2, 13)
        add_seed(1, 10, 0, 16'd500, 8'd0, s);
        add_seed(1, 11, 0, 16'd1500, 8'd0, s);
        add_seed(1, 12, 0, 16'd2500, 8'd0, s);
        set_return(2, 13, 0, bsu_stimulus::victim_return(16'd2500, 12'd1000));
        set_return(2, 13, 1, bsu_stimulus::victim_return(16'd500, 12'd1000));

        // contributions 19, 1, 15 into (2, 43)
        add_seed(1, 40, 0, 16'd4500, 8'd0, s);
        add_seed(1, 41, 0, 16'd5500, 8'd0, s);
        add_seed(1, 42, 0, 16'd6500, 8'd0, s);
        set_return(2, 43, 0, bsu_stimulus::victim_return(16'd4500, 12'd1000));
        set_return(2, 43, 1, bsu_stimulus::victim_return(16'd6500, 12'd1000));

        // 2, then a zero tap, then a tap that gives zero, into (2, 62)
        add_seed(1, 60, 0, 16'd9000, 8'd0, s);
        add_seed(1, 61, 0, 16'd10000, 8'd0, s);
        add_seed(1, 62, 0, 16'd11000, 8'd0, s);
        set_return(2, 62, 0, bsu_stimulus::victim_return(16'd9000, 12'd100));
        set_return(2, 62, 1, bsu_stimulus::victim_return(16'd10000, 12'd100));

        // a single seed whose taps all differ, and one near the first row
        add_seed(9, 20, 0, 16'd13000, 8'd0, s);
        add_seed(17, 3, 1, 16'd13000, 8'd0, s);
        for (int c = 6; c <= 20; c++)
            for (int r = 0; r < 28; r++)
                if (!special.exists(bsu_stimulus::key(c, r)))
                    special[bsu_stimulus::key(c, r)] = {bsu_stimulus::probe_victim(16'd13000),
                                                        bsu_stimulus::probe_victim(16'd13000)};
        columns(24, 72);
        drain();

        entry = bsu_stimulus::predicted_entry(2, 13, s);
        if (entry[31:22] != 10'(2500 >> 6) || entry[17:0] != 18'd35)
            bsu_log::fail($sformatf("testbench: entry for 10, 10, 15 is %08h", entry));
        expect_corrected("order 10, 10, 15", 2, 13, 0, 12'd965, 1'b0);
        expect_passed("order 10, 10, 15", 2, 13, 1);
        expect_corrected("order 19, 1, 15", 2, 43, 0, 12'd965, 1'b0);
        expect_passed("order 19, 1, 15", 2, 43, 1);
        expect_corrected("zero contribution", 2, 62, 0, 12'd0, 1'b1);
        expect_passed("zero contribution", 2, 62, 1);
        for (int j = 0; j < 7; j++)
            for (int t = 0; t < 15; t++) begin
                int unsigned v = bsu_math::contribution(16'(100 + 7 * t + 113 * j), 4095);
                if (j == 3 && t == 7)
                    continue;
                expect_corrected("single seed", 6 + j, 13 + t, 0, 12'(4095 - v), 1'b0);
            end
        for (int c = 0; c <= 4; c += 3)
            for (int r = 0; r < 72; r++) begin
                expect_passed("no prediction", c, r, 0);
                expect_passed("no prediction", c, r, 1);
            end

        // seeds near the last row of a tall column reach no row 0 or 1
        step("no wrap at the last row");
        base = bench_column;
        add_seed(base + 3, 250, 0, 16'd13000, 8'd0, s);
        add_seed(base + 3, 253, 1, 16'd13000, 8'd0, s);
        for (int c = base; c <= base + 6; c++)
            for (int r = 0; r < 2; r++)
                special[bsu_stimulus::key(c, r)] = {bsu_stimulus::probe_victim(16'd13000),
                                                    bsu_stimulus::probe_victim(16'd13000)};
        columns(3, 16);
        column(ROWS);
        columns(3, 16);
        column(ROWS);
        columns(3, 16);
        drain();
        for (int c = base; c <= base + 6; c++)
            for (int r = 0; r < 2; r++) begin
                expect_passed("no wrap", c, r, 0);
                expect_passed("no wrap", c, r, 1);
            end

        // 3 x 3 saturated block, table 1: only the smear around it is marked
        step("saturated block");
        o1 = s;
        o1.table_select = 1'b1;
        o1.knee = 8'd64;
        o1.slope = 8'd255;
        commit(o1);
        bsu_stimulus::seeds.delete();
        base = bench_column + 4;
        for (int c = base; c < base + 3; c++)
            for (int r = 12; r < 15; r++) begin
                add_seed(c, r, 0, 16'd20000, 8'd126, o1);
                set_return(c, r, 1, 40'd0);
            end
        for (int c = base - 3; c < base + 6; c++)
            for (int r = 5; r < 22; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, o1);
                int smear = int'(e[17:0]) + 20;
                int genuine = int'(e[17:0]) + 1000;
                if (c >= base && c < base + 3 && r >= 12 && r < 15)
                    continue;
                if (smear > 4095)
                    smear = 4095;
                if (genuine > 4095)
                    genuine = 4095;
                set_return(c, r, 0, bsu_stimulus::victim_return(16'd20003, 12'(smear)));
                set_return(c, r, 1, bsu_stimulus::victim_return(16'd19998, 12'(genuine)));
            end
        columns(14, 32);
        drain();
        for (int c = base - 3; c < base + 6; c++)
            for (int r = 5; r < 22; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, o1);
                output_of(c, r, o);
                if (c >= base && c < base + 3 && r >= 12 && r < 15) begin
                    expect_passed("saturated block", c, r, 0);
                    expect_passed("saturated block", c, r, 1);
                    continue;
                end
                if (e[17:0] == 0 || e[17:0] + 1000 > 4095)
                    continue;
                if (!o.valid || !o.ret0[2] || o.ret1[2])
                    bsu_log::fail($sformatf("smear at column %0d row %0d: ret0 %010h ret1 %010h",
                                            c, r, o.ret0, o.ret1));
            end

        // a commit in mid-stream swaps table and threshold; it applies from
        // the next column start on, to seeds and to output columns alike
        step("commit in mid-stream");
        o4 = o1;
        o4.table_select = 1'b0;
        o4.threshold = 12'd300;
        bsu_stimulus::seeds.delete();
        base = bench_column;
        for (int c = base; c < base + 10; c++) begin
            settings_t cs = (c < base + 6) ? o1 : o4;
            add_seed(c, 8, 0, 16'd20000, 8'd100, cs);
            add_seed(c, 20, 1, 16'd20000, 8'd100, cs);
        end
        for (int c = base; c < base + 10; c++)
            for (int r = 0; r < 28; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, o1);
                int residue = int'(e[17:0]) + 200;
                int k = bsu_stimulus::key(c, r);
                if (seed_at(k))
                    continue;
                if (e[17:0] != 0 && residue <= 4095)
                    set_return(c, r, 0, bsu_stimulus::victim_return(16'd20000, 12'(residue)));
            end
        columns(5, 28);
        fork
            column(28);
            begin
                wait_ns(50.0);
                commit(o4);
            end
        join
        columns(8, 28);
        drain();
        for (int c = base + 3; c < base + 9; c++)
            for (int r = 0; r < 28; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, o1);
                int k = bsu_stimulus::key(c, r);
                if (!special.exists(k) || seed_at(k) || e[17:0] == 0 || int'(e[17:0]) + 200 > 4095)
                    continue;
                output_of(c, r, o);
                if (!o.valid || o.ret0[2] != (c >= base + 6))
                    bsu_log::fail($sformatf("output column %0d row %0d does not use its own threshold",
                                            c, r));
            end

        // a width at the knee and one above it; residues at the threshold
        // and one below; ranges at the gate and one beyond
        step("knee, threshold and gate");
        sb = s;
        sb.knee = 8'd100;
        sb.slope = 8'd3;
        sb.gate = 16'd100;
        sb.threshold = 12'd200;
        commit(sb);
        bsu_stimulus::seeds.delete();
        special.delete();
        base = bench_column;
        add_seed(base + 3, 10, 0, 16'd13000, 8'd100, sb);
        add_seed(base + 3, 40, 0, 16'd13000, 8'd101, sb);
        center = (13000 / 64) * 64 + 32;
        for (int c = base; c < base + 7; c++)
            for (int r = 3; r < 48; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, sb);
                int v = int'(e[17:0]);
                int kind = (c + r) % 6;
                int offsets [6] = '{0, 0, 100, 101, -100, -101};
                int extra [6] = '{200, 199, 500, 500, 500, 500};
                if (seed_at(bsu_stimulus::key(c, r)) || v == 0)
                    continue;
                set_return(c, r, 0, bsu_stimulus::victim_return(16'(center + offsets[kind]),
                                                                12'(v + extra[kind])));
                set_return(c, r, 1, bsu_stimulus::victim_return(16'(center), 12'(v + 199)));
            end
        columns(11, 48);
        drain();
        for (int c = base; c < base + 7; c++)
            for (int r = 3; r < 48; r++) begin
                bit [31:0] e = bsu_stimulus::predicted_entry(c, r, sb);
                int kind = (c + r) % 6;
                if (seed_at(bsu_stimulus::key(c, r)) || e[17:0] == 0)
                    continue;
                case (kind)
                    0:       expect_corrected("at the threshold", c, r, 0, 12'd200, 1'b0);
                    1:       expect_corrected("below the threshold", c, r, 0, 12'd0, 1'b1);
                    2, 4:    expect_corrected("at the gate", c, r, 0, 12'd500, 1'b0);
                    default: expect_passed("beyond the gate", c, r, 0);
                endcase
                expect_corrected("below the threshold", c, r, 1, 12'd0, 1'b1);
            end

        // the estimate saturates at 65535 and the prediction at 262143, and
        // a later small contribution does not wrap it
        step("saturation");
        ss = s;
        ss.knee = 8'd0;
        ss.slope = 8'd255;
        ss.gate = 16'hffff;
        commit(ss);
        bsu_stimulus::seeds.delete();
        special.delete();
        base = bench_column;
        add_seed(base + 2, 20, 0, 16'(5 * 4096 + 100), 8'd255, ss);
        add_seed(base + 2, 20, 1, 16'(6 * 4096 + 100), 8'd0, ss);
        set_return(base + 3, 20, 0, bsu_stimulus::probe_victim(16'd30000));
        set_return(base + 3, 20, 1, bsu_stimulus::probe_victim(16'd30000));
        set_return(base + 3, 21, 0, bsu_stimulus::probe_victim(16'd30000));
        columns(8, 24);
        drain();
        expect_corrected("saturated prediction", base + 3, 20, 0, 12'd0, 1'b1);
        expect_corrected("saturated prediction", base + 3, 20, 1, 12'd0, 1'b1);
        expect_corrected("saturated estimate", base + 3, 21, 0, 12'd4080, 1'b0);

        // A class 4 contribution through tap 7, then a class 3 one through
        // tap 6 from another range. The stored range stays the first seed's.
        step("class through tap 7");
        sc = s;
        sc.knee = 8'd0;
        sc.slope = 8'd1;
        commit(sc);
        bsu_stimulus::seeds.delete();
        special.delete();
        base = bench_column;
        add_seed(base + 1, 20, 0, 16'd16500, 8'd100, sc);
        add_seed(base + 1, 21, 0, 16'd20000, 8'd100, sc);
        set_return(base + 3, 20, 0, bsu_stimulus::victim_return(16'd16500, 12'd1000));
        columns(8, 24);
        drain();
        entry = bsu_stimulus::predicted_entry(base + 3, 20, sc);
        if (entry[31:22] != 10'(16500 >> 6) || entry[21:18] != 4'd4)
            bsu_log::fail($sformatf("testbench: entry for tap 7 is %08h", entry));
        expect_corrected("class through tap 7", base + 3, 20, 0, 12'(1000 - entry[17:0]), 1'b0);

        // a slot clear one and three cycles after a correction, every bank
        for (int row = 0; row < 16; row++) begin
            clear_after_correction(row, 1, sc);
            clear_after_correction(row, 3, sc);
        end

        // an early column start moves to the next accepted pixel
        step("early column start");
        special.delete();
        columns(2, 16);
        base = bench_column;
        loose_pixel(PIXEL_SPACING - 22, 1'b1);
        p = fill_pixel();
        pixel(22, 1'b0, p[39:0], p[79:40]);
        sent[bsu_stimulus::key(base, 0)] = last_planned;
        sent_value[bsu_stimulus::key(base, 0)] = p;
        for (int r = 1; r < 16; r++)
            loose_pixel(PIXEL_SPACING, 1'b0);
        bench_column++;
        columns(5, 16);
        drain();
        output_of(base, 0, o);
        if (!o.valid || !o.col_start || o.ret0 != bsu_stimulus::passed(p[39:0]))
            bsu_log::fail("an early column start did not move to the next pixel");
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: bloom marks
    // ------------------------------------------------------------------

    localparam int BLOOM_BIN     = 8;
    localparam int BLOOM_RANGE   = 33000;
    localparam int BLOOM_COLUMNS = 42;

    settings_t bloom_settings [BLOOM_COLUMNS];
    int        bloom_rows [BLOOM_COLUMNS];
    bit        bloom_saturated [int];
    bit [39:0] bloom_output [int];
    bit        bloom_marked [int];
    string     bloom_case [int];

    // Taps rise with row and column, so that the pixels of a footprint get
    // different predictions. Column 1 has a zero tap, column 5 a tap whose
    // contribution is zero, and columns 2 and 4 a tap each whose
    // contribution is over 4095.
    function automatic bit [255:0] bloom_word(int j);
        bit [255:0] word = '0;
        for (int t = 0; t < 15; t++)
            word[16 * t +: 16] = 16'(200 + 29 * t + 97 * j);
        case (j)
            1:       word[16 * 11 +: 16] = 16'd0;
            2:       word[16 * 2 +: 16] = 16'd4200;
            4:       word[16 * 12 +: 16] = 16'd8492;
            5:       word[16 * 4 +: 16] = 16'd1;
            default: ;
        endcase
        return word;
    endfunction

    // A saturated return in bin 8, which is a seed in an enabled column.
    // Its output is the input with F2 cleared.
    task automatic bloom_seed(int c, int r, int x, bit [11:0] intensity);
        settings_t s = bloom_settings[c];
        bit [15:0] range = 16'(BLOOM_RANGE - 30 + $urandom_range(50));
        bit [7:0]  width = 8'($urandom);
        bit [39:0] value;
        int        k = 2 * bsu_stimulus::key(c, r) + x;
        if (r >= bloom_rows[c])
            return;
        value = bsu_stimulus::make_return(range, intensity, width, {2'($urandom), 2'b11});
        set_return(c, r, x, value);
        bloom_saturated[k] = 1'b1;
        bloom_output[k] = bsu_stimulus::passed(value);
        bloom_marked[k] = 1'b0;
        bloom_case[k] = s.enable ? "saturated return" : "saturated return, block disabled";
        if (s.enable)
            bsu_stimulus::seeds.push_back('{c, r, range, bsu_math::estimate(intensity, width, s),
                                            s.table_select});
    endtask

    // An unsaturated return of pixel (c, r) and its expected output. The
    // case follows from the position, so that every case meets both
    // returns and many predictions. A case that the prediction and the
    // threshold leave no room for falls back to a zero residue.
    task automatic bloom_victim(int c, int r, int x);
        settings_t s = bloom_settings[c];
        bit [31:0] entry = bsu_stimulus::predicted_entry(c, r, s);
        int        v = int'(entry[17:0]);
        int        center = int'(entry[31:22]) * 64 + 32;
        int        threshold = int'(s.threshold);
        int        gate = int'(s.gate);
        int        near = (gate < 300) ? gate : 300;
        int        range = center - near + int'($urandom_range(2 * near));
        int        intensity = v;
        int        kind = (3 * c + r + 5 * x) % 10;
        int        k = 2 * bsu_stimulus::key(c, r) + x;
        bit        valid = 1'b1;
        bit        in_gate = 1'b1;
        bit        marked = 1'b0;
        bit [39:0] value;
        string     name;

        if (v == 0) begin
            name = "zero prediction";
            intensity = (threshold > 0) ? int'($urandom_range(threshold - 1)) : int'($urandom_range(4095));
        end else if (v > 4095) begin
            // the low 12 bits of the prediction alone leave a residue of threshold + 1
            name = "prediction over 4095";
            intensity = (v + threshold + 1) % 4096;
        end else begin
            case (kind)
                0: begin
                    name = "one under the threshold";
                    intensity = v + threshold - 1;
                end
                1: begin
                    name = "at the threshold";
                    intensity = v + threshold;
                end
                2: begin
                    name = "above the threshold";
                    intensity = v + threshold + 1 + int'($urandom_range(300));
                end
                3: begin
                    name = "residue of one";
                    intensity = v + 1;
                end
                4: begin
                    name = "residue of zero";
                    intensity = v;
                end
                5: begin
                    name = "negative residue";
                    intensity = int'($urandom_range(v - 1));
                end
                6: begin
                    name = "outside the gate";
                    intensity = v + 1;
                    in_gate = 1'b0;
                    range = (r % 2 == 0) ? center + gate + 1 : center - gate - 1;
                    if (range < 0 || range > 65535)
                        range = (r % 2 == 0) ? center - gate - 1 : center + gate + 1;
                    if (range < 0 || range > 65535) begin
                        name = "F0 clear";
                        valid = 1'b0;
                        in_gate = 1'b1;
                        range = center;
                    end
                end
                7: begin
                    name = "at the gate";
                    intensity = v + threshold - ((r / 2) % 2);
                    range = (r % 2 == 0) ? center + gate : center - gate;
                end
                8: begin
                    name = "F0 clear";
                    intensity = v + 1;
                    valid = 1'b0;
                end
                default: begin
                    name = "full intensity";
                    intensity = 4095;
                end
            endcase
            if (intensity > 4095) begin
                name = {name, ", no room, residue of zero"};
                intensity = v;
            end
        end
        if (range < 0)
            range = 0;
        if (range > 65535)
            range = 65535;

        value = bsu_stimulus::make_return(16'(range), 12'(intensity), 8'($urandom),
                                          {2'($urandom), valid ? 2'b01 : {1'($urandom), 1'b0}});
        set_return(c, r, x, value);
        if (!s.enable)
            name = {name, ", block disabled"};
        if (s.enable && valid && in_gate && v > 0) begin
            marked = (intensity - v) < threshold;
            bloom_output[k] = bsu_stimulus::corrected(value, marked ? 12'd0 : 12'(intensity - v), marked);
        end else begin
            bloom_output[k] = bsu_stimulus::passed(value);
        end
        bloom_marked[k] = marked;
        bloom_case[k] = name;
    endtask

    // Seeds every 7 columns at rows 8 and 24, so that every pixel but
    // those of rows 0 and 16 has a prediction, and weak saturated
    // returns that add to it.
    task automatic plan_bloom();
        bsu_stimulus::seeds.delete();
        special.delete();
        bloom_saturated.delete();
        for (int c = 0; c < BLOOM_COLUMNS; c++) begin
            if (c % 7 == 3) begin
                bloom_seed(c, 8, (c / 7) % 2, 12'hfff);
                bloom_seed(c, 24, 1 - (c / 7) % 2, 12'hfff);
            end
            if (c % 7 == 6)
                bloom_seed(c, 8, 0, 12'(20 + $urandom_range(130)));
            if (c % 7 == 1)
                bloom_seed(c, 24, 1, 12'(20 + $urandom_range(130)));
        end
        for (int c = 0; c < BLOOM_COLUMNS; c++)
            for (int r = 0; r < bloom_rows[c]; r++)
                for (int x = 0; x < 2; x++)
                    if (!bloom_saturated.exists(2 * bsu_stimulus::key(c, r) + x))
                        bloom_victim(c, r, x);
    endtask

    bit bloom_live    = 1'b0;
    int bloom_checked = 0;

    // The output of each edge is checked against its own case as it
    // leaves, so that a fault is reported before the model's comparison.
    task automatic check_bloom_output(longint e);
        bit [39:0] got [2];
        int        k;
        int        c;
        int        r;
        if (!output_key.exists(e)) begin
            if (pix_out_valid)
                bsu_log::fail($sformatf("pix_out_valid at edge %0d, which retires no pixel", e));
            return;
        end
        k = output_key[e];
        c = k / 1024 - 4;
        r = k % 1024;
        if (c < 0) begin
            if (pix_out_valid)
                bsu_log::fail($sformatf("pix_out_valid at edge %0d for column %0d, never started", e, c));
            return;
        end
        if (!pix_out_valid || pix_out_col_start != (r == 0)) begin
            bsu_log::fail($sformatf("column %0d row %0d: pix_out_valid %0b col_start %0b at edge %0d",
                                    c, r, pix_out_valid, pix_out_col_start, e));
            return;
        end
        got[0] = pix_out_ret0;
        got[1] = pix_out_ret1;
        for (int x = 0; x < 2; x++) begin
            int        n = 2 * bsu_stimulus::key(c, r) + x;
            bit [39:0] expected = (r < bloom_rows[c]) ? bloom_output[n] : 40'd0;
            string     name = (r < bloom_rows[c]) ? bloom_case[n] : "row never accepted";
            if (got[x] != expected)
                bsu_log::fail($sformatf("%s: column %0d row %0d return %0d is %010h, expected %010h",
                                        name, c, r, x, got[x], expected));
            bloom_checked++;
        end
    endtask

    always @(negedge clk)
        if (bloom_live)
            check_bloom_output(cycle);

    // marked returns of the output columns up to last_column
    function automatic int bloom_marks(int last_column);
        int total = 0;
        for (int c = 0; c <= last_column && c + 4 < BLOOM_COLUMNS; c++)
            for (int r = 0; r < bloom_rows[c + 4] && r < bloom_rows[c]; r++)
                for (int x = 0; x < 2; x++)
                    total += int'(bloom_marked[2 * bsu_stimulus::key(c, r) + x]);
        return total;
    endfunction

    // CNT_BLOOM once every output so far has left
    task automatic expect_bloom_count(int last_column);
        bit [15:0] value;
        int        expected = bloom_marks(last_column);
        drain();
        ring_write(REG_COMMAND, CMD_SNAPSHOT);
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        ring_read(REG_CNT_BLOOM, value);
        if (int'(value) != expected)
            bsu_log::fail($sformatf("CNT_BLOOM reads %0d after output column %0d, expected %0d",
                                    value, last_column, expected));
    endtask

    task automatic test_bloom();
        settings_t s = bsu_stimulus::enabled_settings();
        settings_t phase [4];
        int        gates [4] = '{100, 100, 0, 65535};
        int        thresholds [4] = '{200, 0, 2049, 4095};
        int        starts [4] = '{0, 14, 22, 30};
        int        expected_checks = 0;

        // one phase of columns for each threshold, estimate equals intensity
        s.knee = 8'hff;
        for (int n = 0; n < 4; n++) begin
            phase[n] = s;
            phase[n].gate = 16'(gates[n]);
            phase[n].threshold = 12'(thresholds[n]);
            for (int c = starts[n]; c < BLOOM_COLUMNS; c++) begin
                bloom_settings[c] = phase[n];
                bloom_rows[c] = 32;
            end
        end

        // a disabled column between enabled ones, and a short column
        bloom_settings[8].enable = 1'b0;
        bloom_rows[11] = 16;

        // no bins from a file, the kernel words are built here
        start_block("kernel_cases.hex", 1'b0, 0, -1, phase[0]);
        for (int j = 0; j < 7; j++)
            table_file[{1'b0, 4'(BLOOM_BIN), 3'(j)}] = bloom_word(j);
        load_bins(1'b0, BLOOM_BIN, BLOOM_BIN);
        plan_bloom();
        bloom_live = 1'b1;

        for (int c = 0; c < BLOOM_COLUMNS; c++) begin
            if (c > 0 && bloom_settings[c].threshold != bloom_settings[c - 1].threshold)
                expect_bloom_count(c - 5);
            if (c > 0 && bloom_settings[c] != bloom_settings[c - 1])
                commit(bloom_settings[c]);
            if (c == 0 || bloom_settings[c].threshold != bloom_settings[c - 1].threshold)
                step($sformatf("bloom marks at threshold %0d, gate %0d", bloom_settings[c].threshold,
                               bloom_settings[c].gate));
            column(bloom_rows[c]);
        end
        expect_bloom_count(BLOOM_COLUMNS - 5);
        for (int c = 4; c < BLOOM_COLUMNS; c++)
            expected_checks += 2 * bloom_rows[c];
        if (bloom_checked != expected_checks)
            bsu_log::fail($sformatf("%0d output returns checked against their case, expected %0d",
                                    bloom_checked, expected_checks));
        $display("run %s: %0d output returns checked against their case, %0d marked", test_name,
                 bloom_checked, bloom_marks(BLOOM_COLUMNS - 5));
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: column lengths and input errors
    // ------------------------------------------------------------------

    task automatic test_columns();
        settings_t s = bsu_stimulus::enabled_settings();
        int period4 [4] = '{ROWS, 200, 200, ROWS};
        int period8 [8] = '{ROWS, 200, 200, ROWS, ROWS, ROWS, ROWS, ROWS};
        s.gate = 16'd1024;
        s.threshold = 12'd400;
        bsu_stimulus::scene_range[0] = 3000;
        bsu_stimulus::scene_range[1] = 9000;
        bsu_stimulus::scene_range[2] = 14000;
        bsu_stimulus::seed_percent = 8;
        start_block("kernel_random.hex", 1'b0, 0, 3, s);
        fill = FILL_SCENE;
        columns(4, 32);

        // two short columns, repeating every 4 and every 8 columns
        step("short columns");
        for (int n = 0; n < 2; n++)
            foreach (period4[i])
                column(period4[i]);
        foreach (period8[i])
            column(period8[i]);

        // a long column, early pixels, and pixels without a column start
        step("long column and early pixels");
        column(ROWS + 1);
        early_percent = 3;
        column(ROWS);
        early_percent = 0;
        for (int r = 0; r < 40; r++)
            loose_pixel(PIXEL_SPACING, 1'b0);

        // a pixel 31 cycles after the last accepted one is early, and one
        // at 32 cycles is taken
        step("spacing of 31 and 32 cycles");
        for (int r = 0; r < 32; r++) begin
            bit [79:0] p = fill_pixel();
            if (r > 0)
                loose_pixel(PIXEL_SPACING - 1, 1'b0);
            pixel((r > 0) ? 1 : PIXEL_SPACING, r == 0, p[39:0], p[79:40]);
        end
        bench_column++;
        columns(4, ROWS);
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: resets
    // ------------------------------------------------------------------

    bit background_done = 1'b0;

    task automatic ring_background();
        bit [15:0] value;
        while (!background_done) begin
            ring_read(8'($urandom_range(8'h2f)), value);
            ring_write(REG_KDATA0 + 8'($urandom_range(15)), 16'($urandom));
        end
    endtask

    // A core reset at a random row of a column. A pixel comes in the
    // first cycle after the reset ends, and the rest of the column is
    // ignored.
    task automatic core_reset_in_column(int rows, int low_cycles);
        int at = $urandom_range(1, rows - 2);
        for (int r = 0; r < rows; r++) begin
            if (r == at) begin
                wait_cycles($urandom_range(PIXEL_SPACING - 1));
                core_reset_pulse(low_cycles);
                loose_pixel(int'(core_rises[$] + RESET_END + 1 - last_planned), 1'($urandom));
            end else begin
                loose_pixel(PIXEL_SPACING, r == 0);
            end
        end
        bench_column++;
    endtask

    // ring words for a packet of each kind after a ring reset, starting in
    // the first cycle after the reset ends or one cycle later
    task automatic packets_after_ring_reset(int idle_first);
        ring_sync();
        ring_reset_pulse();
        bsu_ring_queue::idle(3 + idle_first);
        bsu_ring_queue::packet(1'b1, NODE, REG_KDATA0 + 8'd4, 16'h5555);
        bsu_ring_queue::packet(1'b1, NODE, REG_KDATA0 + 8'd5, 16'h6666);
        ring_flush();
    endtask

    task automatic test_resets();
        settings_t s = bsu_stimulus::enabled_settings();
        settings_t s2;
        bit [15:0] value;
        bit        answered;
        longint    release_edge;
        s.gate = 16'd512;
        s.threshold = 12'd300;
        bsu_stimulus::scene_range[0] = 2000;
        bsu_stimulus::scene_range[1] = 6000;
        bsu_stimulus::scene_range[2] = 11000;
        bsu_stimulus::seed_percent = 10;
        start_block("kernel_random.hex", 1'b0, 0, 3, s);
        load_bins(1'b1, 0, 3);
        fill = FILL_SCENE;
        columns(5, 24);

        // core reset alone at minimum length in mid-column, ring busy meanwhile
        step("core reset alone");
        background_done = 1'b0;
        fork
            begin
                core_reset_in_column(24, 2);
                background_done = 1'b1;
            end
            ring_background();
        join
        check_status(16'h0001, 16'h0000);
        wait_answer();
        columns(6, 24);
        wait_status(ST_READY, 1'b1);
        check_counters();

        // core reset alone, longer, from a random point
        step("longer core reset");
        core_reset_in_column(24, 2 + $urandom_range(60));
        wait_answer();
        columns(6, 24);

        // ring reset alone in mid-traffic, during a register write; the
        // core keeps its settings and the registers return to defaults
        step("ring reset alone");
        fork
            columns(3, 24);
            begin
                wait_ns(real'($urandom_range(1000)));
                ring_write(REG_KDATA0 + 8'd5, 16'h1234);
                ring_sync();
                bsu_ring_queue::packet(1'b1, NODE, REG_GATE, 16'h00ff);
                repeat ($urandom_range(3))
                    ring_sync();
                ring_reset_pulse();
                ring_flush();
                repeat (8)
                    ring_sync();
                for (int a = 0; a < 8'h30; a++)
                    ring_read(8'(a), value);
            end
        join

        // ring reset at each ring edge around a packet, for this node and another
        step("ring reset in each cycle of a packet");
        for (int k = 0; k < 9; k++)
            for (int other = 0; other < 2; other++) begin
                ring_sync();
                bsu_ring_queue::idle(3);
                bsu_ring_queue::packet(1'b1, (other != 0) ? 7'h12 : NODE, REG_KDATA0 + 8'd3,
                                       16'(16'h4000 + k));
                bsu_ring_queue::packet(1'b0, NODE, REG_KDATA0 + 8'd3, 16'h0);
                repeat (k)
                    ring_sync();
                ring_reset_pulse();
                ring_flush();
                repeat (4)
                    ring_sync();
                ring_read(REG_KDATA0 + 8'd3, value);
            end

        // packets in the first cycle after a ring reset ends, and one later
        step("packets after a ring reset");
        packets_after_ring_reset(0);
        ring_read(REG_KDATA0 + 8'd4, value);
        ring_read(REG_KDATA0 + 8'd5, value);
        packets_after_ring_reset(1);
        ring_read(REG_KDATA0 + 8'd4, value);
        ring_read(REG_KDATA0 + 8'd5, value);
        ring_read_try(REG_STATUS, value, answered);
        if (!answered || value[ST_READY] != 1'b1)
            bsu_log::fail($sformatf("STATUS 0x%04x after ring resets, the core should stay ready", value));
        columns(5, 24);

        // a core reset after the ring reset resumes with the defaults
        step("core reset after a ring reset");
        core_reset_in_column(24, 2);
        wait_answer();
        columns(6, 24);

        // both resets together at minimum length from a random point
        step("both resets");
        commit(s);
        columns(5, 24);
        fork
            columns(2, 24);
            begin
                wait_ns(real'($urandom_range(1200)));
                clear_of_edges();
                set_core_pin(1'b0);
                set_ring_pin(1'b0);
                fork
                    begin
                        repeat (2)
                            @(negedge clk);
                        #0.1;
                        clear_of_edges(1'b1, 1'b0);
                        set_core_pin(1'b1);
                    end
                    begin
                        repeat (2)
                            @(negedge ring_clk);
                        #0.1;
                        clear_of_edges(1'b0, 1'b1);
                        set_ring_pin(1'b1);
                    end
                join
            end
        join
        wait_answer();
        columns(6, 24);
        commit(s);
        columns(5, 24);

        // long core reset: a column start one cycle before the earliest is
        // ignored, and one at the earliest edge is taken
        step("earliest column start");
        @(negedge clk);
        set_core_pin(1'b0);
        wait_ns(1000.0);
        @(negedge clk);
        set_core_pin(1'b1);
        release_edge = core_rises[$];
        loose_pixel(int'(release_edge + READY_DELAY - 1 - last_planned), 1'b1);
        loose_pixel(1, 1'b1);
        if (last_planned != release_edge + READY_DELAY)
            bsu_log::fail("testbench: earliest column start misplaced");
        for (int r = 1; r < 24; r++)
            loose_pixel(PIXEL_SPACING, 1'b0);
        bench_column++;
        columns(6, 24);

        // core reset at minimum length at each ring cycle around a commit
        step("core reset around a commit");
        s2 = s;
        for (int d = 0; d < 8; d++) begin
            realtime command_time;
            s2.threshold = 12'(100 + 50 * d);
            s2.table_select = 1'(d);
            write_settings(s2);
            ring_command_at(CMD_COMMIT, command_time);
            wait_ns(command_time + d * ring_period - $realtime);
            core_reset_pulse(2);
            wait_answer();
            check_status(16'h0030, 16'h0000);
            columns(5, 12);
        end

        // With the ring held in reset no answer can reach the core, so a
        // column start after the sweep is still ignored.
        step("core reset with the ring held in reset");
        clear_of_edges();
        set_ring_pin(1'b0);
        wait_ns(50.0);
        core_reset_pulse(2);
        wait_ns(400.0);
        loose_pixel(PIXEL_SPACING, 1'b1);
        for (int r = 1; r < 8; r++)
            loose_pixel(PIXEL_SPACING, 1'b0);
        wait_ns(100.0);
        clear_of_edges();
        set_ring_pin(1'b1);
        wait_answer();
        check_status(16'h0001, 16'h0000);
        commit(s);
        columns(6, 12);
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: handshakes, overruns and the kernel tables
    // ------------------------------------------------------------------

    // a seed at row 7 of each column, in a random bin
    task automatic seeded_columns(int count, int rows);
        repeat (count) begin
            int bin = $urandom_range(15);
            special[bsu_stimulus::key(bench_column, 7)] =
                {bsu_stimulus::probe_victim(probe_range),
                 bsu_stimulus::seed_return(16'(bin * 4096 + 100), 8'($urandom))};
            column(rows);
        end
    endtask

    // every bin of one table, two seeds a column
    task automatic probe_all_bins(bit table_select);
        settings_t s = run_settings;
        s.table_select = table_select;
        commit(s);
        for (int k = 0; k < 8; k++) begin
            special[bsu_stimulus::key(bench_column, 7)] =
                {bsu_stimulus::seed_return(16'((2 * k + 1) * 4096 + 100), 8'd0),
                 bsu_stimulus::seed_return(16'((2 * k) * 4096 + 100), 8'd0)};
            column(16);
        end
    endtask

    task automatic test_handshakes();
        settings_t s = bsu_stimulus::enabled_settings();
        settings_t s1;
        settings_t s2;
        bit [15:0] value;
        realtime   command_time;

        // estimate equals intensity, every residue visible and unmarked
        s.knee = 8'hff;
        s.gate = 16'hffff;
        s.threshold = 12'd0;
        probe_range = 16'd30000;
        start_block("kernel_check.hex", 1'b0, 0, 15, s);
        load_bins(1'b1, 0, 15);
        fill = FILL_PROBE;
        columns(5, 16);

        // ring reset at each ring edge from a kernel command to its
        // acknowledge; a seed in the bin then shows which column is in place
        step("ring reset during kernel writes");
        for (int d = 0; d < 10; d++) begin
            bit [7:0] a = {1'b0, 4'(d), 3'(d % 7)};
            bit [255:0] w = bsu_stimulus::loaded[a];
            w[16 * (d % 15) +: 16] = w[16 * (d % 15) +: 16] + 16'd7;
            stage_kernel_word(a, w);
            wait_status(ST_KERNEL_IDLE, 1'b1);
            ring_command_at(CMD_KERNEL, command_time);
            repeat (d)
                ring_sync();
            ring_reset_pulse();
            repeat (8)
                ring_sync();
            wait_status(ST_KERNEL_IDLE, 1'b1);
            commit(s);
            special[bsu_stimulus::key(bench_column + 1, 7)] =
                {bsu_stimulus::probe_victim(probe_range),
                 bsu_stimulus::seed_return(16'(d * 4096 + 100), 8'd0)};
            columns(10, 16);
        end

        // ring reset during a pending commit, then a second commit of
        // defaults with two registers changed: no mixture is ever applied
        step("ring reset during commits");
        for (int d = 0; d < 6; d++) begin
            s1 = s;
            s1.gate = 16'(1000 + d);
            s1.threshold = 12'(50 + d);
            s1.table_select = 1'b1;
            write_settings(s1);
            ring_command_at(CMD_COMMIT, command_time);
            repeat (d)
                ring_sync();
            ring_reset_pulse();
            repeat (8)
                ring_sync();
            wait_status(ST_COMMIT_IDLE, 1'b1);
            ring_write(REG_CTRL, 16'h0001);
            ring_write(REG_THRESH, 16'(200 + d));
            ring_write(REG_COMMAND, CMD_COMMIT);
            wait_status(ST_COMMIT_IDLE, 1'b1);
            seeded_columns(6, 16);
        end
        commit(s);

        // back-to-back commands: the second finds its hand-over busy
        step("overruns");
        stage_kernel_word(8'h00, bsu_stimulus::loaded[8'h00]);
        wait_status(ST_KERNEL_IDLE, 1'b1);
        ring_write_pair(REG_COMMAND, CMD_KERNEL, CMD_KERNEL, DROP_KERNEL);
        wait_status(ST_KERNEL_IDLE, 1'b1);
        check_status(16'h0030, 16'h0020);
        ring_write(REG_STATUS, 16'h0020);
        check_status(16'h0030, 16'h0000);
        ring_write_pair(REG_COMMAND, CMD_COMMIT, CMD_COMMIT, DROP_COMMIT);
        wait_status(ST_COMMIT_IDLE, 1'b1);
        check_status(16'h0030, 16'h0010);
        ring_write(REG_STATUS, 16'h0030);
        ring_write_pair(REG_COMMAND, CMD_SNAPSHOT, CMD_SNAPSHOT, DROP_SNAPSHOT);
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        check_status(16'h0030, 16'h0000);

        // all three commands in one write
        stage_kernel_word(8'h01, bsu_stimulus::loaded[8'h01]);
        ring_write(REG_COMMAND, CMD_COMMIT | CMD_KERNEL | CMD_SNAPSHOT);
        wait_status(ST_COMMIT_IDLE, 1'b1);
        wait_status(ST_KERNEL_IDLE, 1'b1);
        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
        seeded_columns(2, 16);

        // the core held in reset for 1 us while two kernel words are
        // loaded; the second finds the hand-over busy and is loaded again
        step("kernel writes during a long core reset");
        begin
            bit [7:0] a = {1'b0, 4'd12, 3'd2};
            bit [7:0] b = {1'b0, 4'd13, 3'd5};
            bit [255:0] wa = bsu_stimulus::loaded[a] ^ {16{16'h0003}};
            bit [255:0] wb = bsu_stimulus::loaded[b] ^ {16{16'h0005}};
            wa[255:240] = 16'd0;
            wb[255:240] = 16'd0;
            @(negedge clk);
            set_core_pin(1'b0);
            load_kernel_word(a, wa);
            stage_kernel_word(b, wb);
            ring_write(REG_COMMAND, CMD_KERNEL, DROP_KERNEL);
            wait_ns(600.0);
            @(negedge clk);
            set_core_pin(1'b1);
            wait_status(ST_KERNEL_IDLE, 1'b1);
            check_status(16'h0030, 16'h0020);
            ring_write(REG_STATUS, 16'h0020);
            load_kernel_word(b, wb);
            wait_status(ST_KERNEL_IDLE, 1'b1);
            wait_answer();
            special[bsu_stimulus::key(bench_column + 1, 7)] =
                {bsu_stimulus::seed_return(16'(13 * 4096 + 100), 8'd0),
                 bsu_stimulus::seed_return(16'(12 * 4096 + 100), 8'd0)};
            columns(9, 16);
        end

        // core reset just before a clock edge, at each cycle around a kernel write
        step("core reset during kernel writes");
        for (int d = 0; d < 24; d++) begin
            bit [7:0] a = {1'b0, 4'(d / 7), 3'(d % 7)};
            bit [255:0] w = bsu_stimulus::loaded[a];
            longint target;
            w[16 * (d % 15) +: 16] = w[16 * (d % 15) +: 16] + 16'd3;
            stage_kernel_word(a, w);
            wait_status(ST_KERNEL_IDLE, 1'b1);
            ring_command_at(CMD_KERNEL, command_time);
            wait_ns(command_time - $realtime);
            target = cycle + d;
            while (cycle < target)
                @(posedge clk);
            #(clk_period - 0.05);
            set_core_pin(1'b0);
            wait_cycles(2);
            set_core_pin(1'b1);
            wait_status(ST_KERNEL_IDLE, 1'b1);
            bsu_stimulus::loaded[a] = w;
        end
        wait_answer();

        // core reset with written but uncommitted settings
        step("uncommitted settings");
        s2 = s;
        s2.table_select = 1'b1;
        s2.gate = 16'd10;
        write_settings(s2);
        core_reset_pulse(2);
        wait_answer();
        seeded_columns(6, 16);
        ring_read(REG_GATE, value);

        // kernel writes while seeds read the kernel store in most cycles
        step("kernel writes under seed traffic");
        commit(s);
        fill = FILL_READS;
        traffic_done = 1'b0;
        fork
            begin
                columns(12, 16);
                traffic_done = 1'b1;
            end
            while (!traffic_done) begin
                bit [7:0] a = {1'b0, 2'b00, 2'($urandom), 3'($urandom_range(6))};
                bit [255:0] w = bsu_stimulus::loaded[a];
                w[16 * $urandom_range(14) +: 16] = 16'($urandom_range(1, 60));
                load_kernel_word(a, w);
                wait_status(ST_KERNEL_IDLE, 1'b1);
                wait_ns(real'($urandom_range(500, 900)));
            end
        join
        fill = FILL_PROBE;
        columns(5, 16);

        // every bin of both tables
        step("every bin of both tables");
        probe_all_bins(1'b0);
        probe_all_bins(1'b1);
        columns(5, 16);
        check_counters();
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        realtime limit;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if ($value$plusargs("period_ns=%f", clk_period))
            ;
        ring_phase = 1.0 + real'($urandom_range(8000)) / 1000.0;
        check = new();
        core_falls.push_back(0);
        core_fall_times.push_back(0.0);
        ring_falls.push_back(0);

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(ring_phase);
                forever #(ring_period / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        case (test_name)
            "workload":   limit = 150_000.0;
            "random":     limit = 400_000.0;
            "cases":      limit = 500_000.0;
            "columns":    limit = 300_000.0;
            "resets":     limit = 300_000.0;
            "handshakes": limit = 400_000.0;
            "bloom":      limit = 200_000.0;
            default:      limit = 1_000.0;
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
            "workload":   test_workload();
            "random":     test_random();
            "cases":      test_cases();
            "columns":    test_columns();
            "resets":     test_resets();
            "handshakes": test_handshakes();
            "bloom":      test_bloom();
            default:      bsu_log::fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
