# ------------------------------------------------------------------
# flow_check_faults.sdc : constraint faults that the flow check rejects
# ------------------------------------------------------------------

# An output left without a budget, so its endpoint is unconstrained
unset_output_delay -clock clk [get_ports pix_out_valid]

# A port that the design does not have
set_input_delay -clock clk -max 100 [get_ports pix_in_strobe]
