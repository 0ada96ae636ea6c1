# ============================================================================
# fp_bad_names.sdc : constraint naming a port that does not exist
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk -max 365 [get_ports enq2_valid]
