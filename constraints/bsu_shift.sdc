# ------------------------------------------------------------------
# bsu_shift.sdc : scan shift mode clocks and test controls
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Reset pins drive the internal resets directly and macro enables are held off
set_case_analysis 1 [get_ports test_mode]
