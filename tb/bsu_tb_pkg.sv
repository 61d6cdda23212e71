// ------------------------------------------------------------------
// bsu_tb_pkg.sv : testbench checker and stimulus helpers
// ------------------------------------------------------------------

`timescale 1ns/1ps

package bsu_tb_pkg;

    import bsu_model_pkg::*;

    // ------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------

    typedef struct {
        longint     clock_edge;
        bit         col_start;
        bit [39:0]  ret0;
        bit [39:0]  ret1;
    } pixel_t;

    typedef struct {
        bit         valid;
        bit         col_start;
        bit [39:0]  ret0;
        bit [39:0]  ret1;
    } port_t;

    // a commit or kernel write on its way from the ring to the core
    typedef struct {
        int         id;
        bit         is_kernel;
        bit         is_answer;
        bit         optional;
        realtime    opened;
        realtime    closed;
        settings_t  settings;
        bit [7:0]   address;
        bit [255:0] data;
    } crossing_t;

    typedef struct {
        bit        valid;
        bit [15:0] data;
        int        tag;
        int        flags;
    } word_t;

    typedef struct {
        int          column;
        int          row;
        bit [15:0]   range;
        int unsigned e;
        bit          table_select;
    } seed_t;

    // ------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------

    class bsu_log;

        static int errors = 0;

        static function void fail(string message);
            errors++;
            $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
            if (errors >= 5) begin
                $display("BENCH FAIL after %0d errors", errors);
                $finish;
            end
        endfunction

    endclass

    // ------------------------------------------------------------------
    // Ring words waiting for the driver
    // ------------------------------------------------------------------

    class bsu_ring_queue;

        static word_t words [$];

        static function void push(bit valid, bit [15:0] data, int tag = 0, int flags = 0);
            words.push_back('{valid, data, tag, flags});
        endfunction

        // a packet of header, data and idle
        static function void packet(bit write, bit [6:0] node, bit [7:0] address, bit [15:0] data,
                                    int tag = 0, int flags = 0);
            push(1'b1, {write, node, address});
            push(1'b1, data, tag, flags);
            push(1'b0, 16'h0000);
        endfunction

        static function void idle(int count);
            repeat (count)
                push(1'b0, 16'h0000);
        endfunction

    endclass

    // ------------------------------------------------------------------
    // Returns and settings
    // ------------------------------------------------------------------

    class bsu_stimulus;

        static int unsigned scene_range [3] = '{1000, 20000, 40000};
        static int          seed_percent   = 10;
        static int          victim_percent = 70;
        static bit [255:0]  loaded [256];
        static seed_t       seeds [$];

        static function int key(int column, int row);
            return column * 1024 + row;
        endfunction

        static function bit [15:0] header(bit write, bit [6:0] node, bit [7:0] address);
            return {write, node, address};
        endfunction

        static function bit [39:0] make_return(bit [15:0] range, bit [11:0] intensity,
                                               bit [7:0] width, bit [3:0] flags);
            return {range, intensity, width, flags};
        endfunction

        // saturated seed; F2 and F3 random, F2 must be ignored
        static function bit [39:0] seed_return(bit [15:0] range, bit [7:0] width);
            return make_return(range, 12'hfff, width, {2'($urandom), 2'b11});
        endfunction

        static function bit [39:0] victim_return(bit [15:0] range, bit [11:0] intensity);
            return make_return(range, intensity, 8'($urandom), {2'($urandom), 2'b01});
        endfunction

        // full intensity, so that every residue shows the prediction
        static function bit [39:0] probe_victim(bit [15:0] range);
            return make_return(range, 12'hfff, 8'($urandom), {1'($urandom), 3'b101});
        endfunction

        // weak unsaturated return with the bloom flag set on input
        static function bit [39:0] dim_return(bit [15:0] range);
            return make_return(range, 12'($urandom_range(60)), 8'($urandom), {1'($urandom), 3'b101});
        endfunction

        // any word but a seed, whose kernel words might not be loaded
        static function bit [39:0] random_return();
            bit [39:0] x = {8'($urandom), 32'($urandom)};
            if (x[0])
                x[1] = 1'b0;
            return x;
        endfunction

        static function int unsigned spread(int unsigned center, int unsigned width);
            int value = int'(center) + int'($urandom_range(2 * width)) - int'(width);
            if (value < 0)
                value = 0;
            if (value > 65535)
                value = 65535;
            return value;
        endfunction

        // seeds and their victims around a few ranges, and random words
        static function bit [39:0] scene_return();
            int pick = $urandom_range(99);
            int unsigned range = scene_range[$urandom_range(2)];
            if (pick < seed_percent)
                return seed_return(16'(spread(range, 30)), 8'($urandom));
            if (pick < seed_percent + victim_percent)
                return victim_return(16'(spread(range, 300)), 12'($urandom_range(900)));
            return random_return();
        endfunction

        static function settings_t enabled_settings();
            settings_t s = bsu_math::default_settings();
            s.enable = 1'b1;
            return s;
        endfunction

        static function settings_t random_settings();
            settings_t s = bsu_math::default_settings();
            int gates [5] = '{0, 40, 256, 1024, 65535};
            s.enable       = ($urandom_range(9) != 0);
            s.table_select = 1'($urandom);
            s.knee         = 8'($urandom);
            s.slope        = 8'($urandom);
            s.gate         = 16'(gates[$urandom_range(4)]);
            s.threshold    = 12'($urandom_range(1500));
            if ($urandom_range(3) == 0)
                for (int i = 0; i < 15; i++)
                    s.edges[i] = 16'($urandom);
            return s;
        endfunction

        // the entry that the listed seeds, in arrival order, leave at a pixel
        static function bit [31:0] predicted_entry(int column, int row, settings_t s);
            bit [31:0] entry = '0;
            foreach (seeds[i]) begin
                int j = column - seeds[i].column + 3;
                int t = row - seeds[i].row + 7;
                bit [7:0] a;
                if (j < 0 || j > 6 || t < 0 || t > 14)
                    continue;
                a = {seeds[i].table_select, 4'(bsu_math::range_bin(seeds[i].range, s)), 3'(j)};
                entry = bsu_math::apply_update(entry,
                                               bsu_math::contribution(loaded[a][16 * t +: 16], seeds[i].e),
                                               seeds[i].range[15:6]);
            end
            return entry;
        endfunction

        // an output return as the specification makes it from an input one
        static function bit [39:0] passed(bit [39:0] x);
            x[2] = 1'b0;
            return x;
        endfunction

        static function bit [39:0] corrected(bit [39:0] x, bit [11:0] intensity, bit marked);
            x[23:12] = intensity;
            x[2] = marked;
            return x;
        endfunction

    endclass

    // ------------------------------------------------------------------
    // Checker: model states and crossings
    // ------------------------------------------------------------------

    class bsu_checker;

        bsu_core      cands [$];
        bsu_ring_node ring;
        crossing_t    crossings [$];
        int           crossing_count;
        int           max_cands;

        function new();
            bsu_core first = new();
            cands.push_back(first);
            ring = new();
            crossing_count = 0;
            max_cands = 1;
        endfunction

        function bit applied(bsu_core c, int id);
            foreach (c.applied[i])
                if (c.applied[i] == id)
                    return 1'b1;
            return 1'b0;
        endfunction

        // an answering commit carries the last commit when it is taken
        function void apply_crossing(bsu_core c, crossing_t x);
            if (x.is_kernel)
                c.kernel_write(x.address, x.data);
            else if (x.is_answer)
                c.answer(ring.last_commit);
            else
                c.commit(x.settings);
            c.applied.push_back(x.id);
        endfunction

        function void dedup();
            for (int i = 0; i < cands.size(); i++)
                for (int j = cands.size() - 1; j > i; j--)
                    if (cands[i].same(cands[j]))
                        cands.delete(j);
        endfunction

        function void note_size();
            if (cands.size() > max_cands)
                max_cands = cands.size();
            if (cands.size() > 64)
                bsu_log::fail("testbench: more than 64 model states open");
        endfunction

        // ------------------------------------------------------------------
        // Crossings from the ring
        // ------------------------------------------------------------------

        function void open_crossing(bit is_kernel, realtime now);
            crossing_t x;
            crossing_count++;
            x.id        = crossing_count;
            x.is_kernel = is_kernel;
            x.is_answer = 1'b0;
            x.optional  = 1'b0;
            x.opened    = now;
            x.closed    = 0.0;
            x.settings  = ring.registers();
            x.address   = ring.kaddr[7:0];
            x.data      = ring.staged_column();
            crossings.push_back(x);
            if (!is_kernel)
                ring.last_commit = x.settings;
        endfunction

        // an idle hand-over seen at now ends the crossings opened before it
        function void close_crossings(bit is_kernel, realtime now, realtime margin);
            foreach (crossings[i])
                if (crossings[i].is_kernel == is_kernel && crossings[i].closed == 0.0 &&
                    crossings[i].opened < now - margin)
                    crossings[i].closed = now;
        endfunction

        // the answering commit after a reset, known to have arrived by closed
        function void open_answer(realtime opened, realtime closed);
            crossing_t x;
            crossing_count++;
            x.id        = crossing_count;
            x.is_kernel = 1'b0;
            x.is_answer = 1'b1;
            x.optional  = 1'b0;
            x.opened    = opened;
            x.closed    = closed;
            crossings.push_back(x);
        endfunction

        // a ring reset may cancel a request that the core has not seen
        function void ring_reset();
            foreach (crossings[i])
                if (crossings[i].closed == 0.0)
                    crossings[i].optional = 1'b1;
            foreach (cands[k])
                cands[k].ring_reset();
        endfunction

        // States that have not taken a closed crossing take it now. An
        // optional one may also have been lost, so both states stay.
        function void settle(realtime now);
            for (int i = 0; i < crossings.size(); i++) begin
                crossing_t x = crossings[i];
                int n;
                if (x.closed == 0.0 || x.closed >= now)
                    continue;
                n = cands.size();
                for (int k = 0; k < n; k++) begin
                    if (applied(cands[k], x.id))
                        continue;
                    if (x.optional) begin
                        bsu_core c = cands[k].copy();
                        apply_crossing(c, x);
                        cands.push_back(c);
                    end else begin
                        apply_crossing(cands[k], x);
                    end
                end
                foreach (cands[k])
                    for (int a = cands[k].applied.size() - 1; a >= 0; a--)
                        if (cands[k].applied[a] == x.id)
                            cands[k].applied.delete(a);
                crossings.delete(i);
                i--;
                note_size();
                dedup();
            end
        endfunction

        // ------------------------------------------------------------------
        // Core events
        // ------------------------------------------------------------------

        // A crossing still open when the pixel arrives may have reached the
        // core before it, where that matters to the pixel.
        function void pixel(pixel_t p, realtime t);
            bit [7:0] reads [$];
            foreach (crossings[i]) begin
                crossing_t x = crossings[i];
                int n;
                if (x.opened >= t)
                    continue;
                n = cands.size();
                for (int k = 0; k < n; k++) begin
                    bit relevant = 1'b0;
                    if (applied(cands[k], x.id))
                        continue;
                    if (x.is_kernel) begin
                        cands[k].seed_addresses(p.col_start, p.ret0, p.ret1, reads);
                        foreach (reads[r])
                            if (reads[r] == x.address)
                                relevant = 1'b1;
                    end else begin
                        relevant = cands[k].starts_column(p.col_start);
                    end
                    if (relevant) begin
                        bsu_core c = cands[k].copy();
                        apply_crossing(c, x);
                        cands.push_back(c);
                    end
                end
            end
            note_size();
            foreach (cands[k]) begin
                cands[k].pixel(p.clock_edge, p.col_start, p.ret0, p.ret1);
                if (cands[k].fault != "") begin
                    bsu_log::fail({"testbench: ", cands[k].fault});
                    cands[k].fault = "";
                end
            end
        endfunction

        function void core_reset(longint clock_edge);
            foreach (cands[k])
                cands[k].core_reset(clock_edge);
        endfunction

        // After a long reset the answer waits at the core, which takes it
        // as its reset ends. After a short one it comes from the ring within
        // a few ring cycles. A ring held in reset sends nothing, and its
        // answer is opened when its own reset ends.
        function void core_release(longint clock_edge, realtime fall_time, realtime rise_time,
                                   bit ring_held);
            realtime closed = rise_time + 30.0;
            foreach (cands[k])
                cands[k].core_release(clock_edge);
            if (rise_time - fall_time < 400.0)
                closed = fall_time + 500.0;
            if (!ring_held)
                open_answer(rise_time, closed);
        endfunction

        // keeps the states that agree with the output of one edge
        function void outputs(longint clock_edge, port_t o);
            string message;
            string first_message;
            bsu_core keep [$];
            foreach (cands[k]) begin
                if (cands[k].check_output(clock_edge, o.valid, o.col_start, o.ret0, o.ret1, message))
                    keep.push_back(cands[k]);
                else if (first_message == "")
                    first_message = message;
            end
            if (keep.size() == 0) begin
                bsu_log::fail($sformatf("pixel output at edge %0d: %s", clock_edge, first_message));
                keep = cands;
            end
            cands = keep;
        endfunction

        // keeps the states whose counters can explain a snapshot
        function void counters(bit [15:0] value [4], longint low_edge, longint high_edge);
            string first_message;
            bsu_core keep [$];
            foreach (cands[i]) begin
                bit ok = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    int unsigned low = cands[i].count_at(k, low_edge);
                    int unsigned high = cands[i].count_at(k, high_edge);
                    if (value[k] < low || value[k] > high) begin
                        ok = 1'b0;
                        if (first_message == "")
                            first_message = $sformatf("counter %0d reads %0d, expected %0d to %0d",
                                                      k, value[k], low, high);
                    end
                end
                if (ok)
                    keep.push_back(cands[i]);
            end
            if (keep.size() == 0) begin
                bsu_log::fail(first_message);
                keep = cands;
            end
            cands = keep;
        endfunction

        function bit outputs_pending();
            foreach (cands[k])
                if (cands[k].pending_outputs())
                    return 1'b1;
            return 1'b0;
        endfunction

    endclass

endpackage
