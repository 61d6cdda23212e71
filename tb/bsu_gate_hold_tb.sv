// ------------------------------------------------------------------
// bsu_gate_hold_tb.sv : macro clock gates closed in reset and shift
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_gate_hold_tb;

    localparam int      PINS          = 40;
    localparam int      SPACING       = 32;
    localparam int      COLUMN_ROWS   = 32;
    localparam int      RESET_CYCLES  = 3000;
    localparam int      SHIFT_CYCLES  = 4000;
    localparam int      RESET_SETTLE  = 3;
    localparam int      RESET_ENTRIES = 64;
    localparam int      ENTRY_CYCLES  = 16;
    localparam realtime RING_PERIOD   = 10.0;
    localparam realtime RING_PHASE    = 3.7;
    localparam realtime WATCHDOG_NS   = 200_000.0;

    // ring node and registers
    localparam bit [6:0]  NODE        = 7'h11;
    localparam bit [7:0]  REG_CTRL    = 8'h00;
    localparam bit [7:0]  REG_SEED    = 8'h01;
    localparam bit [7:0]  REG_GATE    = 8'h02;
    localparam bit [7:0]  REG_THRESH  = 8'h03;
    localparam bit [7:0]  REG_COMMAND = 8'h04;
    localparam bit [7:0]  REG_STATUS  = 8'h05;
    localparam bit [7:0]  REG_KADDR   = 8'h06;
    localparam bit [7:0]  REG_EDGE0   = 8'h10;
    localparam bit [7:0]  REG_KDATA0  = 8'h20;
    localparam bit [15:0] CMD_COMMIT  = 16'h0001;
    localparam bit [15:0] CMD_KERNEL  = 16'h0002;
    localparam int        ST_READY       = 0;
    localparam int        ST_COMMIT_IDLE = 1;
    localparam int        ST_KERNEL_IDLE = 2;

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
    logic        scan_en          = 1'b0;
    logic        test_mode        = 1'b0;
    logic [15:0] scan_in          = '0;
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
    // Clocks
    // ------------------------------------------------------------------

    realtime period = 0.8138;
    longint  cycle  = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period));
        fork
            forever #(period / 2.0) clk = ~clk;
            begin
                #(RING_PHASE);
                forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
            end
        join_none
    end

    always @(posedge clk)
        cycle = cycle + 1;

    // ------------------------------------------------------------------
    // Macro clock edge counters
    // ------------------------------------------------------------------

    int unsigned pin_edges [PINS];
    string       pin_names [PINS];

    for (genvar b = 0; b < 16; b++) begin : g_bank
        assign pin_edges[2 * b] = dut.u_banks.g_bank[b].u_bank.u_ram.read_edges;
        assign pin_edges[2 * b + 1] = dut.u_banks.g_bank[b].u_bank.u_ram.write_edges;
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
        assign pin_edges[32 + m] = dut.u_kernel.g_macro[m].u_ram.edges;
        assign pin_edges[36 + m] = dut.u_raw.g_macro[m].u_ram.edges;
    end

    initial begin
        for (int b = 0; b < 16; b++) begin
            pin_names[2 * b] = $sformatf("bank%0d.rclk", b);
            pin_names[2 * b + 1] = $sformatf("bank%0d.wclk", b);
        end
        for (int m = 0; m < 4; m++) begin
            pin_names[32 + m] = $sformatf("kernel%0d.clk", m);
            pin_names[36 + m] = $sformatf("raw%0d.clk", m);
        end
    end

    // ------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------

    int unsigned start_edges [PINS];
    longint      start_cycle;
    string       phase_name;
    int          failures = 0;

    task automatic open_phase(string name);
        phase_name = name;
        start_edges = pin_edges;
        start_cycle = cycle;
    endtask

    // Every pin must stay at its count from the start of the phase.
    task automatic close_phase();
        int unsigned total = 0;
        int          moved = 0;
        string       detail = "";
        for (int p = 0; p < PINS; p++) begin
            int unsigned count = pin_edges[p] - start_edges[p];
            total += count;
            if (count != 0) begin
                if (moved < 4)
                    detail = {detail, $sformatf(", %s %0d", pin_names[p], count)};
                moved++;
            end
        end
        if (moved > 4)
            detail = {detail, $sformatf(" and %0d more pins", moved - 4)};
        if (moved != 0)
            failures++;
        $display("%s %s: %0d edges in %0d cycles%s", (moved == 0) ? "PASS" : "FAIL",
                 phase_name, total, cycle - start_cycle, detail);
    endtask

    // Normal traffic between phases must open every gate, or a count of
    // zero inside a phase proves nothing.
    task automatic close_traffic();
        int unsigned total = 0;
        int          still = 0;
        string       detail = "";
        for (int p = 0; p < PINS; p++) begin
            int unsigned count = pin_edges[p] - start_edges[p];
            total += count;
            if (count == 0) begin
                if (still < 4)
                    detail = {detail, $sformatf(", %s never clocked", pin_names[p])};
                still++;
            end
        end
        if (still != 0)
            failures++;
        $display("%s %s: %0d edges at %0d of %0d pins in %0d cycles%s", (still == 0) ? "PASS" : "FAIL",
                 phase_name, total, PINS - still, PINS, cycle - start_cycle, detail);
    endtask

    task automatic wait_cycles(int count);
        repeat (count)
            @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Pixel traffic
    // ------------------------------------------------------------------

    // A valid pixel every SPACING cycles, whatever the mode, with a column
    // start every COLUMN_ROWS pixels. Inputs change between strobes too.
    int slot = 0;
    int row  = 0;

    always @(negedge clk) begin
        slot = (slot + 1) % SPACING;
        pix_in_ret0 = {8'($urandom), 32'($urandom)};
        pix_in_ret1 = {8'($urandom), 32'($urandom)};
        if (slot == 0) begin
            pix_in_valid = 1'b1;
            pix_in_col_start = (row == 0);
            row = (row + 1) % COLUMN_ROWS;
        end else begin
            pix_in_valid = 1'b0;
            pix_in_col_start = 1'($urandom);
        end
    end

    // ------------------------------------------------------------------
    // Scan inputs
    // ------------------------------------------------------------------

    always @(negedge clk)
        if (scan_en)
            scan_in = 16'($urandom);

    // ------------------------------------------------------------------
    // Ring traffic
    // ------------------------------------------------------------------

    typedef struct {
        bit        valid;
        bit [15:0] data;
        bit        capture;
    } ring_word_t;

    localparam int RING_IDLE    = 0;
    localparam int RING_NOISE   = 1;
    localparam int RING_PACKETS = 2;

    ring_word_t ring_words [$];
    int         ring_mode    = RING_NOISE;
    bit         capture_next = 1'b0;
    bit [15:0]  read_value;
    bit         read_answered;
    int         reads_done   = 0;

    function automatic void packet(bit write, bit [6:0] node, bit [7:0] address, bit [15:0] data);
        ring_words.push_back('{1'b1, {write, node, address}, 1'b0});
        ring_words.push_back('{1'b1, data, !write && node == NODE});
        ring_words.push_back('{1'b0, 16'($urandom), 1'b0});
    endfunction

    // Commands are frequent, so that commits, kernel writes and snapshots
    // cross to the core while it is in reset or in shift.
    function automatic void random_packet();
        bit        write = 1'($urandom);
        bit [6:0]  node = ($urandom_range(7) == 0) ? 7'($urandom) : NODE;
        bit [7:0]  address;
        bit [15:0] data = 16'($urandom);
        case ($urandom_range(5))
            0: begin
                write = 1'b1;
                address = REG_COMMAND;
                data = 16'($urandom_range(1, 7));
            end
            1: address = REG_KADDR;
            2: address = REG_KDATA0 + 8'($urandom_range(15));
            3: address = REG_EDGE0 + 8'($urandom_range(14));
            4: address = 8'($urandom_range(3));
            default: address = REG_STATUS + 8'($urandom_range(6));
        endcase
        packet(write, node, address, data);
    endfunction

    // The data word of a read is replaced by the register on the edge that
    // samples it, so the answer is taken at the next falling edge.
    always @(negedge ring_clk) begin
        ring_word_t word;
        if (capture_next) begin
            read_value = ring_out_data;
            read_answered = ring_out_valid;
            reads_done++;
        end
        if (ring_words.size() == 0) begin
            case (ring_mode)
                RING_NOISE:   ring_words.push_back('{1'($urandom), 16'($urandom), 1'b0});
                RING_PACKETS: random_packet();
                default:      ring_words.push_back('{1'b0, 16'($urandom), 1'b0});
            endcase
        end
        word = ring_words.pop_front();
        ring_in_valid = word.valid;
        ring_in_data = word.data;
        capture_next = word.capture;
    end

    task automatic ring_write(bit [7:0] address, bit [15:0] data);
        packet(1'b1, NODE, address, data);
        while (ring_words.size() > 0)
            @(negedge ring_clk);
    endtask

    task automatic ring_read(bit [7:0] address, output bit [15:0] value);
        int previous = reads_done;
        packet(1'b0, NODE, address, 16'($urandom));
        wait (reads_done != previous);
        value = read_value;
        if (!read_answered)
            value = '0;
    endtask

    task automatic wait_status(int index);
        bit [15:0] status;
        for (int i = 0; i < 400; i++) begin
            ring_read(REG_STATUS, status);
            if (status[index])
                return;
        end
        failures++;
        $display("FAIL set-up: STATUS bit %0d never set", index);
    endtask

    // ------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------

    task automatic set_core_reset(bit value);
        @(negedge clk);
        rst_n = value;
    endtask

    task automatic set_ring_reset(bit value);
        @(negedge ring_clk);
        ring_rst_n = value;
    endtask

    task automatic set_shift(bit value);
        @(negedge clk);
        scan_en = value;
        test_mode = value;
    endtask

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    // Every range falls in bin 0 with all edges at 0xffff, so the seven
    // words of bin 0 in table 0 are all the kernel that traffic reads.
    task automatic configure();
        wait_status(ST_COMMIT_IDLE);
        wait_status(ST_KERNEL_IDLE);

        // kernel bin 0
        for (int t = 0; t < 16; t++)
            ring_write(REG_KDATA0 + 8'(t), 16'h0400 + 16'(t));
        for (int j = 0; j < 7; j++) begin
            ring_write(REG_KADDR, 16'(j));
            wait_status(ST_KERNEL_IDLE);
            ring_write(REG_COMMAND, CMD_KERNEL);
        end
        wait_status(ST_KERNEL_IDLE);

        // settings
        ring_write(REG_CTRL, 16'h0001);
        ring_write(REG_SEED, 16'h1040);
        ring_write(REG_GATE, 16'h0100);
        ring_write(REG_THRESH, 16'h0040);
        for (int i = 0; i < 15; i++)
            ring_write(REG_EDGE0 + 8'(i), 16'hffff);
        ring_write(REG_COMMAND, CMD_COMMIT);
        wait_status(ST_COMMIT_IDLE);
        wait_status(ST_READY);
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        #(WATCHDOG_NS);
        $display("FAIL watchdog at %0.1f ns in %s", $realtime, phase_name);
        $display("GATE HOLD FAIL");
        $finish;
    end

    initial begin
        // reset from power-up, ring in reset
        wait_cycles(RESET_SETTLE);
        open_phase("reset, ring in reset");
        wait_cycles(RESET_CYCLES);
        close_phase();

        // reset, ring running
        open_phase("reset, ring running");
        set_ring_reset(1'b1);
        ring_mode = RING_PACKETS;
        wait_cycles(RESET_CYCLES);
        close_phase();

        // normal traffic
        ring_mode = RING_IDLE;
        while (ring_words.size() > 0)
            @(negedge ring_clk);
        set_core_reset(1'b1);
        open_phase("traffic, every gate opens");
        configure();
        wait_cycles(6 * COLUMN_ROWS * SPACING);
        close_traffic();

        // shift in mid-traffic, core running
        wait_cycles(COLUMN_ROWS * SPACING / 2);
        set_shift(1'b1);
        open_phase("shift, core running");
        wait_cycles(SHIFT_CYCLES);
        close_phase();
        set_shift(1'b0);

        // A core reset entered at each offset of the pixel slot, twice, so
        // that it meets every stage of the kernel, bank and raw ring
        // accesses in flight.
        ring_mode = RING_IDLE;
        while (ring_words.size() > 0)
            @(negedge ring_clk);
        configure();
        for (int entry = 0; entry < RESET_ENTRIES; entry++) begin
            wait_status(ST_READY);
            wait_cycles(4 * SPACING);
            do
                @(negedge clk);
            while (slot != entry % SPACING);
            rst_n = 1'b0;
            wait_cycles(RESET_SETTLE);
            open_phase($sformatf("reset at slot offset %0d", entry % SPACING));
            wait_cycles(ENTRY_CYCLES);
            close_phase();
            rst_n = 1'b1;
        end

        ring_mode = RING_PACKETS;
        wait_cycles(COLUMN_ROWS * SPACING);

        // The internal reset starts two edges after the pin falls and
        // clears the enable registers on the third, so an access already
        // issued may still clock its macro up to that edge.
        set_core_reset(1'b0);
        wait_cycles(RESET_SETTLE);
        open_phase("reset in traffic, ring running");
        wait_cycles(RESET_CYCLES);
        close_phase();

        // reset in mid-traffic, ring in reset
        open_phase("reset in traffic, ring in reset");
        ring_mode = RING_NOISE;
        set_ring_reset(1'b0);
        wait_cycles(RESET_CYCLES);
        close_phase();

        // shift with the core in reset
        set_shift(1'b1);
        open_phase("shift, core in reset");
        wait_cycles(SHIFT_CYCLES);
        close_phase();

        // Both pins rise inside shift, where the synchronizers are bypassed,
        // so the clear sweep and any held ring command run under the hold.
        open_phase("shift, core released");
        set_core_reset(1'b1);
        set_ring_reset(1'b1);
        ring_mode = RING_PACKETS;
        wait_cycles(SHIFT_CYCLES);
        close_phase();
        set_shift(1'b0);

        $display("GATE HOLD %s", (failures == 0) ? "PASS" : "FAIL");
        $finish;
    end

endmodule
