# ------------------------------------------------------------------
# bsu_eco1.toml : sign-off of the release 1.1 ECO layout
# ------------------------------------------------------------------

include  = "signoff/bsu_eco1.limits.toml"
name     = "bsu_eco1"
design   = "build/eco1/design.json"
patience = 4

# The patched copy of the sources and the ECO's layout, both in the build
# folder (make eco-source, make eco)
[files]
synth = "build/eco1/flow/bsu_synth.v"
odb   = "build/eco1/flow/final.odb"
gds   = "build/eco1/flow/final.gds"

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
reason = "the kernel hand-over column and address are held from request to acknowledge, and the macros' write enable and address select follow only from the synchronized kernel request (Specification, section 6.2 Handshakes)"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_core.snapshot"]
to     = ["u_ctrl.u_registers.cnt_early_q", "u_ctrl.u_registers.cnt_long_q", "u_ctrl.u_registers.cnt_seeds_q", "u_ctrl.u_registers.cnt_bloom_q"]
reason = "the snapshot register is held from capture until the request falls, and the counter registers' clock gate opens only on the synchronized snapshot acknowledge (Specification, section 6.2 Handshakes)"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# The ECO starts from the final database of release 1.0, which make
# rebuilds from the frozen sources, and changes only the cones of the
# changed registers.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The release 1.0 gates of the old cones, with ten hold buffers and one
# repair buffer on their nets, which drive nothing once the new cones feed
# the 24 output intensity registers. Fill is not compared.
except = [
    "hold7577", "hold7614", "hold7639", "hold7646", "hold7688",
    "hold7734", "hold7794", "hold7892", "hold7993", "hold8151",
    "place2852", "u_correct._1475_", "u_correct._1476_", "u_correct._1479_",
    "u_correct._1480_", "u_correct._1482_", "u_correct._1483_", "u_correct._1485_",
    "u_correct._1486_", "u_correct._1488_", "u_correct._1489_", "u_correct._1491_",
    "u_correct._1492_", "u_correct._1494_", "u_correct._1495_", "u_correct._1497_",
    "u_correct._1498_", "u_correct._1500_", "u_correct._1501_", "u_correct._1503_",
    "u_correct._1504_", "u_correct._1506_", "u_correct._1507_", "u_correct._1510_",
    "u_correct._1511_", "u_correct._1574_", "u_correct._1575_", "u_correct._1577_",
    "u_correct._1578_", "u_correct._1580_", "u_correct._1581_", "u_correct._1583_",
    "u_correct._1584_", "u_correct._1586_", "u_correct._1587_", "u_correct._1589_",
    "u_correct._1590_", "u_correct._1592_", "u_correct._1593_", "u_correct._1595_",
    "u_correct._1596_", "u_correct._1598_", "u_correct._1599_", "u_correct._1601_",
    "u_correct._1602_", "u_correct._1604_", "u_correct._1605_", "u_correct._1607_",
    "u_correct._1608_",
]
reason = "the ECO removes the release 1.0 cells of the changed cones, which drive nothing once the new cones feed the output intensity registers (ECO record of release 1.1)"

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------

# Bounds from the cones before the run: 113 new cone cells, at most twice
# the 76 release 1.0 gates of the old cones (one repair buffer each), and
# the fill of every gap that a new or removed cell changes, at 8.6 fillers
# a gap in release 1.0 (ECO record of release 1.1).
[[goal]]
figure = "cells_added"
max    = 3699

[[goal]]
figure = "cells_removed"
max    = 3738

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1548
