// ------------------------------------------------------------------
// bsu.sv : bloom suppressor top level
// ------------------------------------------------------------------

module bsu #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // pixel input, west
    input  logic        pix_in_valid,
    input  logic        pix_in_col_start,
    input  logic [39:0] pix_in_ret0,
    input  logic [39:0] pix_in_ret1,

    // pixel output, east
    output logic        pix_out_valid,
    output logic        pix_out_col_start,
    output logic [39:0] pix_out_ret0,
    output logic [39:0] pix_out_ret1,

    // control ring, north
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // test, south
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out
);

    // ------------------------------------------------------------------
    // Resets and test controls
    // ------------------------------------------------------------------

    logic core_reset;
    logic ring_reset;
    logic hold;

    bsu_reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    bsu_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (test_mode),
        .reset      (ring_reset)
    );

    // Macro enables are blocked in test so that shifting never writes a table.
    assign hold = scan_en | test_mode;

    // The chains are stitched in the netlist.
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------

    // accepted pixel
    logic         pixel_accepted;
    logic         input_column_start;
    logic [7:0]   input_row;
    logic [3:0]   input_column;
    logic [39:0]  input_ret0;
    logic [39:0]  input_ret1;

    // pending and active settings
    logic         cfg_pending;
    logic         cfg_enable;
    logic         cfg_table;
    logic [7:0]   cfg_knee;
    logic [7:0]   cfg_slope;
    logic [15:0]  cfg_gate;
    logic [11:0]  cfg_threshold;
    logic [239:0] cfg_edges;
    logic         cfg_apply;
    logic         configured;
    logic         active_enable;
    logic         active_table;
    logic [7:0]   active_knee;
    logic [7:0]   active_slope;
    logic [15:0]  active_gate;
    logic [11:0]  active_threshold;
    logic [239:0] active_edges;

    // status counters
    logic [15:0]  count_early;
    logic [15:0]  count_long;
    logic [15:0]  count_seeds;
    logic [15:0]  count_bloom;

    // seed parameters
    logic [1:0]   seed;
    logic [15:0]  seed_estimate0;
    logic [15:0]  seed_estimate1;
    logic [3:0]   seed_bin0;
    logic [3:0]   seed_bin1;
    logic [9:0]   seed_range0;
    logic [9:0]   seed_range1;
    logic         seed_table;
    logic [7:0]   pixel_row;
    logic [3:0]   pixel_slot;

    // short column clear
    logic         slot_clear_request;
    logic [3:0]   slot_clear_slot;

    // kernel load
    logic         kernel_request;
    logic [7:0]   kernel_address;
    logic [255:0] kernel_column;
    logic         kernel_written;

    // kernel read
    logic         kernel_read_enable;
    logic [7:0]   kernel_read_address;
    logic         kernel_write_enable;
    logic [255:0] column;

    // issue and lane tags
    logic                issue_read;
    logic                issue_correct;
    logic                issue_clear;
    logic                issue_phase;
    logic [7:0]          issue_row;
    logic [3:0]          issue_slot;
    logic [15:0]         issue_estimate;
    logic [9:0]          issue_range;
    logic [LANES*18-1:0] lane_value;
    logic [LANES*4-1:0]  lane_magnitude;
    logic                tag_read;
    logic                tag_correct;
    logic                tag_clear;
    logic                tag_phase;
    logic [7:0]          tag_row;
    logic [3:0]          tag_slot;
    logic [9:0]          tag_range;

    // bank ports
    logic [15:0]  port_valid;
    logic [63:0]  port_row;
    logic [63:0]  port_slot;
    logic [287:0] port_value;
    logic [63:0]  port_magnitude;
    logic [159:0] port_range;
    logic         correct_valid;
    logic         sweep_done;
    logic [31:0]  prediction_entry;

    // retiring pixel
    logic [39:0]  raw_ret0;
    logic [39:0]  raw_ret1;
    logic         retire_enable;
    logic         retire_started;
    logic         retire_row_valid;
    logic         retire_first_row;
    logic [15:0]  retire_gate;
    logic [11:0]  retire_threshold;

    // ------------------------------------------------------------------
    // Pixel input and seed detection
    // ------------------------------------------------------------------

    bsu_input u_input (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .pix_in_valid     (pix_in_valid),
        .pix_in_col_start (pix_in_col_start),
        .pix_in_ret0      (pix_in_ret0),
        .pix_in_ret1      (pix_in_ret1),
        .pixel_accepted   (pixel_accepted),
        .column_start     (input_column_start),
        .row              (input_row),
        .column           (input_column),
        .ret0             (input_ret0),
        .ret1             (input_ret1),
        .sweep_done       (sweep_done),
        .cfg_pending      (cfg_pending),
        .cfg_enable       (cfg_enable),
        .cfg_table        (cfg_table),
        .cfg_knee         (cfg_knee),
        .cfg_slope        (cfg_slope),
        .cfg_gate         (cfg_gate),
        .cfg_threshold    (cfg_threshold),
        .cfg_edges        (cfg_edges),
        .cfg_apply        (cfg_apply),
        .configured       (configured),
        .enable           (active_enable),
        .table_select     (active_table),
        .knee             (active_knee),
        .slope            (active_slope),
        .gate             (active_gate),
        .threshold        (active_threshold),
        .edges            (active_edges),
        .count_early      (count_early),
        .count_long       (count_long)
    );

    bsu_seed_detect u_seed (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .pixel_accepted (pixel_accepted),
        .row            (input_row),
        .column         (input_column),
        .ret0           (input_ret0),
        .ret1           (input_ret1),
        .enable         (active_enable),
        .table_select   (active_table),
        .knee           (active_knee),
        .slope          (active_slope),
        .edges          (active_edges),
        .seed           (seed),
        .seed_estimate0 (seed_estimate0),
        .seed_estimate1 (seed_estimate1),
        .seed_bin0      (seed_bin0),
        .seed_bin1      (seed_bin1),
        .seed_range0    (seed_range0),
        .seed_range1    (seed_range1),
        .seed_table     (seed_table),
        .pixel_row      (pixel_row),
        .pixel_slot     (pixel_slot),
        .count_seeds    (count_seeds)
    );

    // ------------------------------------------------------------------
    // Update engine
    // ------------------------------------------------------------------

    bsu_scheduler #(
        .LANES (LANES)
    ) u_sched (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .pixel_accepted      (pixel_accepted),
        .seed                (seed),
        .seed_estimate0      (seed_estimate0),
        .seed_estimate1      (seed_estimate1),
        .seed_bin0           (seed_bin0),
        .seed_bin1           (seed_bin1),
        .seed_range0         (seed_range0),
        .seed_range1         (seed_range1),
        .seed_table          (seed_table),
        .pixel_row           (pixel_row),
        .pixel_slot          (pixel_slot),
        .slot_clear_request  (slot_clear_request),
        .slot_clear_slot     (slot_clear_slot),
        .sweep_done          (sweep_done),
        .kernel_request      (kernel_request),
        .kernel_written      (kernel_written),
        .kernel_read_enable  (kernel_read_enable),
        .kernel_read_address (kernel_read_address),
        .kernel_write_enable (kernel_write_enable),
        .issue_read          (issue_read),
        .issue_correct       (issue_correct),
        .issue_clear         (issue_clear),
        .issue_phase         (issue_phase),
        .issue_row           (issue_row),
        .issue_slot          (issue_slot),
        .issue_estimate      (issue_estimate),
        .issue_range         (issue_range)
    );

    bsu_kernel_store u_kernel (
        .clk           (clk),
        .scan_en       (scan_en),
        .hold          (hold),
        .read_enable   (kernel_read_enable),
        .read_address  (kernel_read_address),
        .write_enable  (kernel_write_enable),
        .write_address (kernel_address),
        .write_column  (kernel_column),
        .column_enable (issue_read),
        .column        (column)
    );

    bsu_lane_array #(
        .LANES (LANES)
    ) u_lanes (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .column         (column),
        .issue_read     (issue_read),
        .issue_correct  (issue_correct),
        .issue_clear    (issue_clear),
        .issue_phase    (issue_phase),
        .issue_row      (issue_row),
        .issue_slot     (issue_slot),
        .issue_estimate (issue_estimate),
        .issue_range    (issue_range),
        .lane_value     (lane_value),
        .lane_magnitude (lane_magnitude),
        .tag_read       (tag_read),
        .tag_correct    (tag_correct),
        .tag_clear      (tag_clear),
        .tag_phase      (tag_phase),
        .tag_row        (tag_row),
        .tag_slot       (tag_slot),
        .tag_range      (tag_range)
    );

    bsu_rotation #(
        .LANES (LANES)
    ) u_rotate (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .lane_value     (lane_value),
        .lane_magnitude (lane_magnitude),
        .tag_read       (tag_read),
        .tag_correct    (tag_correct),
        .tag_clear      (tag_clear),
        .tag_phase      (tag_phase),
        .tag_row        (tag_row),
        .tag_slot       (tag_slot),
        .tag_range      (tag_range),
        .port_valid     (port_valid),
        .port_row       (port_row),
        .port_slot      (port_slot),
        .port_value     (port_value),
        .port_magnitude (port_magnitude),
        .port_range     (port_range),
        .correct_valid  (correct_valid)
    );

    bsu_bank_array u_banks (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .hold             (hold),
        .port_valid       (port_valid),
        .port_row         (port_row),
        .port_slot        (port_slot),
        .port_value       (port_value),
        .port_magnitude   (port_magnitude),
        .port_range       (port_range),
        .correct_valid    (correct_valid),
        .sweep_done       (sweep_done),
        .prediction_entry (prediction_entry)
    );

    // ------------------------------------------------------------------
    // Raw ring and correction
    // ------------------------------------------------------------------

    bsu_raw_ring u_raw (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .hold               (hold),
        .pixel_accepted     (pixel_accepted),
        .column_start       (input_column_start),
        .row                (input_row),
        .column             (input_column),
        .ret0               (input_ret0),
        .ret1               (input_ret1),
        .enable             (active_enable),
        .gate               (active_gate),
        .threshold          (active_threshold),
        .slot_clear_request (slot_clear_request),
        .slot_clear_slot    (slot_clear_slot),
        .raw_ret0           (raw_ret0),
        .raw_ret1           (raw_ret1),
        .retire_enable      (retire_enable),
        .retire_started     (retire_started),
        .retire_row_valid   (retire_row_valid),
        .retire_first_row   (retire_first_row),
        .retire_gate        (retire_gate),
        .retire_threshold   (retire_threshold)
    );

    bsu_correction u_correct (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .pixel_accepted    (pixel_accepted),
        .prediction_entry  (prediction_entry),
        .raw_ret0          (raw_ret0),
        .raw_ret1          (raw_ret1),
        .retire_enable     (retire_enable),
        .retire_started    (retire_started),
        .retire_row_valid  (retire_row_valid),
        .retire_first_row  (retire_first_row),
        .retire_gate       (retire_gate),
        .retire_threshold  (retire_threshold),
        .pix_out_valid     (pix_out_valid),
        .pix_out_col_start (pix_out_col_start),
        .pix_out_ret0      (pix_out_ret0),
        .pix_out_ret1      (pix_out_ret1),
        .count_bloom       (count_bloom)
    );

    // ------------------------------------------------------------------
    // Control ring and crossings
    // ------------------------------------------------------------------

    bsu_control u_ctrl (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .kernel_request (kernel_request),
        .kernel_address (kernel_address),
        .kernel_column  (kernel_column),
        .kernel_written (kernel_written),
        .cfg_pending    (cfg_pending),
        .cfg_enable     (cfg_enable),
        .cfg_table      (cfg_table),
        .cfg_knee       (cfg_knee),
        .cfg_slope      (cfg_slope),
        .cfg_gate       (cfg_gate),
        .cfg_threshold  (cfg_threshold),
        .cfg_edges      (cfg_edges),
        .cfg_apply      (cfg_apply),
        .configured     (configured),
        .count_early    (count_early),
        .count_long     (count_long),
        .count_seeds    (count_seeds),
        .count_bloom    (count_bloom)
    );

endmodule
