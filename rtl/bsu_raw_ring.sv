// ------------------------------------------------------------------
// bsu_raw_ring.sv : four-column raw pixel delay and column slots
// ------------------------------------------------------------------

module bsu_raw_ring (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         hold,

    // accepted pixel, loaded at E0
    input  logic         pixel_accepted,
    input  logic         column_start,
    input  logic [7:0]   row,
    input  logic [3:0]   column,
    input  logic [39:0]  ret0,
    input  logic [39:0]  ret1,

    // active settings
    input  logic         enable,
    input  logic [15:0]  gate,
    input  logic [11:0]  threshold,

    // short column clear, to the scheduler
    output logic         slot_clear_request,
    output logic [3:0]   slot_clear_slot,

    // retiring pixel, loaded at E0+16
    output logic [39:0]  raw_ret0,
    output logic [39:0]  raw_ret1,
    output logic         retire_enable,
    output logic         retire_started,
    output logic         retire_row_valid,
    output logic         retire_first_row,
    output logic [15:0]  retire_gate,
    output logic [11:0]  retire_threshold
);

    // ------------------------------------------------------------------
    // Stage strobes
    // ------------------------------------------------------------------

    // The macro strobes and the column are registered here, beside the
    // macros, because pixel acceptance is decided at the input registers
    // about 150 um away and left the macro clock gates under 100 ps of
    // setup slack.
    logic       read_cycle_q;
    logic       write_cycle_q;
    logic [1:0] macro_column_q;
    logic       station_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_cycle_q  <= 1'b0;
            write_cycle_q <= 1'b0;
        end else begin
            read_cycle_q  <= pixel_accepted;
            write_cycle_q <= read_cycle_q;
        end
    end

    always_ff @(posedge clk) begin
        macro_column_q <= column[1:0];
    end

    bsu_pulse_delay #(
        .DELAY (15)
    ) u_station_delay (
        .clk       (clk),
        .reset     (reset),
        .pulse_in  (pixel_accepted),
        .pulse_out (station_load)
    );

    // ------------------------------------------------------------------
    // Write station, E0+1
    // ------------------------------------------------------------------

    logic        write_clk;
    logic [79:0] write_data_q;

    bsu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pixel_accepted),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= {ret1, ret0};
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    // Macro c mod 4 reads row r of column c - 4 at E0+2 and writes row r of
    // column c at E0+3, so both accesses use the same address.
    logic [127:0] read_data [4];

    for (genvar m = 0; m < 4; m++) begin : g_macro

        logic selected;

        assign selected = (macro_column_q == 2'(m));

        bsu_raw_ram u_ram (
            .clk          (clk),
            .hold         (hold),
            .enable       (selected & (read_cycle_q | write_cycle_q)),
            .write_enable (write_cycle_q),
            .address      (row),
            .write_data   ({48'd0, write_data_q}),
            .read_data    (read_data[m])
        );

    end

    // ------------------------------------------------------------------
    // Read stations, E0+3 and E0+16
    // ------------------------------------------------------------------

    logic        read1_clk;
    logic        read2_clk;
    logic [79:0] read1_q;
    logic [79:0] read2_q;
    // bits [127:80] are written as zero and never used
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] read_word;
    // verilator lint_on UNUSEDSIGNAL

    assign read_word = read_data[column[1:0]];

    bsu_clock_gate u_read1_gate (
        .clk         (clk),
        .enable      (write_cycle_q),
        .test_enable (scan_en),
        .gated_clk   (read1_clk)
    );

    always_ff @(posedge read1_clk) begin
        read1_q <= read_word[79:0];
    end

    bsu_clock_gate u_read2_gate (
        .clk         (clk),
        .enable      (station_load),
        .test_enable (scan_en),
        .gated_clk   (read2_clk)
    );

    always_ff @(posedge read2_clk) begin
        read2_q <= read1_q;
    end

    assign raw_ret0 = read2_q[39:0];
    assign raw_ret1 = read2_q[79:40];

    // ------------------------------------------------------------------
    // Column slots
    // ------------------------------------------------------------------

    logic [8:0]  slot_rows_q [4];
    logic        slot_started_q [4];
    logic        slot_enable_q [4];
    logic [15:0] slot_gate_q [4];
    logic [11:0] slot_threshold_q [4];

    for (genvar m = 0; m < 4; m++) begin : g_slot

        logic selected;

        assign selected = (column[1:0] == 2'(m));

        always_ff @(posedge clk) begin
            if (reset) begin
                slot_rows_q[m]    <= '0;
                slot_started_q[m] <= 1'b0;
            end else begin
                if (pixel_accepted & selected) begin
                    slot_rows_q[m] <= {1'b0, row} + 9'd1;
                end
                if (column_start & selected) begin
                    slot_started_q[m] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (column_start & selected) begin
                slot_enable_q[m]    <= enable;
                slot_gate_q[m]      <= gate;
                slot_threshold_q[m] <= threshold;
            end
        end

    end

    // ------------------------------------------------------------------
    // Retiring column, c - 4
    // ------------------------------------------------------------------

    logic [8:0]  retiring_rows_q;
    logic        retiring_started_q;
    logic        retiring_enable_q;
    logic [15:0] retiring_gate_q;
    logic [11:0] retiring_threshold_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            retiring_rows_q    <= '0;
            retiring_started_q <= 1'b0;
        end else if (column_start) begin
            retiring_rows_q    <= slot_rows_q[column[1:0]];
            retiring_started_q <= slot_started_q[column[1:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (column_start) begin
            retiring_enable_q    <= slot_enable_q[column[1:0]];
            retiring_gate_q      <= slot_gate_q[column[1:0]];
            retiring_threshold_q <= slot_threshold_q[column[1:0]];
        end
    end

    // Loaded with the raw word because the retiring copy can change at the
    // next pixel, 16 cycles before the output stage is done with it.
    logic        enable_q;
    logic        started_q;
    logic        row_valid_q;
    logic        first_row_q;
    logic [15:0] gate_q;
    logic [11:0] threshold_q;

    always_ff @(posedge read2_clk) begin
        enable_q    <= retiring_enable_q;
        started_q   <= retiring_started_q;
        row_valid_q <= {1'b0, row} < retiring_rows_q;
        first_row_q <= (row == 8'd0);
        gate_q      <= retiring_gate_q;
        threshold_q <= retiring_threshold_q;
    end

    assign retire_enable    = enable_q;
    assign retire_started   = started_q;
    assign retire_row_valid = row_valid_q;
    assign retire_first_row = first_row_q;
    assign retire_gate      = gate_q;
    assign retire_threshold = threshold_q;

    // ------------------------------------------------------------------
    // Short column clear
    // ------------------------------------------------------------------

    // At the start of column c + 1, column c is in the previous ring slot.
    logic [1:0] previous_slot;
    logic       clear_request_q;
    logic [3:0] clear_slot_q;

    assign previous_slot = column[1:0] - 2'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_request_q <= 1'b0;
        end else begin
            clear_request_q <= column_start & !slot_rows_q[previous_slot][8];
        end
    end

    always_ff @(posedge clk) begin
        if (column_start) begin
            clear_slot_q <= column - 4'd5;
        end
    end

    assign slot_clear_request = clear_request_q;
    assign slot_clear_slot    = clear_slot_q;

endmodule
