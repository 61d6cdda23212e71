// ------------------------------------------------------------------
// bsu_gate_activity.sv : macro clock edges in a workload window
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bsu_gate_activity;

    bsu_tb bench ();

    real start_ns = 0.0;
    real end_ns = 0.0;

    int unsigned bank_read_start [16];
    int unsigned bank_read_end [16];
    int unsigned bank_write_start [16];
    int unsigned bank_write_end [16];
    int unsigned kernel_start [4];
    int unsigned kernel_end [4];
    int unsigned raw_start [4];
    int unsigned raw_end [4];

    // counters at both ends of the window
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
        initial begin
            void'($value$plusargs("window_start_ns=%f", start_ns));
            void'($value$plusargs("window_end_ns=%f", end_ns));
            #(start_ns);
            bank_read_start[bank] = bench.dut.u_banks.g_bank[bank].u_bank.u_ram.read_edges;
            bank_write_start[bank] = bench.dut.u_banks.g_bank[bank].u_bank.u_ram.write_edges;
            #(end_ns - start_ns);
            bank_read_end[bank] = bench.dut.u_banks.g_bank[bank].u_bank.u_ram.read_edges;
            bank_write_end[bank] = bench.dut.u_banks.g_bank[bank].u_bank.u_ram.write_edges;
        end
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        initial begin
            #(start_ns);
            kernel_start[macro] = bench.dut.u_kernel.g_macro[macro].u_ram.edges;
            raw_start[macro] = bench.dut.u_raw.g_macro[macro].u_ram.edges;
            #(end_ns - start_ns);
            kernel_end[macro] = bench.dut.u_kernel.g_macro[macro].u_ram.edges;
            raw_end[macro] = bench.dut.u_raw.g_macro[macro].u_ram.edges;
        end
    end

    // one line a port
    final begin
        for (int bank = 0; bank < 16; bank++) begin
            $display("EDGES bank%0d.rclk %0d", bank, bank_read_end[bank] - bank_read_start[bank]);
            $display("EDGES bank%0d.wclk %0d", bank, bank_write_end[bank] - bank_write_start[bank]);
        end
        for (int macro = 0; macro < 4; macro++) begin
            $display("EDGES kernel%0d.clk %0d", macro, kernel_end[macro] - kernel_start[macro]);
        end
        for (int macro = 0; macro < 4; macro++) begin
            $display("EDGES raw%0d.clk %0d", macro, raw_end[macro] - raw_start[macro]);
        end
        $display("WINDOW %0.1f %0.1f", start_ns, end_ns);
    end

endmodule
