# ============================================================================
# pcp_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty files.

# ============================================================================
# Clocks
# ============================================================================

# The tester shifts both clocks at 100 MHz with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks axi_clk]

# ============================================================================
# Mode
# ============================================================================

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while shifting, so the reset
# synchronizers shift like any other chain flop.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# ============================================================================
# Derates, drivers and limits
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 160 [current_design]
set_max_transition  75 -clock_path [all_clocks]
set_max_fanout      32 [current_design]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Everything but AXI4-Lite, scan ports included
set core_in  [get_ports {lmw?_ready lmr?_word* enq?_valid enq?_queue* enq?_ptr* deq?_valid deq?_queue* scan_en scan_in* rst_n}]
set core_out [get_ports {lmw?_valid lmw?_addr* lmw?_word* lmr?_valid lmr?_addr* enq?_ready deq?_ready deq?_rsp_* scan_out*}]
set_input_delay  {*}$core_clock -max 5000 $core_in
set_input_delay  {*}$core_clock -min    0 $core_in
set_output_delay {*}$core_clock -max 5000 $core_out
set_output_delay {*}$core_clock -min    0 $core_out

# AXI4-Lite
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_clock -max 5000 $axi_in
set_input_delay  {*}$axi_clock -min    0 $axi_in
set_output_delay {*}$axi_clock -max 5000 $axi_out
set_output_delay {*}$axi_clock -min    0 $axi_out
