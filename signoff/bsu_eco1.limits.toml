# ------------------------------------------------------------------
# bsu_eco1.limits.toml : specification limits of the release 1.1 ECO
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 102000                  # ceiling, twice the 51,000-cell estimate

[limits]
ir_drop_pct = 2.5               # per rail

[routing]
top_layer        = "M7"         # signals M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 2.0, fakeram_256x128 = 1.0 }

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8138         # 1.2288 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0           # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------

[[timing.port]]
name     = ["pix_in_*"]         # peak detector, abutted on the west
modes    = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = ["pix_out_*"]       # point-cloud packer, across the east channel
modes     = ["func", "shift"]
output_ns = [0.0, 0.410]
load_ff   = 10

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_pixel"   # sustained workload, every return a seed
max    = 32

# ------------------------------------------------------------------
# Outline, set at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 247.86 x 165.24 um, 3:2 at 52% starting utilization
max    = 40957
