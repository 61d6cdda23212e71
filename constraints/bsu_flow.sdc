# ------------------------------------------------------------------
# bsu_flow.sdc : implementation clocks with test controls free
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# scan_en and test_mode are left free, unlike in the sign-off modes, so that
# placement and repair see the functional and the shift paths at once and
# hold is repaired on both.
set_input_delay -clock clk -max 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0 [get_ports {scan_en test_mode}]

# Both controls are static in each mode, and sign-off holds them by case
# analysis. Timed to the next clk edge they get a chain of repeaters across
# the die, so only their hold paths are kept here.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------

# Repair builds trees for the enable and reset nets instead of chains.
set_max_fanout 24 [current_design]
