// ------------------------------------------------------------------
// bsu_control.sv : control ring node and clock-domain crossings
// ------------------------------------------------------------------

module bsu_control (
    input  logic         ring_clk,
    input  logic         ring_reset,
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,
    output logic         kernel_request,
    output logic [7:0]   kernel_address,
    output logic [255:0] kernel_column,
    input  logic         kernel_written,
    output logic         cfg_pending,
    output logic         cfg_enable,
    output logic         cfg_table,
    output logic [7:0]   cfg_knee,
    output logic [7:0]   cfg_slope,
    output logic [15:0]  cfg_gate,
    output logic [11:0]  cfg_threshold,
    output logic [239:0] cfg_edges,
    input  logic         cfg_apply,
    input  logic         configured,
    input  logic [15:0]  count_early,
    input  logic [15:0]  count_long,
    input  logic [15:0]  count_seeds,
    input  logic [15:0]  count_bloom
);

    logic         write_enable;
    logic [7:0]   write_address;
    logic [15:0]  write_data;
    logic [7:0]   read_address;
    logic [15:0]  read_data;
    logic         commit_request;
    logic         commit_acknowledge;
    logic [285:0] commit_handover;
    logic         commit_received;
    logic         kernel_load_request;
    logic         kernel_acknowledge;
    logic         snapshot_request;
    logic         snapshot_acknowledge;
    logic [63:0]  snapshot;

    // ------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------

    bsu_ring_node u_node (
        .clk            (ring_clk),
        .reset          (ring_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    bsu_ring_registers u_registers (
        .clk                  (ring_clk),
        .reset                (ring_reset),
        .scan_en              (scan_en),
        .write_enable         (write_enable),
        .write_address        (write_address),
        .write_data           (write_data),
        .read_address         (read_address),
        .read_data            (read_data),
        .commit_request       (commit_request),
        .commit_acknowledge   (commit_acknowledge),
        .commit_handover      (commit_handover),
        .commit_received      (commit_received),
        .configured           (configured),
        .kernel_load_request  (kernel_load_request),
        .kernel_acknowledge   (kernel_acknowledge),
        .kernel_column        (kernel_column),
        .kernel_address       (kernel_address),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot)
    );

    // ------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------

    bsu_control_core u_core (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .commit_request       (commit_request),
        .commit_handover      (commit_handover),
        .commit_acknowledge   (commit_acknowledge),
        .commit_received      (commit_received),
        .cfg_pending          (cfg_pending),
        .cfg_enable           (cfg_enable),
        .cfg_table            (cfg_table),
        .cfg_knee             (cfg_knee),
        .cfg_slope            (cfg_slope),
        .cfg_gate             (cfg_gate),
        .cfg_threshold        (cfg_threshold),
        .cfg_edges            (cfg_edges),
        .cfg_apply            (cfg_apply),
        .kernel_load_request  (kernel_load_request),
        .kernel_acknowledge   (kernel_acknowledge),
        .kernel_request       (kernel_request),
        .kernel_written       (kernel_written),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot),
        .count_early          (count_early),
        .count_long           (count_long),
        .count_seeds          (count_seeds),
        .count_bloom          (count_bloom)
    );

endmodule
