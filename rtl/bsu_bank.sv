// ------------------------------------------------------------------
// bsu_bank.sv : prediction bank read-modify-write pipeline
// ------------------------------------------------------------------

module bsu_bank (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        hold,
    input  logic        update_valid,
    input  logic [3:0]  update_row,
    input  logic [3:0]  update_slot,
    input  logic [17:0] update_value,
    input  logic [3:0]  update_magnitude,
    input  logic [9:0]  update_range,
    input  logic        sweep_active,
    input  logic [6:0]  sweep_address,
    output logic [31:0] result
);

    // ------------------------------------------------------------------
    // Update register (K6)
    // ------------------------------------------------------------------

    logic        update_clk;
    logic        update_valid_q;
    logic [3:0]  update_row_q;
    logic [3:0]  update_slot_q;
    logic [17:0] update_value_q;
    logic [3:0]  update_magnitude_q;
    logic [9:0]  update_range_q;

    bsu_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid_q <= 1'b0;
        end else begin
            update_valid_q <= update_valid;
        end
    end

    always_ff @(posedge update_clk) begin
        update_row_q <= update_row;
        update_slot_q <= update_slot;
        update_value_q <= update_value;
        update_magnitude_q <= update_magnitude;
        update_range_q <= update_range;
    end

    // ------------------------------------------------------------------
    // Read stage (K7)
    // ------------------------------------------------------------------

    // A valid operation with a zero value is a read-and-clear. Updates
    // with a zero contribution never reach the bank.
    logic        read_enable;
    logic [6:0]  read_address;
    logic        read_load;
    logic        read_clk;
    logic        read_valid_q;
    logic [6:0]  read_address_q;
    logic        read_half_q;
    logic        read_clear_q;
    logic        read_zero_q;
    logic [17:0] read_value_q;
    logic [3:0]  read_magnitude_q;
    logic [9:0]  read_range_q;

    assign read_enable = update_valid_q;
    assign read_address = {update_row_q, update_slot_q[3:1]};
    assign read_load = update_valid_q | sweep_active;

    bsu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read_load;
        end
    end

    // sweep words enter here
    always_ff @(posedge read_clk) begin
        read_address_q <= sweep_active ? sweep_address : read_address;
        read_half_q <= update_slot_q[0];
        read_clear_q <= (update_value_q == 18'd0);
        read_zero_q <= sweep_active;
        read_value_q <= update_value_q;
        read_magnitude_q <= update_magnitude_q;
        read_range_q <= update_range_q;
    end

    // ------------------------------------------------------------------
    // Read data and forwarding match (K8)
    // ------------------------------------------------------------------

    logic [63:0] macro_data;
    logic        data_load;
    logic        data_clk;
    logic        accumulate_clk;
    logic [63:0] read_data_q;
    logic        accumulate_valid_q;
    logic [6:0]  accumulate_address_q;
    logic        accumulate_clear_q;
    logic        accumulate_zero_q;
    logic [17:0] accumulate_value_q;
    logic [3:0]  accumulate_magnitude_q;
    logic [9:0]  accumulate_range_q;
    logic        match_write;
    logic        match_newer;
    logic        match_older;
    logic        from_write;
    logic        from_newer;
    logic        from_older;
    logic        from_read;
    logic        keep_low;
    logic        keep_high;
    logic [7:0]  select_q;
    logic [7:0]  keep_q;
    logic        update_low_q;
    logic        update_high_q;
    logic        write_valid_q;
    logic [6:0]  write_address_q;
    logic [63:0] write_data_q;
    logic        forward_newer_valid_q;
    logic [6:0]  forward_newer_address_q;
    logic [63:0] forward_newer_data_q;
    logic [63:0] forward_older_data_q;

    bsu_bank_ram u_ram (
        .clk           (clk),
        .hold          (hold),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_data),
        .write_enable  (write_valid_q),
        .write_address (write_address_q),
        .write_data    (write_data_q)
    );

    assign data_load = read_valid_q & !read_zero_q;

    bsu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    bsu_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data_q <= macro_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            accumulate_valid_q <= 1'b0;
        end else begin
            accumulate_valid_q <= read_valid_q;
        end
    end

    // The forwarding compare and the half selects are made a cycle early,
    // so that the accumulate starts from registered one-hot selects. The
    // read at K7 misses the three writes still ahead of the macro. Each is
    // compared one stage before the register it is taken from.
    assign match_write = accumulate_valid_q & (read_address_q == accumulate_address_q);
    assign match_newer = write_valid_q & (read_address_q == write_address_q);
    assign match_older = forward_newer_valid_q & (read_address_q == forward_newer_address_q);
    assign from_write = match_write;
    assign from_newer = !match_write & match_newer;
    assign from_older = !match_write & !match_newer & match_older;
    assign from_read = !match_write & !match_newer & !match_older;
    assign keep_low = read_half_q & !read_zero_q;
    assign keep_high = !read_half_q & !read_zero_q;

    always_ff @(posedge accumulate_clk) begin
        accumulate_address_q <= read_address_q;
        accumulate_clear_q <= read_clear_q;
        accumulate_zero_q <= read_zero_q;
        accumulate_value_q <= read_value_q;
        accumulate_magnitude_q <= read_magnitude_q;
        accumulate_range_q <= read_range_q;
        select_q[0] <= from_write & !read_half_q;
        select_q[1] <= from_write & read_half_q;
        select_q[2] <= from_newer & !read_half_q;
        select_q[3] <= from_newer & read_half_q;
        select_q[4] <= from_older & !read_half_q;
        select_q[5] <= from_older & read_half_q;
        select_q[6] <= from_read & !read_half_q;
        select_q[7] <= from_read & read_half_q;
        keep_q[0] <= from_write & keep_low;
        keep_q[1] <= from_write & keep_high;
        keep_q[2] <= from_newer & keep_low;
        keep_q[3] <= from_newer & keep_high;
        keep_q[4] <= from_older & keep_low;
        keep_q[5] <= from_older & keep_high;
        keep_q[6] <= from_read & keep_low;
        keep_q[7] <= from_read & keep_high;
        update_low_q <= !read_half_q & !read_clear_q & !read_zero_q;
        update_high_q <= read_half_q & !read_clear_q & !read_zero_q;
    end

    // ------------------------------------------------------------------
    // Accumulate (K8 to K9)
    // ------------------------------------------------------------------

    logic [31:0] current_entry;
    logic [31:0] kept_low;
    logic [31:0] kept_high;
    logic [17:0] current_value;
    logic [3:0]  current_magnitude;
    logic [9:0]  current_range;
    logic [17:0] sum;
    logic        sum_carry;
    logic        stronger;
    logic [31:0] updated_entry;
    logic [63:0] updated_word;

    // forwarding select, newest first, with the half
    assign current_entry = ({32{select_q[0]}} & write_data_q[31:0]) | ({32{select_q[1]}} & write_data_q[63:32]) | ({32{select_q[2]}} & forward_newer_data_q[31:0]) | ({32{select_q[3]}} & forward_newer_data_q[63:32]) | ({32{select_q[4]}} & forward_older_data_q[31:0]) | ({32{select_q[5]}} & forward_older_data_q[63:32]) | ({32{select_q[6]}} & read_data_q[31:0]) | ({32{select_q[7]}} & read_data_q[63:32]);

    // other half of the word, or zero for a sweep
    assign kept_low = ({32{keep_q[0]}} & write_data_q[31:0]) | ({32{keep_q[2]}} & forward_newer_data_q[31:0]) | ({32{keep_q[4]}} & forward_older_data_q[31:0]) | ({32{keep_q[6]}} & read_data_q[31:0]);
    assign kept_high = ({32{keep_q[1]}} & write_data_q[63:32]) | ({32{keep_q[3]}} & forward_newer_data_q[63:32]) | ({32{keep_q[5]}} & forward_older_data_q[63:32]) | ({32{keep_q[7]}} & read_data_q[63:32]);

    assign current_value = current_entry[17:0];
    assign current_magnitude = current_entry[21:18];
    assign current_range = current_entry[31:22];

    // saturating add
    bsu_adder #(
        .WIDTH (18)
    ) u_adder (
        .a        (current_value),
        .b        (accumulate_value_q),
        .carry_in (1'b0),
        .sum      (sum),
        .carry    (sum_carry)
    );

    // strongest contributor
    assign stronger = (accumulate_magnitude_q >= current_magnitude);
    assign updated_entry[31:22] = stronger ? accumulate_range_q : current_range;
    assign updated_entry[21:18] = stronger ? accumulate_magnitude_q : current_magnitude;
    assign updated_entry[17:0] = sum | {18{sum_carry}};

    // A clear writes zero to its half and a sweep to the whole word.
    assign updated_word[31:0] = ({32{update_low_q}} & updated_entry) | kept_low;
    assign updated_word[63:32] = ({32{update_high_q}} & updated_entry) | kept_high;

    // ------------------------------------------------------------------
    // Write register (K9)
    // ------------------------------------------------------------------

    // The macro samples the write at K10. The register keeps the write
    // pins' setup and hold buffering out of the accumulate cycle.
    logic write_clk;

    bsu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (accumulate_valid_q),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= accumulate_valid_q;
        end
    end

    always_ff @(posedge write_clk) begin
        write_address_q <= accumulate_address_q;
        write_data_q <= updated_word;
    end

    // ------------------------------------------------------------------
    // Forwarding registers (K10, K11)
    // ------------------------------------------------------------------

    logic newer_clk;
    logic older_clk;

    bsu_clock_gate u_newer_gate (
        .clk         (clk),
        .enable      (write_valid_q),
        .test_enable (scan_en),
        .gated_clk   (newer_clk)
    );

    bsu_clock_gate u_older_gate (
        .clk         (clk),
        .enable      (forward_newer_valid_q),
        .test_enable (scan_en),
        .gated_clk   (older_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            forward_newer_valid_q <= 1'b0;
        end else begin
            forward_newer_valid_q <= write_valid_q;
        end
    end

    always_ff @(posedge newer_clk) begin
        forward_newer_address_q <= write_address_q;
        forward_newer_data_q <= write_data_q;
    end

    always_ff @(posedge older_clk) begin
        forward_older_data_q <= forward_newer_data_q;
    end

    // ------------------------------------------------------------------
    // Gather station
    // ------------------------------------------------------------------

    // Every read-and-clear loads the station. Only the correction's
    // result is taken further, because no other operation shares its
    // issue cycle.
    logic        result_load;
    logic        result_clk;
    logic        result_valid_q;
    logic [31:0] result_q;

    assign result_load = accumulate_valid_q & accumulate_clear_q & !accumulate_zero_q;

    bsu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= result_load;
        end
    end

    always_ff @(posedge result_clk) begin
        result_q <= current_entry;
    end

    assign result = result_valid_q ? result_q : 32'd0;

endmodule
