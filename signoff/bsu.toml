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

# Chains 0 to 14 run on clk and chain 15 on ring_clk. The tester's budget
# is not in the specification, so the clk chains get half a core period and
# chain 15 the ring ports' 4.5 ns.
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
