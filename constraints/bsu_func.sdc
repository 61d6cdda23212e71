# ------------------------------------------------------------------
# bsu_func.sdc : functional mode clocks and test controls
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

# Scan shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers and macro enables in functional use
set_case_analysis 0 [get_ports test_mode]
