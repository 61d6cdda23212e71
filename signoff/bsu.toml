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
