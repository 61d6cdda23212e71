// ------------------------------------------------------------------
// bsu_scheduler.sv : kernel reads and bank operations per pixel slot
// ------------------------------------------------------------------

module bsu_scheduler #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        pixel_accepted,
    input  logic [1:0]  seed,
    input  logic [15:0] seed_estimate0,
    input  logic [15:0] seed_estimate1,
    input  logic [3:0]  seed_bin0,
    input  logic [3:0]  seed_bin1,
    input  logic [9:0]  seed_range0,
    input  logic [9:0]  seed_range1,
    input  logic        seed_table,
    input  logic [7:0]  pixel_row,
    input  logic [3:0]  pixel_slot,
    input  logic        slot_clear_request,
    input  logic [3:0]  slot_clear_slot,
    input  logic        sweep_done,
    input  logic        kernel_request,
    output logic        kernel_written,
    output logic        kernel_read_enable,
    output logic [7:0]  kernel_read_address,
    output logic        kernel_write_enable,
    output logic        issue_read,
    output logic        issue_correct,
    output logic        issue_clear,
    output logic        issue_phase,
    output logic [7:0]  issue_row,
    output logic [3:0]  issue_slot,
    output logic [15:0] issue_estimate,
    output logic [9:0]  issue_range
);

    localparam int PHASES = 16 / LANES;

    // ------------------------------------------------------------------
    // Pixel slot offset
    // ------------------------------------------------------------------

    // The offset is p in the cycle after edge E0 + p, from 1 to 31.
    logic [4:0] offset_q;
    logic       offset_active_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            offset_q <= 5'd0;
            offset_active_q <= 1'b0;
        end else if (pixel_accepted) begin
            offset_q <= 5'd1;
            offset_active_q <= 1'b1;
        end else if (offset_active_q) begin
            offset_q <= offset_q + 5'd1;
            offset_active_q <= (offset_q != 5'd31);
        end
    end

    // ------------------------------------------------------------------
    // Kernel read counters
    // ------------------------------------------------------------------

    // Read i is made in offset 3 + i, return x first, then profile
    // column j, then phase h.
    logic       read_start;
    logic       last_phase;
    logic       last_column;
    logic       reading_q;
    logic       return_q;
    logic [2:0] column_q;
    logic       phase_q;

    assign read_start = offset_active_q & (offset_q == 5'd2);
    assign last_phase = (PHASES == 1) | phase_q;
    assign last_column = (column_q == 3'd6);

    always_ff @(posedge clk) begin
        if (reset) begin
            reading_q <= 1'b0;
            return_q <= 1'b0;
            column_q <= 3'd0;
            phase_q <= 1'b0;
        end else if (read_start) begin
            reading_q <= 1'b1;
            return_q <= 1'b0;
            column_q <= 3'd0;
            phase_q <= 1'b0;
        end else if (reading_q) begin
            phase_q <= !last_phase;
            if (last_phase) begin
                column_q <= last_column ? 3'd0 : column_q + 3'd1;
                if (last_column) begin
                    return_q <= 1'b1;
                    reading_q <= !return_q;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue decisions
    // ------------------------------------------------------------------

    logic read_issue;
    logic correct_issue;
    logic free;
    logic clear_issue;
    logic clearing_q;

    assign read_issue = reading_q & seed[return_q];
    assign correct_issue = offset_active_q & (offset_q == 5'd31);
    assign free = sweep_done & !read_issue & !correct_issue;
    assign clear_issue = clearing_q & free;

    assign kernel_read_enable = read_issue;
    assign kernel_read_address = {seed_table, return_q ? seed_bin1 : seed_bin0, column_q};

    // ------------------------------------------------------------------
    // Slot clear queue
    // ------------------------------------------------------------------

    logic [15:0] request_mask;
    logic [15:0] take_mask;
    logic [3:0]  lowest;
    logic        take;
    logic [15:0] pending_q;
    logic [3:0]  clear_slot_q;
    logic [3:0]  clear_row_q;

    always_comb begin
        lowest = 4'd0;
        for (int s = 15; s >= 0; s--) begin
            if (pending_q[s]) begin
                lowest = 4'(s);
            end
        end
    end

    assign take = !clearing_q & (pending_q != 16'd0);
    assign take_mask = take ? (16'd1 << lowest) : 16'd0;
    assign request_mask = slot_clear_request ? (16'd1 << slot_clear_slot) : 16'd0;

    // a request for the slot being taken stays queued
    always_ff @(posedge clk) begin
        if (reset) begin
            pending_q <= 16'd0;
            clearing_q <= 1'b0;
            clear_slot_q <= 4'd0;
            clear_row_q <= 4'd0;
        end else begin
            pending_q <= (pending_q & ~take_mask) | request_mask;
            if (take) begin
                clearing_q <= 1'b1;
                clear_slot_q <= lowest;
                clear_row_q <= 4'd0;
            end else if (clear_issue) begin
                clearing_q <= (clear_row_q != 4'd15);
                clear_row_q <= clear_row_q + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue register (K0)
    // ------------------------------------------------------------------

    logic        issue_any;
    logic        issue_clk;
    logic [3:0]  slot_step;
    logic        issue_read_q;
    logic        issue_correct_q;
    logic        issue_clear_q;
    logic        issue_phase_q;
    logic [7:0]  issue_row_q;
    logic [3:0]  issue_slot_q;
    logic [15:0] issue_estimate_q;
    logic [9:0]  issue_range_q;

    assign issue_any = read_issue | correct_issue | clear_issue;

    // profile column j lands in slot c - 3 + j, the correction in c - 4
    assign slot_step = read_issue ? 4'd13 + {1'b0, column_q} : 4'd12;

    bsu_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_any),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_read_q <= 1'b0;
            issue_correct_q <= 1'b0;
            issue_clear_q <= 1'b0;
        end else begin
            issue_read_q <= read_issue;
            issue_correct_q <= correct_issue;
            issue_clear_q <= clear_issue;
        end
    end

    always_ff @(posedge issue_clk) begin
        issue_phase_q <= phase_q;
        issue_row_q <= clear_issue ? {clear_row_q, 4'd0} : pixel_row;
        issue_slot_q <= clear_issue ? clear_slot_q : pixel_slot + slot_step;
        issue_estimate_q <= return_q ? seed_estimate1 : seed_estimate0;
        issue_range_q <= return_q ? seed_range1 : seed_range0;
    end

    assign issue_read = issue_read_q;
    assign issue_correct = issue_correct_q;
    assign issue_clear = issue_clear_q;
    assign issue_phase = issue_phase_q;
    assign issue_row = issue_row_q;
    assign issue_slot = issue_slot_q;
    assign issue_estimate = issue_estimate_q;
    assign issue_range = issue_range_q;

    // ------------------------------------------------------------------
    // Kernel write
    // ------------------------------------------------------------------

    // The request can stay high for two cycles after the write while the
    // acknowledge travels, so it is ignored for those two cycles. No write
    // is made in reset, because none could be acknowledged.
    //
    // A request that meets a kernel read is held until the first free
    // cycle, because a ring reset can withdraw it in the meantime. The hold
    // is cleared in every cycle without a read, so it never depends on its
    // own write and leaves no unknown state behind a reset.
    logic write_issue;
    logic write_held_q;
    logic written_q;
    logic written_delay_q;

    assign write_issue = (kernel_request | write_held_q) & !reset & !read_issue & !written_q & !written_delay_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_held_q <= 1'b0;
            written_q <= 1'b0;
            written_delay_q <= 1'b0;
        end else begin
            write_held_q <= (kernel_request | write_held_q) & read_issue & !written_q & !written_delay_q;
            written_q <= write_issue;
            written_delay_q <= written_q;
        end
    end

    assign kernel_write_enable = write_issue;
    assign kernel_written = written_q;

endmodule
