# ------------------------------------------------------------------
# bsu.toml : sign-off configuration of the bloom suppressor
# ------------------------------------------------------------------

include = "signoff/bsu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/bsu_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bsu_func.sdc", "constraints/bsu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsu_shift.sdc", "constraints/bsu.sdc"]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Chains 0 to 13 run on clk and chains 14 and 15 on ring_clk. The tester's
# budget is not in the specification, so the clk chains get half a core
# period and the ring chains the ring ports' 4.5 ns.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.4]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.sync1_q", "u_core_reset.sync2_q"]
modes  = ["func"]
reason = "rst_n clears the two-flop synchronizer u_core_reset at once and is released on clk edges (Specification, section 5.2 Resets)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync1_q", "u_ring_reset.sync2_q"]
modes  = ["func"]
reason = "ring_rst_n clears the two-flop synchronizer u_ring_reset at once and is released on ring_clk edges (Specification, section 5.2 Resets)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so each pin drives its domain's internal reset directly and the tester controls it (Specification, section 5.2 Resets)"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_ctrl.u_registers.u_commit_handshake.request",
    "u_ctrl.u_registers.u_kernel_handshake.request",
    "u_ctrl.u_registers.u_snapshot_handshake.request",
    "u_ctrl.u_core.u_commit_handshake.acknowledge",
    "u_ctrl.u_core.u_kernel_handshake.acknowledge",
    "u_ctrl.u_core.u_snapshot_handshake.acknowledge",
    "u_input.configured",
    "u_ctrl.u_core.commit_received",
]
reason = "four-phase requests and acknowledges and the configured and received flags are levels, each taken through a two-flop bsu_sync in the receiving domain (Specification, section 6.2 Handshakes)"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_registers.commit_handover"]
to     = ["u_ctrl.u_core.pending_q"]
reason = "the commit hand-over register is held from request to acknowledge, and the pending register's clock gate opens only on the synchronized commit request (Specification, section 6.2 Handshakes)"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_registers.kernel_column", "u_ctrl.u_registers.kernel_address"]
to     = ["u_kernel.g_macro[*].u_ram.u_macro.wd_in", "u_kernel.g_macro[*].u_ram.u_macro.addr_in"]
reason = "the kernel hand-over column and address are held from request to acknowledge, and after a ring reset for at least six ring_clk cycles, longer than the 32 clk cycles in which the core writes a request that it has taken; the macros' write enable and address select follow only from the synchronized kernel request (Specification, sections 6.2 Handshakes and 6.4 Kernel load)"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_core.snapshot"]
to     = ["u_ctrl.u_registers.cnt_early_q", "u_ctrl.u_registers.cnt_long_q", "u_ctrl.u_registers.cnt_seeds_q", "u_ctrl.u_registers.cnt_bloom_q"]
reason = "the snapshot register is held from capture until the request falls, also across a core reset, because the core's acknowledge falls only when it sees the request low; the counter registers' clock gate opens only on the synchronized snapshot acknowledge (Specification, section 6.2 Handshakes)"

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------

# A long column and two short ones on one raw ring macro, and a short
# column after a core reset alone, each leaving the stale rows zero
[[extra_bench]]
top      = "bsu_ring_tag_tb"
files    = ["model/bsu_model_pkg.sv", "tb/bsu_tb_pkg.sv", "tb/bsu_ring_tag_tb.sv"]
plusargs = ["+seed=1"]

# A ring reset that withdraws a kernel request while seed reads hold the
# kernel store, and core resets of 13 to 17 ns while the ring copies the
# snapshot register
[[extra_bench]]
top      = "bsu_crossing_tb"
files    = ["model/bsu_model_pkg.sv", "tb/bsu_tb_pkg.sv", "tb/bsu_crossing_tb.sv"]
plusargs = ["+test=kernel +seed=1", "+test=snapshot +seed=1"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Macro clocks gated by their port enables. The expected figure is about
# 155 mW (Specification, section 8.4), so the bound leaves 15 mW for the
# gates, their enable wiring and the error of the busy-cycle estimate.
[[goal]]
figure = "power_mw"
max    = 170

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each macro wrapper counts the edges at its gated clock pins against its
# port operations. A gate held open changes no output, so only that count
# can fail it. Sign-off simulates its mutants without assertions, so the
# second fault plants the bank write enable stuck at 1 that its mutant 106
# leaves alive.
[[fault]]
patch = "tests/cases/clock_gate_open.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/write_enable_stuck.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/kernel_gate_shut.patch"
fails = "bench:run/test=workload"
