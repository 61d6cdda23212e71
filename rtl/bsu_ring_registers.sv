// ------------------------------------------------------------------
// bsu_ring_registers.sv : ring registers, commands and hand-overs
// ------------------------------------------------------------------

module bsu_ring_registers (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [15:0]  write_data,
    input  logic [7:0]   read_address,
    output logic [15:0]  read_data,
    output logic         commit_request,
    input  logic         commit_acknowledge,
    output logic [285:0] commit_handover,
    input  logic         commit_received,
    input  logic         configured,
    output logic         kernel_load_request,
    input  logic         kernel_acknowledge,
    output logic [255:0] kernel_column,
    output logic [7:0]   kernel_address,
    output logic         snapshot_request,
    input  logic         snapshot_acknowledge,
    input  logic [63:0]  snapshot
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [7:0] ADDRESS_CTRL      = 8'h00;
    localparam logic [7:0] ADDRESS_SEED      = 8'h01;
    localparam logic [7:0] ADDRESS_GATE      = 8'h02;
    localparam logic [7:0] ADDRESS_THRESH    = 8'h03;
    localparam logic [7:0] ADDRESS_COMMAND   = 8'h04;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h05;
    localparam logic [7:0] ADDRESS_KADDR     = 8'h06;
    localparam logic [7:0] ADDRESS_CNT_EARLY = 8'h08;
    localparam logic [7:0] ADDRESS_CNT_LONG  = 8'h09;
    localparam logic [7:0] ADDRESS_CNT_SEEDS = 8'h0A;
    localparam logic [7:0] ADDRESS_CNT_BLOOM = 8'h0B;
    localparam logic [3:0] PAGE_EDGE         = 4'h1;
    localparam logic [3:0] PAGE_KDATA        = 4'h2;

    localparam logic [1:0]   CTRL_DEFAULT   = 2'b00;
    localparam logic [15:0]  SEED_DEFAULT   = 16'h1040;
    localparam logic [15:0]  GATE_DEFAULT   = 16'h0100;
    localparam logic [11:0]  THRESH_DEFAULT = 12'h040;
    localparam logic [239:0] EDGE_DEFAULT   = {
        16'hF000, 16'hE000, 16'hD000, 16'hC000, 16'hB000,
        16'hA000, 16'h9000, 16'h8000, 16'h7000, 16'h6000,
        16'h5000, 16'h4000, 16'h3000, 16'h2000, 16'h1000
    };
    localparam logic [285:0] SETTINGS_DEFAULT = {
        EDGE_DEFAULT, THRESH_DEFAULT, GATE_DEFAULT, SEED_DEFAULT, CTRL_DEFAULT
    };

    logic [1:0]   ctrl_q;
    logic [15:0]  seed_q;
    logic [15:0]  gate_q;
    logic [11:0]  thresh_q;
    logic [15:0]  edge_q [15];
    logic [7:0]   kaddr_q;
    logic [15:0]  kdata_q [16];
    logic [15:0]  cnt_early_q;
    logic [15:0]  cnt_long_q;
    logic [15:0]  cnt_seeds_q;
    logic [15:0]  cnt_bloom_q;
    logic         commit_overrun_q;
    logic         kernel_overrun_q;
    logic [239:0] edges;
    logic [255:0] taps;
    logic [285:0] settings;
    logic [15:0]  status;

    // ------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------

    logic       register_write;
    logic       edge_write;
    logic       kdata_write;
    logic       command_write;
    logic       status_write;
    logic [3:0] page_index;

    assign register_write = write_enable && !reset;
    assign page_index = write_address[3:0];
    assign edge_write = register_write && (write_address[7:4] == PAGE_EDGE);
    assign kdata_write = register_write && (write_address[7:4] == PAGE_KDATA);
    assign command_write = register_write && (write_address == ADDRESS_COMMAND);
    assign status_write = register_write && (write_address == ADDRESS_STATUS);

    // settings
    always_ff @(posedge clk) begin
        if (reset) begin
            ctrl_q <= CTRL_DEFAULT;
            seed_q <= SEED_DEFAULT;
            gate_q <= GATE_DEFAULT;
            thresh_q <= THRESH_DEFAULT;
            for (int i = 0; i < 15; i++) begin
                edge_q[i] <= EDGE_DEFAULT[16*i +: 16];
            end
        end else begin
            if (register_write && (write_address == ADDRESS_CTRL)) begin
                ctrl_q <= write_data[1:0];
            end
            if (register_write && (write_address == ADDRESS_SEED)) begin
                seed_q <= write_data;
            end
            if (register_write && (write_address == ADDRESS_GATE)) begin
                gate_q <= write_data;
            end
            if (register_write && (write_address == ADDRESS_THRESH)) begin
                thresh_q <= write_data[11:0];
            end
            for (int i = 0; i < 15; i++) begin
                if (edge_write && (page_index == 4'(i))) begin
                    edge_q[i] <= write_data;
                end
            end
        end
    end

    // Staging registers keep their contents through a ring reset, like
    // the hand-over registers that are loaded from them.
    always_ff @(posedge clk) begin
        if (register_write && (write_address == ADDRESS_KADDR)) begin
            kaddr_q <= write_data[7:0];
        end
        if (kdata_write) begin
            kdata_q[page_index] <= write_data;
        end
    end

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            edges[16*i +: 16] = edge_q[i];
        end
        for (int i = 0; i < 16; i++) begin
            taps[16*i +: 16] = kdata_q[i];
        end
    end

    assign settings = {edges, thresh_q, gate_q, seed_q, ctrl_q};

    // ------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------

    logic         commit_idle;
    logic         commit_command;
    logic         commit_software;
    logic         commit_answer;
    logic         commit_start;
    logic         commit_load;
    logic         commit_clk;
    logic         configured_seen;
    logic         received_seen;
    logic         answer_wanted;
    logic         answered_q;
    logic         committed_q;
    logic [285:0] commit_handover_q;

    bsu_sync u_configured_sync (
        .clk      (clk),
        .data_in  (configured),
        .data_out (configured_seen)
    );

    bsu_sync u_received_sync (
        .clk      (clk),
        .data_in  (commit_received),
        .data_out (received_seen)
    );

    // Answer again whenever the core reports that it holds no commit. A
    // core reset between the capture of an answer and its use keeps the
    // configured flag low throughout, and the core would otherwise wait
    // for a commit that never comes.
    assign answer_wanted = !configured_seen && (!answered_q || !received_seen);

    assign commit_command = command_write && write_data[0];
    assign commit_software = commit_command && commit_idle;
    assign commit_answer = answer_wanted && commit_idle && !commit_command && !reset;
    assign commit_start = commit_software || commit_answer;
    assign commit_load = commit_software || (commit_answer && !committed_q);

    /* verilator lint_off PINCONNECTEMPTY */
    bsu_handshake_source u_commit_handshake (
        .clk          (clk),
        .reset        (reset),
        .start        (commit_start),
        .acknowledge  (commit_acknowledge),
        .request      (commit_request),
        .idle         (commit_idle),
        .acknowledged ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // answer state
    always_ff @(posedge clk) begin
        if (reset) begin
            answered_q <= 1'b0;
            committed_q <= 1'b0;
        end else begin
            if (configured_seen) begin
                answered_q <= 1'b0;
            end else if (commit_answer) begin
                answered_q <= 1'b1;
            end
            if (commit_software) begin
                committed_q <= 1'b1;
            end
        end
    end

    // hand-over register, no reset
    bsu_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_load),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        commit_handover_q <= commit_software ? settings : SETTINGS_DEFAULT;
    end

    assign commit_handover = commit_handover_q;

    // ------------------------------------------------------------------
    // Kernel write
    // ------------------------------------------------------------------

    logic         kernel_idle;
    logic         kernel_command;
    logic         kernel_start;
    logic         kernel_clk;
    logic [255:0] kernel_column_q;
    logic [7:0]   kernel_address_q;

    assign kernel_command = command_write && write_data[1];
    assign kernel_start = kernel_command && kernel_idle;

    /* verilator lint_off PINCONNECTEMPTY */
    bsu_handshake_source u_kernel_handshake (
        .clk          (clk),
        .reset        (reset),
        .start        (kernel_start),
        .acknowledge  (kernel_acknowledge),
        .request      (kernel_load_request),
        .idle         (kernel_idle),
        .acknowledged ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // hand-over register, no reset
    bsu_clock_gate u_kernel_gate (
        .clk         (clk),
        .enable      (kernel_start),
        .test_enable (scan_en),
        .gated_clk   (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
        kernel_column_q <= taps;
        kernel_address_q <= kaddr_q;
    end

    assign kernel_column = kernel_column_q;
    assign kernel_address = kernel_address_q;

    // ------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------

    logic snapshot_idle;
    logic snapshot_start;
    logic snapshot_done;
    logic count_load;
    logic count_clk;

    assign snapshot_start = command_write && write_data[2] && snapshot_idle;

    bsu_handshake_source u_snapshot_handshake (
        .clk          (clk),
        .reset        (reset),
        .start        (snapshot_start),
        .acknowledge  (snapshot_acknowledge),
        .request      (snapshot_request),
        .idle         (snapshot_idle),
        .acknowledged (snapshot_done)
    );

    // counter registers
    assign count_load = snapshot_done || reset;

    bsu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset) begin
            cnt_early_q <= 16'h0000;
            cnt_long_q <= 16'h0000;
            cnt_seeds_q <= 16'h0000;
            cnt_bloom_q <= 16'h0000;
        end else begin
            cnt_early_q <= snapshot[15:0];
            cnt_long_q <= snapshot[31:16];
            cnt_seeds_q <= snapshot[47:32];
            cnt_bloom_q <= snapshot[63:48];
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            commit_overrun_q <= 1'b0;
            kernel_overrun_q <= 1'b0;
        end else begin
            if (commit_command && !commit_idle) begin
                commit_overrun_q <= 1'b1;
            end else if (status_write && write_data[4]) begin
                commit_overrun_q <= 1'b0;
            end
            if (kernel_command && !kernel_idle) begin
                kernel_overrun_q <= 1'b1;
            end else if (status_write && write_data[5]) begin
                kernel_overrun_q <= 1'b0;
            end
        end
    end

    assign status = {
        10'h000,
        kernel_overrun_q,
        commit_overrun_q,
        snapshot_idle,
        kernel_idle,
        commit_idle,
        configured_seen
    };

    // ------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------

    always_comb begin
        read_data = 16'h0000;
        case (read_address)
            ADDRESS_CTRL:      read_data = {14'h0000, ctrl_q};
            ADDRESS_SEED:      read_data = seed_q;
            ADDRESS_GATE:      read_data = gate_q;
            ADDRESS_THRESH:    read_data = {4'h0, thresh_q};
            ADDRESS_STATUS:    read_data = status;
            ADDRESS_KADDR:     read_data = {8'h00, kaddr_q};
            ADDRESS_CNT_EARLY: read_data = cnt_early_q;
            ADDRESS_CNT_LONG:  read_data = cnt_long_q;
            ADDRESS_CNT_SEEDS: read_data = cnt_seeds_q;
            ADDRESS_CNT_BLOOM: read_data = cnt_bloom_q;
            default: begin
                for (int i = 0; i < 15; i++) begin
                    if (read_address == {PAGE_EDGE, 4'(i)}) begin
                        read_data = edge_q[i];
                    end
                end
                if (read_address[7:4] == PAGE_KDATA) begin
                    read_data = kdata_q[read_address[3:0]];
                end
            end
        endcase
    end

endmodule
