// ------------------------------------------------------------------
// bsu_model_pkg.sv : bit-exact transaction model of the BSU
// ------------------------------------------------------------------

`timescale 1ns/1ps

package bsu_model_pkg;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam bit [6:0]  NODE          = 7'h11;

    localparam bit [7:0]  REG_CTRL      = 8'h00;
    localparam bit [7:0]  REG_SEED      = 8'h01;
    localparam bit [7:0]  REG_GATE      = 8'h02;
    localparam bit [7:0]  REG_THRESH    = 8'h03;
    localparam bit [7:0]  REG_COMMAND   = 8'h04;
    localparam bit [7:0]  REG_STATUS    = 8'h05;
    localparam bit [7:0]  REG_KADDR     = 8'h06;
    localparam bit [7:0]  REG_CNT_EARLY = 8'h08;
    localparam bit [7:0]  REG_CNT_LONG  = 8'h09;
    localparam bit [7:0]  REG_CNT_SEEDS = 8'h0A;
    localparam bit [7:0]  REG_CNT_BLOOM = 8'h0B;
    localparam bit [7:0]  REG_EDGE0     = 8'h10;
    localparam bit [7:0]  REG_KDATA0    = 8'h20;

    localparam bit [15:0] CMD_COMMIT    = 16'h0001;
    localparam bit [15:0] CMD_KERNEL    = 16'h0002;
    localparam bit [15:0] CMD_SNAPSHOT  = 16'h0004;

    localparam int        ST_READY            = 0;
    localparam int        ST_COMMIT_IDLE      = 1;
    localparam int        ST_KERNEL_IDLE      = 2;
    localparam int        ST_SNAPSHOT_IDLE    = 3;
    localparam int        ST_COMMIT_OVERRUN   = 4;
    localparam int        ST_KERNEL_OVERRUN   = 5;

    // ------------------------------------------------------------------
    // Fixed figures
    // ------------------------------------------------------------------

    localparam int        PIXEL_LATENCY = 48;
    localparam int        PIXEL_SPACING = 32;
    localparam int        ROWS          = 256;
    localparam int        P_MAX         = 262143;

    // first edge at which the synchronous logic sees its reset, counted
    // from the last edge before the pin falls, and the last such edge,
    // counted from the last edge before the pin rises
    localparam int        RESET_START   = 3;
    localparam int        RESET_END     = 4;

    // earliest accepted column start after rst_n rises
    localparam int        READY_DELAY   = 133;

    // counter kinds
    localparam int        COUNT_EARLY   = 0;
    localparam int        COUNT_LONG    = 1;
    localparam int        COUNT_SEEDS   = 2;
    localparam int        COUNT_BLOOM   = 3;

    // ------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------

    typedef struct packed {
        bit [14:0][15:0] edges;
        bit [11:0]       threshold;
        bit [15:0]       gate;
        bit [7:0]        slope;
        bit [7:0]        knee;
        bit              table_select;
        bit              enable;
    } settings_t;

    typedef struct packed {
        bit        started;
        bit [8:0]  rows;
        bit        enable;
        bit [15:0] gate;
        bit [11:0] threshold;
    } column_t;

    typedef struct {
        longint    clock_edge;
        bit        col_start;
        bit [39:0] ret0;
        bit [39:0] ret1;
    } output_t;

    typedef struct {
        longint    clock_edge;
        int        kind;
    } count_event_t;

    // ------------------------------------------------------------------
    // Arithmetic of the specification
    // ------------------------------------------------------------------

    // Static methods, so that each is one routine in the simulator and
    // is not copied into every loop that calls it.
    class bsu_math;

        static function settings_t default_settings();
            settings_t s;
            s.enable       = 1'b0;
            s.table_select = 1'b0;
            s.knee         = 8'h40;
            s.slope        = 8'h10;
            s.gate         = 16'h0100;
            s.threshold    = 12'h040;
            for (int i = 0; i < 15; i++)
                s.edges[i] = 16'((i + 1) * 4096);
            return s;
        endfunction

        static function int unsigned estimate(bit [11:0] intensity, bit [7:0] width, settings_t s);
            int unsigned e;
            if (width <= s.knee)
                return intensity;
            e = intensity + (int'(width) - int'(s.knee)) * s.slope;
            return (e > 65535) ? 65535 : e;
        endfunction

        static function int range_bin(bit [15:0] range, settings_t s);
            int bin = 0;
            for (int i = 0; i < 15; i++)
                if (range >= s.edges[i])
                    bin++;
            return bin;
        endfunction

        static function int magnitude_class(int unsigned v);
            int position = 0;
            if (v < 4)
                return 0;
            for (int b = 0; b < 32; b++)
                if (v[b])
                    position = b;
            return position - 2;
        endfunction

        static function int unsigned contribution(bit [15:0] tap, int unsigned e);
            longint unsigned product;
            product = longint'(tap) * longint'(e);
            product = product >> 12;
            return (product > P_MAX) ? P_MAX : int'(product);
        endfunction

        static function bit [31:0] apply_update(bit [31:0] entry, int unsigned v, bit [9:0] range_high);
            int unsigned sum;
            bit [31:0] result;
            if (v == 0)
                return entry;
            result = entry;
            sum = entry[17:0] + v;
            result[17:0] = (sum > P_MAX) ? 18'(P_MAX) : 18'(sum);
            if (magnitude_class(v) >= int'(entry[21:18])) begin
                result[21:18] = 4'(magnitude_class(v));
                result[31:22] = range_high;
            end
            return result;
        endfunction

        static function bit [39:0] correct_return(bit [39:0] x, bit [31:0] entry, column_t column,
                                                  output bit marked);
            bit [39:0] y;
            int prediction;
            int center;
            int distance;
            int residue;
            y = x;
            y[2] = 1'b0;
            marked = 1'b0;
            prediction = int'(entry[17:0]);
            if (!column.enable || !x[0] || x[1] || prediction == 0)
                return y;
            center = int'(entry[31:22]) * 64 + 32;
            distance = int'(x[39:24]) - center;
            if (distance < 0)
                distance = -distance;
            if (distance > int'(column.gate))
                return y;
            residue = int'(x[23:12]) - prediction;
            y[23:12] = (residue < 0) ? 12'd0 : 12'(residue);
            if (residue < int'(column.threshold)) begin
                y[23:12] = 12'd0;
                y[2] = 1'b1;
                marked = 1'b1;
            end
            return y;
        endfunction

        static function settings_t settings_from_registers(bit [15:0] ctrl, bit [15:0] seed,
                                                           bit [15:0] gate, bit [15:0] thresh,
                                                           bit [14:0][15:0] edges);
            settings_t s;
            s.enable       = ctrl[0];
            s.table_select = ctrl[1];
            s.knee         = seed[7:0];
            s.slope        = seed[15:8];
            s.gate         = gate;
            s.threshold    = thresh[11:0];
            s.edges        = edges;
            return s;
        endfunction

    endclass

    // ------------------------------------------------------------------
    // Core: pixel stream, kernel store, prediction store, raw ring
    // ------------------------------------------------------------------

    // One instance is one possible state of the core. The testbench keeps
    // several while the outcome of a clock-domain crossing is not yet
    // visible at the ports, and drops those that the outputs contradict.
    class bsu_core;

        // prediction entries and raw words are indexed slot * 256 + row
        bit [255:0]   kernel [];
        bit           kernel_loaded [];
        bit [31:0]    prediction [];
        bit [79:0]    raw [];
        column_t      slot [4];
        column_t      retiring;

        settings_t    active;
        settings_t    pending;
        bit           pending_valid;
        bit           configured;
        bit           answer_due;
        bit           ring_answered;
        longint       ready_edge;

        int           row;
        int           column;
        bit           have_last;
        longint       last_edge;
        bit           start_remembered;

        int unsigned  counter [4];
        count_event_t count_log [$];
        output_t      expected [$];
        int           applied [$];
        string        fault;

        function new();
            kernel = new[256];
            kernel_loaded = new[256];
            prediction = new[16 * ROWS];
            raw = new[4 * ROWS];
            foreach (kernel[a]) begin
                kernel[a] = '0;
                kernel_loaded[a] = 1'b0;
            end
            foreach (raw[i])
                raw[i] = '0;
            active = bsu_math::default_settings();
            pending = bsu_math::default_settings();
            pending_valid = 1'b0;
            clear_core();
            answer_due = 1'b1;
            ring_answered = 1'b1;
            fault = "";
        endfunction

        function bsu_core copy();
            bsu_core c = new();
            c.kernel           = kernel;
            c.kernel_loaded    = kernel_loaded;
            c.prediction       = prediction;
            c.raw              = raw;
            c.slot             = slot;
            c.retiring         = retiring;
            c.active           = active;
            c.pending          = pending;
            c.pending_valid    = pending_valid;
            c.configured       = configured;
            c.answer_due       = answer_due;
            c.ring_answered    = ring_answered;
            c.ready_edge       = ready_edge;
            c.row              = row;
            c.column           = column;
            c.have_last        = have_last;
            c.last_edge        = last_edge;
            c.start_remembered = start_remembered;
            c.counter          = counter;
            c.count_log        = count_log;
            c.expected         = expected;
            c.applied          = applied;
            c.fault            = fault;
            return c;
        endfunction

        function bit same(bsu_core c);
            foreach (kernel[a])
                if (c.kernel[a] != kernel[a] || c.kernel_loaded[a] != kernel_loaded[a])
                    return 1'b0;
            foreach (prediction[i])
                if (c.prediction[i] != prediction[i])
                    return 1'b0;
            foreach (raw[i])
                if (c.raw[i] != raw[i])
                    return 1'b0;
            if (c.slot != slot || c.retiring != retiring)
                return 1'b0;
            if (c.active != active || c.pending != pending || c.pending_valid != pending_valid)
                return 1'b0;
            if (c.configured != configured || c.answer_due != answer_due || c.ready_edge != ready_edge)
                return 1'b0;
            if (c.ring_answered != ring_answered)
                return 1'b0;
            if (c.row != row || c.column != column || c.have_last != have_last)
                return 1'b0;
            if (c.last_edge != last_edge || c.start_remembered != start_remembered)
                return 1'b0;
            if (c.counter != counter || c.applied != applied)
                return 1'b0;
            if (c.count_log.size() != count_log.size() || c.expected.size() != expected.size())
                return 1'b0;
            foreach (count_log[i])
                if (c.count_log[i] != count_log[i])
                    return 1'b0;
            foreach (expected[i])
                if (c.expected[i] != expected[i])
                    return 1'b0;
            return 1'b1;
        endfunction

        // ------------------------------------------------------------------
        // Resets and handshakes
        // ------------------------------------------------------------------

        function void clear_core();
            foreach (prediction[i])
                prediction[i] = '0;
            for (int m = 0; m < 4; m++)
                slot[m] = '0;
            retiring = '0;
            configured = 1'b0;
            ready_edge = 64'h7fffffffffffffff;
            row = ROWS;
            column = 0;
            have_last = 1'b0;
            last_edge = 0;
            start_remembered = 1'b0;
            for (int k = 0; k < 4; k++)
                counter[k] = 0;
            count_log.delete();
        endfunction

        // Pin fell after edge fall_edge: outputs from edge fall_edge + 3 on
        // are lost. The pending settings are not among what a core reset
        // clears. The ring answers the falling configured flag once, unless
        // it has answered since it last saw the flag high.
        function void core_reset(longint fall_edge);
            while (expected.size() > 0 && expected[$].clock_edge >= fall_edge + RESET_START)
                void'(expected.pop_back());
            clear_core();
            if (!ring_answered) begin
                answer_due = 1'b1;
                ring_answered = 1'b1;
            end
        endfunction

        // pin rose after edge rise_edge
        function void core_release(longint rise_edge);
            ready_edge = rise_edge + READY_DELAY;
        endfunction

        // a ring reset forgets the answer, and answers again if unconfigured
        function void ring_reset();
            ring_answered = 1'b0;
            if (!configured) begin
                answer_due = 1'b1;
                ring_answered = 1'b1;
            end
        endfunction

        function void commit(settings_t s);
            pending = s;
            pending_valid = 1'b1;
        endfunction

        function void answer(settings_t s);
            if (answer_due) begin
                answer_due = 1'b0;
                commit(s);
            end
        endfunction

        function void kernel_write(bit [7:0] address, bit [255:0] data);
            kernel[address] = data;
            kernel_loaded[address] = 1'b1;
        endfunction

        // ------------------------------------------------------------------
        // Counters
        // ------------------------------------------------------------------

        function void count(int kind, longint clock_edge);
            if (counter[kind] < 65535)
                counter[kind]++;
            count_log.push_back('{clock_edge, kind});
            while (count_log.size() > 0 && count_log[0].clock_edge < clock_edge - 20000)
                void'(count_log.pop_front());
        endfunction

        // Counter value as of an edge, from the events logged since. Marks
        // are logged at their output edge, so the log is in edge order only
        // to within the pixel latency.
        function int unsigned count_at(int kind, longint clock_edge);
            int unsigned value = counter[kind];
            for (int i = count_log.size() - 1; i >= 0; i--) begin
                if (count_log[i].clock_edge < clock_edge - PIXEL_LATENCY)
                    break;
                if (count_log[i].clock_edge > clock_edge && count_log[i].kind == kind && value > 0)
                    value--;
            end
            return value;
        endfunction

        // ------------------------------------------------------------------
        // Queries for the testbench
        // ------------------------------------------------------------------

        // would this pixel start a column or make the core ready
        function bit starts_column(bit col_start);
            return col_start || start_remembered;
        endfunction

        // kernel word addresses that this pixel's seeds would read
        function void seed_addresses(bit col_start, bit [39:0] ret0, bit [39:0] ret1,
                                     ref bit [7:0] address [$]);
            settings_t s;
            bit [39:0] x;
            address.delete();
            s = (starts_column(col_start) && pending_valid) ? pending : active;
            if (!s.enable)
                return;
            for (int n = 0; n < 2; n++) begin
                x = (n == 0) ? ret0 : ret1;
                if (x[0] && x[1])
                    for (int j = 0; j < 7; j++)
                        address.push_back({s.table_select, 4'(bsu_math::range_bin(x[39:24], s)),
                                           3'(j)});
            end
        endfunction

        // ------------------------------------------------------------------
        // Pixel
        // ------------------------------------------------------------------

        function void start_column();
            int c;
            if (pending_valid) begin
                active = pending;
                pending_valid = 1'b0;
                if (!configured)
                    ring_answered = 1'b0;
                configured = 1'b1;
            end
            column++;
            c = column;

            // short column: its retiring column's slot is cleared
            if (slot[(c - 1) & 3].rows < ROWS)
                for (int r = 0; r < ROWS; r++)
                    prediction[((c - 5) & 15) * ROWS + r] = '0;

            retiring = slot[c & 3];
            slot[c & 3].started   = 1'b1;
            slot[c & 3].rows      = 0;
            slot[c & 3].enable    = active.enable;
            slot[c & 3].gate      = active.gate;
            slot[c & 3].threshold = active.threshold;
        endfunction

        function void pixel(longint clock_edge, bit col_start, bit [39:0] ret0, bit [39:0] ret1);
            bit        starts;
            int        c;
            int        r;
            bit [31:0] entry;
            bit [79:0] word;
            bit [39:0] out0;
            bit [39:0] out1;
            bit        marked0;
            bit        marked1;

            // not ready
            if (!configured) begin
                if (!(col_start && clock_edge >= ready_edge && pending_valid))
                    return;
            end

            // early
            if (have_last && clock_edge - last_edge < PIXEL_SPACING) begin
                count(COUNT_EARLY, clock_edge);
                if (col_start)
                    start_remembered = 1'b1;
                return;
            end

            // column start or next row
            starts = col_start || start_remembered;
            if (starts) begin
                start_remembered = 1'b0;
                start_column();
                row = 0;
            end else begin
                if (row + 1 >= ROWS) begin
                    row = ROWS;
                    count(COUNT_LONG, clock_edge);
                    return;
                end
                row++;
            end
            have_last = 1'b1;
            last_edge = clock_edge;
            c = column;
            r = row;

            // retire (c - 4, r)
            entry = prediction[((c - 4) & 15) * ROWS + r];
            prediction[((c - 4) & 15) * ROWS + r] = '0;
            word = raw[(c & 3) * ROWS + r];
            if (r < int'(retiring.rows)) begin
                out0 = bsu_math::correct_return(word[39:0], entry, retiring, marked0);
                out1 = bsu_math::correct_return(word[79:40], entry, retiring, marked1);
            end else begin
                out0 = '0;
                out1 = '0;
                marked0 = 1'b0;
                marked1 = 1'b0;
            end
            if (retiring.started) begin
                expected.push_back('{clock_edge + PIXEL_LATENCY, (r == 0), out0, out1});
                if (marked0)
                    count(COUNT_BLOOM, clock_edge + PIXEL_LATENCY);
                if (marked1)
                    count(COUNT_BLOOM, clock_edge + PIXEL_LATENCY);
            end

            // raw ring
            raw[(c & 3) * ROWS + r] = {ret1, ret0};
            slot[c & 3].rows = 9'(r + 1);

            // seeds, return 0 first, profile columns in ascending order
            if (!active.enable)
                return;
            for (int n = 0; n < 2; n++) begin
                bit [39:0]   x = (n == 0) ? ret0 : ret1;
                int unsigned e;
                if (!(x[0] && x[1]))
                    continue;
                count(COUNT_SEEDS, clock_edge);
                e = bsu_math::estimate(x[23:12], x[11:4], active);
                for (int j = 0; j < 7; j++) begin
                    bit [7:0] address;
                    address = {active.table_select, 4'(bsu_math::range_bin(x[39:24], active)), 3'(j)};
                    if (!kernel_loaded[address])
                        fault = $sformatf("seed at column %0d row %0d reads unloaded kernel word 0x%02x",
                                          c, r, address);
                    add_profile_column((c - 3 + j) & 15, r, kernel[address], e, x[39:30]);
                end
            end
        endfunction

        // the contributions of one kernel column to one prediction slot
        function void add_profile_column(int target_slot, int r, bit [255:0] taps, int unsigned e,
                                         bit [9:0] range_high);
            for (int t = 0; t < 15; t++) begin
                int target = r - 7 + t;
                int index = target_slot * ROWS + target;
                if (target < 0 || target >= ROWS)
                    continue;
                prediction[index] = bsu_math::apply_update(prediction[index],
                                                           bsu_math::contribution(taps[16 * t +: 16], e),
                                                           range_high);
            end
        endfunction

        // checks the output of one edge and consumes its expectation
        function bit check_output(longint clock_edge, bit valid, bit col_start, bit [39:0] ret0,
                                  bit [39:0] ret1, output string message);
            bit due;
            message = "";
            if (expected.size() > 0 && expected[0].clock_edge < clock_edge) begin
                message = $sformatf("expected output at edge %0d missing", expected[0].clock_edge);
                void'(expected.pop_front());
                return 1'b0;
            end
            due = expected.size() > 0 && expected[0].clock_edge == clock_edge;
            if (!due && valid) begin
                message = "unexpected pix_out_valid";
                return 1'b0;
            end
            if (due && !valid) begin
                message = $sformatf("pix_out_valid missing, expected col_start %0b ret0 %010h ret1 %010h",
                                    expected[0].col_start, expected[0].ret0, expected[0].ret1);
                void'(expected.pop_front());
                return 1'b0;
            end
            if (due) begin
                if (expected[0].col_start != col_start || expected[0].ret0 != ret0 ||
                    expected[0].ret1 != ret1) begin
                    message = $sformatf("expected col_start %0b ret0 %010h ret1 %010h, got %0b %010h %010h",
                                        expected[0].col_start, expected[0].ret0, expected[0].ret1,
                                        col_start, ret0, ret1);
                    void'(expected.pop_front());
                    return 1'b0;
                end
                void'(expected.pop_front());
            end
            return 1'b1;
        endfunction

        function bit pending_outputs();
            return expected.size() > 0;
        endfunction

    endclass

    // ------------------------------------------------------------------
    // Ring node: registers, framing and forwarding
    // ------------------------------------------------------------------

    class bsu_ring_node;

        bit [15:0]       ctrl;
        bit [15:0]       seed;
        bit [15:0]       gate;
        bit [15:0]       thresh;
        bit [15:0]       kaddr;
        bit [15:0]       kdata [16];
        bit              kaddr_known;
        bit              kdata_known [16];
        bit [14:0][15:0] edges;
        bit [15:0]       cnt [4];
        bit              cnt_known;
        settings_t       last_commit;

        bit              waiting_idle;
        int              position;
        bit [15:0]       header;

        // what the last step decoded
        bit              wrote;
        bit              read_data;
        bit              read_known;
        bit [7:0]        address;
        bit [15:0]       data;

        // The staging registers KADDR and KDATA have no reset, so they are
        // unknown from power-up until written and keep their contents
        // through a ring reset.
        function new();
            kaddr_known = 1'b0;
            for (int t = 0; t < 16; t++)
                kdata_known[t] = 1'b0;
            reset();
        endfunction

        function void reset();
            settings_t s = bsu_math::default_settings();
            ctrl   = 16'h0000;
            seed   = 16'h1040;
            gate   = 16'h0100;
            thresh = 16'h0040;
            edges = s.edges;
            for (int k = 0; k < 4; k++)
                cnt[k] = 16'h0000;
            cnt_known = 1'b1;
            last_commit = s;
            waiting_idle = 1'b1;
            position = 0;
            header = '0;
        endfunction

        function settings_t registers();
            return bsu_math::settings_from_registers(ctrl, seed, gate, thresh, edges);
        endfunction

        function bit [255:0] staged_column();
            bit [255:0] column;
            for (int t = 0; t < 16; t++)
                column[16 * t +: 16] = kdata[t];
            return column;
        endfunction

        // value of a register, and whether the testbench can know it
        function bit [15:0] value(bit [7:0] a, output bit known);
            known = 1'b1;
            case (a)
                REG_CTRL:      return ctrl;
                REG_SEED:      return seed;
                REG_GATE:      return gate;
                REG_THRESH:    return thresh;
                REG_COMMAND:   return 16'h0000;
                REG_KADDR: begin
                    known = kaddr_known;
                    return kaddr;
                end
                REG_STATUS: begin
                    known = 1'b0;
                    return 16'h0000;
                end
                REG_CNT_EARLY, REG_CNT_LONG, REG_CNT_SEEDS, REG_CNT_BLOOM: begin
                    known = cnt_known;
                    return cnt[a - REG_CNT_EARLY];
                end
                default: begin
                    if (a >= REG_EDGE0 && a < REG_EDGE0 + 15)
                        return edges[a - REG_EDGE0];
                    if (a >= REG_KDATA0 && a < REG_KDATA0 + 16) begin
                        known = kdata_known[a - REG_KDATA0];
                        return kdata[a - REG_KDATA0];
                    end
                    return 16'h0000;
                end
            endcase
        endfunction

        function void write(bit [7:0] a, bit [15:0] d);
            case (a)
                REG_CTRL:   ctrl = d;
                REG_SEED:   seed = d;
                REG_GATE:   gate = d;
                REG_THRESH: thresh = d;
                REG_KADDR: begin
                    kaddr = d;
                    kaddr_known = 1'b1;
                end
                default: begin
                    if (a >= REG_EDGE0 && a < REG_EDGE0 + 15)
                        edges[a - REG_EDGE0] = d;
                    if (a >= REG_KDATA0 && a < REG_KDATA0 + 16) begin
                        kdata[a - REG_KDATA0] = d;
                        kdata_known[a - REG_KDATA0] = 1'b1;
                    end
                end
            endcase
        endfunction

        // One ring_clk edge. Returns the word that the node drives after it.
        // Commands and status writes are left in wrote, address and data for
        // the testbench, which knows whether a hand-over was busy.
        function void step(bit in_reset, bit in_valid, bit [15:0] in_data,
                           output bit out_valid, output bit [15:0] out_data);
            bit known;
            wrote = 1'b0;
            read_data = 1'b0;
            read_known = 1'b0;
            out_valid = 1'b0;
            out_data = in_data;
            if (in_reset) begin
                reset();
                return;
            end
            if (waiting_idle) begin
                if (!in_valid)
                    waiting_idle = 1'b0;
                return;
            end
            out_valid = in_valid;
            if (!in_valid) begin
                position = 0;
                return;
            end
            if (position == 0) begin
                header = in_data;
                position = 1;
                return;
            end
            if (position == 1) begin
                position = 2;
                if (header[14:8] != NODE)
                    return;
                address = header[7:0];
                if (header[15]) begin
                    wrote = 1'b1;
                    data = in_data;
                    write(address, in_data);
                end else begin
                    read_data = 1'b1;
                    out_data = value(address, known);
                    read_known = known;
                end
                return;
            end
        endfunction

    endclass

endpackage
